// Neighbour probe

module probe (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             start,
  input  logic [10:0]      voxel_count,
  output logic             coord_ce,
  output logic [7:0]       coord_addr,
  // Bits 31:30 of each coordinate and bit 30 of each way are zero by format and are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]     coord_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]       map_ce,
  output logic [3:0][7:0]  map_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0] map_rdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]       queue_count,
  output logic             row_valid,
  output logic [3:0]       row_mask,
  output logic [3:0][9:0]  row_input,
  output logic [7:0]       row_index,
  output logic [4:0]       row_offset,
  output logic             row_final
);

  // A row is read only while the queue has room for four pairs of every row that can still reach it:
  // three fetched, one in the key register, three in the map pipeline, one beat and the beat being written.
  localparam int QUEUE_DEPTH = 64;
  localparam int ROWS_IN_FLIGHT = 9;
  localparam int QUEUE_LIMIT = QUEUE_DEPTH - 4 * ROWS_IN_FLIGHT;

  // The coordinate read data keeps a row until the next read lands, so it serves as a third fetch slot beside
  // the two skid entries. Three slots cover the three-cycle read at one row a cycle.
  localparam int FETCH_SLOTS = 3;

  // Key word of a row: need, bank, bucket row and tag of its four neighbours
  localparam int KEY_BITS = 4 + 4 * 2 + 4 * 8 + 4 * 20;
  localparam int STAGE_BITS = 4 * 2 + 4 * 20;

  logic                          active;
  logic                          control_enable;
  logic                          control_clk;
  logic [9:0]                    last_voxel;

  logic                          reading;
  logic                          fetch;
  logic                          fetch_room;
  logic                          queue_room;
  logic [4:0]                    read_offset;
  logic [7:0]                    read_row;
  logic                          read_row_last;
  logic [1:0]                    fetch_count;

  logic [5:0]                    read_steps;
  logic                          fetch_stage_1;
  logic                          fetch_stage_2;
  logic [5:0]                    steps_stage_1;
  logic [5:0]                    steps_stage_2;
  logic                          row_last_stage_1;
  logic                          row_last_stage_2;
  logic                          held;
  logic [5:0]                    held_steps;
  logic                          held_row_last;

  logic [3:0]                    last_fields;
  logic [1:0]                    step_x;
  logic [1:0]                    step_y;
  logic [1:0]                    step_z;
  logic [3:0]                    formed_need;
  logic [3:0][1:0]               formed_bank;
  logic [3:0][7:0]               formed_address;
  logic [3:0][19:0]              formed_tag;
  logic [KEY_BITS-1:0]           formed_key;

  logic [1:0][KEY_BITS-1:0]      skid;
  logic [1:0]                    skid_count;
  logic                          skid_write;
  logic                          skid_read;
  logic                          take;
  logic                          push;
  logic                          skid_pop;

  logic [KEY_BITS-1:0]           source_key;
  logic [3:0]                    source_need;
  logic [3:0][1:0]               source_bank;
  logic [3:0][7:0]               source_address;
  logic [3:0][19:0]              source_tag;

  logic                          key_clk;
  logic                          key_valid;
  logic                          key_last;
  logic                          key_accept;
  logic                          key_take;
  logic [3:0]                    key_pending;
  logic [3:0][1:0]               key_bank;
  logic [3:0][7:0]               key_address;
  logic [3:0][19:0]              key_tag;
  logic [3:0]                    grant;
  logic [3:0]                    remaining;
  logic [3:0][3:0]               request;

  logic [3:0][1:0]               granted_field;
  logic [3:0][19:0]              granted_tag;
  logic [2:0]                    stage_valid;
  logic [2:0]                    stage_complete;
  logic [2:0][3:0]               stage_lookup;
  logic [2:0]                    stage_enable;
  logic [2:0][STAGE_BITS-1:0]    stage_data_in;
  logic [2:0][STAGE_BITS-1:0]    stage_data;
  logic [3:0][1:0]               result_field;
  logic [3:0][19:0]              result_tag;

  logic [3:0]                    found;
  logic [3:0][9:0]               found_input;
  logic [3:0][3:0]               route;
  logic [3:0]                    lookup;
  logic [3:0]                    hit;
  logic [3:0][9:0]               hit_input;
  logic                          row_open;
  logic                          beat_clk;
  logic [4:0]                    beat_offset;
  logic [7:0]                    beat_row;
  logic                          beat_row_last;

  // Neighbour coordinate on one axis, for a step of 0 (minus one), 1 (none) or 2 (plus one)
  function automatic logic [9:0] shifted(input logic [9:0] value, input logic [1:0] step);
    shifted = value + {{9{step == 2'd0}}, step != 2'd1};
  endfunction

  function automatic logic outside(input logic [9:0] value, input logic [1:0] step);
    outside = ((step == 2'd0) & (value == 10'd0)) | ((step == 2'd2) & (value == 10'h3ff));
  endfunction

  // Two pending neighbours of a row that need the same map bank
  function automatic logic shares_bank(input logic [3:0] pending, input logic [3:0][1:0] bank);
    shares_bank = 1'b0;
    for (int first = 0; first < 4; first++) begin
      for (int second = first + 1; second < 4; second++) begin
        shares_bank = shares_bank | (pending[first] & pending[second] & (bank[first] == bank[second]));
      end
    end
  endfunction

  assign last_voxel = 10'(voxel_count - 11'd1);

  // Gate the control registers outside a tile
  assign control_enable = start | active;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (row_valid & row_final) begin
      active <= 1'b0;
    end
  end

  // Walk the offsets and coordinate rows
  row_counter u_read_counter (
    .clk(control_clk),
    .reset(reset),
    .start(start),
    .advance(fetch),
    .last_row(last_voxel[9:2]),
    .offset(read_offset),
    .row(read_row),
    .row_last(read_row_last)
  );

  always_ff @(posedge control_clk) begin
    if (reset) begin
      reading <= 1'b0;
    end else if (start) begin
      reading <= 1'b1;
    end else if (fetch & read_row_last & (read_offset == 5'd26)) begin
      reading <= 1'b0;
    end
  end

  // Read a row when a fetch slot and room in the queue are free
  assign fetch_room = (fetch_count != 2'(FETCH_SLOTS)) | key_take;
  assign queue_room = queue_count <= 7'(QUEUE_LIMIT);
  assign fetch = reading & fetch_room & queue_room;
  assign coord_ce = fetch;
  assign coord_addr = read_row;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      fetch_count <= 2'd0;
      fetch_stage_1 <= 1'b0;
      fetch_stage_2 <= 1'b0;
      held <= 1'b0;
    end else begin
      fetch_count <= fetch_count + 2'(fetch) - 2'(key_take);
      fetch_stage_1 <= fetch;
      fetch_stage_2 <= fetch_stage_1;
      held <= fetch_stage_2 | (held & ~take);
    end
  end

  // Carry the offset's steps with the read, decoded ahead of the key logic
  assign read_steps = {2'(read_offset / 5'd9), 2'((read_offset / 5'd3) % 5'd3), 2'(read_offset % 5'd3)};

  always_ff @(posedge control_clk) begin
    steps_stage_1 <= read_steps;
    steps_stage_2 <= steps_stage_1;
    row_last_stage_1 <= read_row_last;
    row_last_stage_2 <= row_last_stage_1;
    if (fetch_stage_2) begin
      held_steps <= steps_stage_2;
      held_row_last <= row_last_stage_2;
    end
  end

  // Form the four neighbour keys of the row in the read data
  assign {step_z, step_y, step_x} = held_steps;

  assign last_fields = {last_voxel[1:0] == 2'd3, last_voxel[1], last_voxel[1:0] != 2'd0, 1'b1};

  for (genvar field = 0; field < 4; field++) begin : g_form
    logic [9:0] x;
    logic [9:0] y;
    logic [9:0] z;
    logic [9:0] neighbour_x;
    logic [9:0] neighbour_y;
    logic [9:0] neighbour_z;
    logic       exists;

    assign x = coord_rdata[32 * field +: 10];
    assign y = coord_rdata[32 * field + 10 +: 10];
    assign z = coord_rdata[32 * field + 20 +: 10];
    assign neighbour_x = shifted(x, step_x);
    assign neighbour_y = shifted(y, step_y);
    assign neighbour_z = shifted(z, step_z);
    assign exists = ~held_row_last | last_fields[field];
    assign formed_need[field] = exists & ~outside(x, step_x) & ~outside(y, step_y) & ~outside(z, step_z);
    assign formed_bank[field] = neighbour_x[1:0];
    assign formed_address[field] = {neighbour_z[2:0], neighbour_y[2:0], neighbour_x[3:2]};
    assign formed_tag[field] = {neighbour_z[9:3], neighbour_y[9:3], neighbour_x[9:4]};
  end

  assign formed_key = {formed_need, formed_bank, formed_address, formed_tag};

  // Hold the fetched rows that the key register cannot take yet
  assign key_accept = ~key_valid | key_last;
  assign key_take = key_accept & (held | (skid_count != 2'd0));
  assign take = key_take & (skid_count == 2'd0);
  assign skid_pop = key_take & (skid_count != 2'd0);
  assign push = held & fetch_stage_2 & ~take;

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    logic                slot_enable;
    logic                slot_clk;
    logic [KEY_BITS-1:0] slot_key;

    assign slot_enable = push & (skid_write == 1'(slot));

    clock_gate u_gate (
      .clk(clk),
      .enable(slot_enable),
      .reset(reset),
      .scan_en(scan_en),
      .gclk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_key <= formed_key;
    end

    assign skid[slot] = slot_key;
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write <= 1'b0;
      skid_read <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(push) - 2'(skid_pop);
      skid_write <= skid_write ^ push;
      skid_read <= skid_read ^ skid_pop;
    end
  end

  assign source_key = (skid_count != 2'd0) ? skid[skid_read] : formed_key;
  assign {source_need, source_bank, source_address, source_tag} = source_key;

  // Load the key register
  clock_gate u_key_gate (
    .clk(clk),
    .enable(key_take),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(key_clk)
  );

  always_ff @(posedge key_clk) begin
    key_bank <= source_bank;
    key_address <= source_address;
    key_tag <= source_tag;
  end

  // Grant each bank to the first pending neighbour that needs it
  always_comb begin
    for (int field = 0; field < 4; field++) begin
      grant[field] = key_pending[field];
      for (int earlier = 0; earlier < field; earlier++) begin
        grant[field] = grant[field] & ~(key_pending[earlier] & (key_bank[earlier] == key_bank[field]));
      end
    end
  end

  assign remaining = key_pending & ~grant;

  always_ff @(posedge control_clk) begin
    if (reset) begin
      key_valid <= 1'b0;
      key_pending <= 4'd0;
      key_last <= 1'b0;
    end else begin
      key_valid <= key_take | (key_valid & ~key_last);
      key_pending <= key_take ? source_need : remaining;
      key_last <= key_take ? ~shares_bank(source_need, source_bank) : ~shares_bank(remaining, key_bank);
    end
  end

  // Drive the map requests
  for (genvar bank = 0; bank < 4; bank++) begin : g_request
    for (genvar field = 0; field < 4; field++) begin : g_field
      assign request[bank][field] = grant[field] & (key_bank[field] == 2'(bank));
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      map_ce[bank] = 1'b0;
      map_addr[bank] = 8'd0;
      granted_field[bank] = 2'd0;
      granted_tag[bank] = 20'd0;
      for (int field = 0; field < 4; field++) begin
        map_ce[bank] = map_ce[bank] | request[bank][field];
        map_addr[bank] = map_addr[bank] | ({8{request[bank][field]}} & key_address[field]);
        granted_field[bank] = granted_field[bank] | ({2{request[bank][field]}} & 2'(field));
        granted_tag[bank] = granted_tag[bank] | ({20{request[bank][field]}} & key_tag[field]);
      end
    end
  end

  // Carry field and tag of each request for the three cycles of the map read
  always_ff @(posedge control_clk) begin
    if (reset) begin
      stage_valid <= 3'd0;
      stage_complete <= 3'd0;
      stage_lookup <= 12'd0;
    end else begin
      stage_valid <= {stage_valid[1:0], key_valid};
      stage_complete <= {stage_complete[1:0], key_valid & key_last};
      stage_lookup <= {stage_lookup[1:0], map_ce};
    end
  end

  assign stage_enable = {stage_valid[1:0], key_valid};
  assign stage_data_in = {stage_data[1], stage_data[0], granted_field, granted_tag};

  for (genvar stage = 0; stage < 3; stage++) begin : g_stage
    logic                  stage_clk;
    logic [STAGE_BITS-1:0] data;

    clock_gate u_gate (
      .clk(clk),
      .enable(stage_enable[stage]),
      .reset(reset),
      .scan_en(scan_en),
      .gclk(stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      data <= stage_data_in[stage];
    end

    assign stage_data[stage] = data;
  end

  assign {result_field, result_tag} = stage_data[2];

  // Compare both ways of each bucket with the tag
  for (genvar bank = 0; bank < 4; bank++) begin : g_compare
    logic way_0_match;
    logic way_1_match;

    assign way_0_match = map_rdata[bank][31] & (map_rdata[bank][29:10] == result_tag[bank]);
    assign way_1_match = map_rdata[bank][63] & (map_rdata[bank][61:42] == result_tag[bank]);
    assign found[bank] = stage_lookup[2][bank] & (way_0_match | way_1_match);
    assign found_input[bank] = way_0_match ? map_rdata[bank][9:0] : map_rdata[bank][41:32];
  end

  // Route each bank's result to its output voxel
  for (genvar field = 0; field < 4; field++) begin : g_route
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign route[field][bank] = stage_lookup[2][bank] & (result_field[bank] == 2'(field));
    end
    assign lookup[field] = |route[field];
    assign hit[field] = |(route[field] & found);
  end

  always_comb begin
    for (int field = 0; field < 4; field++) begin
      hit_input[field] = 10'd0;
      for (int bank = 0; bank < 4; bank++) begin
        hit_input[field] = hit_input[field] | ({10{route[field][bank]}} & found_input[bank]);
      end
    end
  end

  // Assemble the row beat, over several cycles when neighbours met on a bank
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(stage_valid[2]),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    for (int field = 0; field < 4; field++) begin
      row_mask[field] <= lookup[field] ? hit[field] : row_open & row_mask[field];
      if (lookup[field]) begin
        row_input[field] <= hit_input[field];
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      row_valid <= 1'b0;
      row_open <= 1'b0;
    end else begin
      row_valid <= stage_valid[2] & stage_complete[2];
      row_open <= stage_valid[2] & ~stage_complete[2];
    end
  end

  row_counter u_beat_counter (
    .clk(control_clk),
    .reset(reset),
    .start(start),
    .advance(row_valid),
    .last_row(last_voxel[9:2]),
    .offset(beat_offset),
    .row(beat_row),
    .row_last(beat_row_last)
  );

  assign row_index = beat_row;
  assign row_offset = beat_offset;
  assign row_final = beat_row_last & (beat_offset == 5'd26);

endmodule
