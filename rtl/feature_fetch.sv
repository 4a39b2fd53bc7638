// Feature fetch and broadcast

module feature_fetch #(
  parameter int LANES = 8,
  localparam int P = (16 + LANES - 1) / LANES
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 pair_pop,
  input  logic [9:0]           pair_input,
  output logic [3:0]           feature_ce,
  output logic [7:0]           feature_addr,
  input  logic [3:0][127:0]    feature_rdata,
  output logic [127:0]         feature,
  output logic [P-1:0]         lane_row
);

  logic         request_valid;
  logic [9:0]   request_index;
  logic [3:0]   bank_read;
  logic [3:0]   bank_wait;
  logic [3:0]   bank_data;
  logic [P:0]   row_delay;

  // Register the issued pair's input index
  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= pair_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      request_index <= pair_input;
    end
  end

  // Read bank i[1:0], row i[9:2]
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign feature_ce[bank] = request_valid && (request_index[1:0] == 2'(bank));
  end

  assign feature_addr = request_valid ? request_index[9:2] : 8'd0;

  // Follow the read to its data at the wrapper outputs
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_read <= '0;
      bank_wait <= '0;
      bank_data <= '0;
    end else begin
      bank_read <= feature_ce;
      bank_wait <= bank_read;
      bank_data <= bank_wait;
    end
  end

  // Pick the bank that was read, for the repeater in each lane
  always_comb begin
    feature = '0;
    for (int bank = 0; bank < 4; bank++) begin
      feature = feature | ({128{bank_data[bank]}} & feature_rdata[bank]);
    end
  end

  // Mark row s of the lanes one cycle ahead of its weight selection
  always_ff @(posedge clk) begin
    if (reset) begin
      row_delay <= '0;
    end else begin
      row_delay <= {row_delay[P-1:0], request_valid};
    end
  end

  assign lane_row = row_delay[P:1];

endmodule
