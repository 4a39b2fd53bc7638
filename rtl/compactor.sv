// Pair compactor and pair queue

module compactor (
  input  logic            clk,
  input  logic            reset,
  input  logic            scan_en,
  input  logic            start,
  input  logic            row_valid,
  input  logic [3:0]      row_mask,
  input  logic [3:0][9:0] row_input,
  input  logic [7:0]      row_index,
  input  logic [4:0]      row_offset,
  input  logic            row_final,
  output logic [6:0]      queue_count,
  output logic            pair_valid,
  output logic [9:0]      pair_input,
  output logic [9:0]      pair_output,
  output logic [4:0]      pair_offset,
  input  logic            pair_pop,
  output logic            pairs_done
);

  // Entry e sits in bank e[1:0] and line e[5:2], so the four writes of a row go to four banks
  localparam int ENTRIES = 64;
  localparam int PAIR_BITS = 25;

  logic                          control_enable;
  logic                          control_clk;
  logic                          head_clk;
  logic [5:0]                    tail;
  logic [5:0]                    head;
  logic                          head_load;
  logic                          finished;

  logic [3:0][1:0]               position;
  logic [2:0]                    row_count;
  logic [3:0][1:0]               slot;
  logic [3:0]                    bank_write;
  logic [3:0][5:0]               bank_entry;
  logic [3:0][3:0]               bank_line;
  logic [3:0][3:0]               select;
  logic [3:0][9:0]               bank_input;
  logic [3:0][1:0]               bank_field;
  logic [3:0][PAIR_BITS-1:0]     bank_data;
  logic [ENTRIES-1:0][PAIR_BITS-1:0] stored;

  // Gate the control registers while the queue is idle
  assign control_enable = start | row_valid | pair_valid | (queue_count != 7'd0);

  clock_gate u_control_gate (
    .clk(clk),
    .enable(control_enable),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(control_clk)
  );

  // Sum the mask ahead of each output voxel
  assign position[0] = 2'd0;
  assign position[1] = 2'(row_mask[0]);
  assign position[2] = position[1] + 2'(row_mask[1]);
  assign position[3] = position[2] + 2'(row_mask[2]);

  assign row_count = 3'(position[3]) + 3'(row_mask[3]);

  // Pick the pair for each bank, counted from the tail
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign slot[bank] = 2'(bank) - tail[1:0];
    assign bank_write[bank] = row_valid & (3'(slot[bank]) < row_count);
    assign bank_entry[bank] = tail + 6'(slot[bank]);
    assign bank_line[bank] = bank_entry[bank][5:2];

    for (genvar field = 0; field < 4; field++) begin : g_field
      assign select[bank][field] = row_mask[field] & (position[field] == slot[bank]);
    end
  end

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      bank_input[bank] = 10'd0;
      bank_field[bank] = 2'd0;
      for (int field = 0; field < 4; field++) begin
        bank_input[bank] = bank_input[bank] | ({10{select[bank][field]}} & row_input[field]);
        bank_field[bank] = bank_field[bank] | ({2{select[bank][field]}} & 2'(field));
      end
      bank_data[bank] = {bank_input[bank], row_index, bank_field[bank], row_offset};
    end
  end

  // Write the queue entries, each behind its own clock gate
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic                 entry_enable;
    logic                 entry_clk;
    logic [PAIR_BITS-1:0] pair;

    assign entry_enable = bank_write[entry % 4] & (bank_line[entry % 4] == 4'(entry / 4));

    clock_gate u_gate (
      .clk(clk),
      .enable(entry_enable),
      .reset(reset),
      .scan_en(scan_en),
      .gclk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pair <= bank_data[entry % 4];
    end

    assign stored[entry] = pair;
  end

  // Keep the queue head in its own register
  assign head_load = (queue_count != 7'd0) & (~pair_valid | pair_pop);

  clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {pair_input, pair_output, pair_offset} <= stored[head];
  end

  always_ff @(posedge control_clk) begin
    if (reset) begin
      tail <= 6'd0;
      head <= 6'd0;
      queue_count <= 7'd0;
      pair_valid <= 1'b0;
    end else begin
      if (row_valid) begin
        tail <= tail + 6'(row_count);
      end
      head <= head + 6'(head_load);
      queue_count <= queue_count + (row_valid ? 7'(row_count) : 7'd0) - 7'(head_load);
      pair_valid <= head_load | (pair_valid & ~pair_pop);
    end
  end

  // Report the end of the tile once the last row is in and the queue has drained
  always_ff @(posedge control_clk) begin
    if (reset | start) begin
      finished <= 1'b0;
    end else if (row_valid & row_final) begin
      finished <= 1'b1;
    end
  end

  assign pairs_done = finished & ~pair_valid & (queue_count == 7'd0) & ~start;

endmodule
