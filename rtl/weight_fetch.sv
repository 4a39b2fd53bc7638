// Weight fetch

module weight_fetch (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 fetch_start,
  input  logic [4:0]           fetch_offset,
  output logic [3:0]           weight_ce,
  output logic [5:0]           weight_addr,
  input  logic [3:0][255:0]    weight_rdata,
  output logic [7:0][127:0]    weight_row,
  output logic                 weight_load_low,
  output logic                 weight_load_high
);

  logic [4:1] fetch_delay;

  // Delay the start for the second read and the two loads
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_delay <= '0;
    end else begin
      fetch_delay <= {fetch_delay[3:1], fetch_start};
    end
  end

  // Read row 2k from all banks, then row 2k + 1
  assign weight_ce = {4{fetch_start || fetch_delay[1]}};
  assign weight_addr = {fetch_offset, fetch_delay[1]};

  // Load channels 0 to 7 from the first read and 8 to 15 from the second,
  // each in the only cycle in which its read data stands at the wrappers
  assign weight_load_low = fetch_delay[3];
  assign weight_load_high = fetch_delay[4];

  // Split each bank word into its two output channels
  for (genvar row = 0; row < 8; row++) begin : g_row
    assign weight_row[row] = weight_rdata[row / 2][128 * (row % 2) +: 128];
  end

endmodule
