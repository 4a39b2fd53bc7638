// Load stream parser

module loader (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             load_enable,
  input  logic             load_valid,
  output logic             load_ready,
  input  logic [127:0]     load_data,
  output logic             load_open,
  output logic             load_error,
  output logic             coord_ce,
  output logic [7:0]       coord_addr,
  output logic [127:0]     coord_wdata,
  output logic [3:0]       map_ce,
  output logic [7:0]       map_addr,
  output logic [3:0][63:0] map_wdata,
  output logic [3:0]       feature_ce,
  output logic [7:0]       feature_addr,
  output logic [127:0]     feature_wdata,
  output logic [3:0]       weight_ce,
  output logic [5:0]       weight_addr,
  output logic [255:0]     weight_wdata
);

  localparam logic [1:0] TARGET_COORD = 2'd0;
  localparam logic [1:0] TARGET_MAP = 2'd1;
  localparam logic [1:0] TARGET_FEATURE = 2'd2;
  localparam logic [1:0] TARGET_WEIGHT = 2'd3;

  logic         take;
  logic         pending;
  logic         take_data;
  logic         header_names_data;
  logic         write;
  logic         beat_clock;
  logic         state_clock;

  logic [127:0] beat;
  logic [127:0] previous_beat;
  logic         header_pending;
  logic [15:0]  remaining;
  logic         took_data;
  logic [9:0]   index;
  logic [1:0]   target;
  logic         refused;

  logic [3:0]   header_target;
  logic [15:0]  header_first;
  logic [15:0]  header_count;
  logic [16:0]  header_end;
  logic         past_end;
  logic         odd_weight;
  logic         refuse;

  assign take = load_valid & load_ready;

  // A header is parsed in the cycle after it was taken. The count of beats to come is remaining less the
  // data beat taken in the cycle before, so that the stream's late take only reaches one flip-flop.
  assign pending = header_pending ? (header_count != 16'd0) : (remaining != {15'd0, took_data});
  assign take_data = take & pending;
  assign load_open = pending;
  assign header_names_data = load_data[63:48] != 16'd0;

  // Keep load_ready on the free clock, so that it falls with the phase and with reset. It also falls for one
  // cycle after a header that names data beats: a start accepted in the header's cycle drops load_enable one
  // cycle later, and no data beat must be taken then, since its write would fall in the compute phase.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_ready <= 1'b0;
    end else begin
      load_ready <= load_enable & ~(take & ~pending & header_names_data);
    end
  end

  assign write = took_data & ~refused;

  // register every beat, and keep the one before for the weights
  clock_gate u_beat_gate (
    .clk(clk),
    .enable(take),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(beat_clock)
  );

  always_ff @(posedge beat_clock) begin
    beat <= load_data;
    previous_beat <= beat;
  end

  // judge the header
  assign header_target = beat[3:0];
  assign header_first = beat[31:16];
  assign header_count = beat[63:48];
  assign header_end = {1'b0, header_first} + {1'b0, header_count};

  always_comb begin
    case (header_target)
      4'd0: past_end = header_end > 17'd256;
      4'd1: past_end = header_end > 17'd512;
      4'd2: past_end = header_end > 17'd1024;
      4'd3: past_end = header_end > 17'd432;
      default: past_end = 1'b1;
    endcase
  end

  assign odd_weight = (header_target == 4'd3) & (header_first[0] | header_count[0]);
  assign refuse = past_end | odd_weight;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_error <= 1'b0;
    end else begin
      load_error <= header_pending & refuse;
    end
  end

  // segment state
  clock_gate u_state_gate (
    .clk(clk),
    .enable(take | header_pending | took_data),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(state_clock)
  );

  always_ff @(posedge state_clock) begin
    if (reset) begin
      header_pending <= 1'b0;
      took_data <= 1'b0;
      remaining <= 16'd0;
    end else begin
      header_pending <= take & ~pending;
      took_data <= take_data;
      remaining <= header_pending ? header_count : (remaining - 16'(took_data));
    end
  end

  always_ff @(posedge state_clock) begin
    if (header_pending) begin
      index <= header_first[9:0];
      target <= header_target[1:0];
      refused <= refuse;
    end else if (took_data) begin
      index <= index + 10'd1;
    end
  end

  // memory requests for the beat in the beat register
  assign coord_ce = write & (target == TARGET_COORD);
  assign coord_addr = index[7:0];
  assign coord_wdata = beat;

  // voxel map beat n holds buckets 2n and 2n + 1, in banks 0 and 1 or 2 and 3 of row n[8:1]
  assign map_ce[0] = write & (target == TARGET_MAP) & ~index[0];
  assign map_ce[1] = write & (target == TARGET_MAP) & ~index[0];
  assign map_ce[2] = write & (target == TARGET_MAP) & index[0];
  assign map_ce[3] = write & (target == TARGET_MAP) & index[0];
  assign map_addr = index[8:1];
  assign map_wdata[0] = beat[63:0];
  assign map_wdata[1] = beat[127:64];
  assign map_wdata[2] = beat[63:0];
  assign map_wdata[3] = beat[127:64];

  // feature of voxel n in bank n[1:0], row n[9:2]
  assign feature_ce[0] = write & (target == TARGET_FEATURE) & (index[1:0] == 2'd0);
  assign feature_ce[1] = write & (target == TARGET_FEATURE) & (index[1:0] == 2'd1);
  assign feature_ce[2] = write & (target == TARGET_FEATURE) & (index[1:0] == 2'd2);
  assign feature_ce[3] = write & (target == TARGET_FEATURE) & (index[1:0] == 2'd3);
  assign feature_addr = index[9:2];
  assign feature_wdata = beat;

  // Weight beat n is channel n[3:0] of offset n[8:4]. The odd channel's beat writes the word j = n[3:1]
  // with the even one below it, in bank j[1:0] and row 2k + j[2].
  assign weight_ce[0] = write & (target == TARGET_WEIGHT) & index[0] & (index[2:1] == 2'd0);
  assign weight_ce[1] = write & (target == TARGET_WEIGHT) & index[0] & (index[2:1] == 2'd1);
  assign weight_ce[2] = write & (target == TARGET_WEIGHT) & index[0] & (index[2:1] == 2'd2);
  assign weight_ce[3] = write & (target == TARGET_WEIGHT) & index[0] & (index[2:1] == 2'd3);
  assign weight_addr = {index[8:4], index[3]};
  assign weight_wdata = {beat, previous_beat};

endmodule
