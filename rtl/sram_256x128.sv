// SRAM wrapper 256x128

module sram_256x128 (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata
);

  logic         ce_q;
  logic         we_q;
  logic [7:0]   addr_q;
  logic [127:0] wdata_q;
  logic         macro_ce;
  logic         read_done;
  logic         read_clock;
  logic [127:0] macro_rdata;

  // register the request beside the macro
  always_ff @(posedge clk) begin
    if (reset) begin
      ce_q <= 1'b0;
    end else begin
      ce_q <= ce;
    end
  end

  always_ff @(posedge clk) begin
    we_q <= we;
    addr_q <= addr;
    wdata_q <= wdata;
  end

  // keep the macro disabled during scan shift
  assign macro_ce = ce_q & ~scan_en;

  fakeram_256x128 u_macro (
    .clk(clk),
    .ce_in(macro_ce),
    .we_in(we_q),
    .addr_in(addr_q),
    .wd_in(wdata_q),
    .rd_out(macro_rdata)
  );

  // Take rd_out only in the cycle after a read, since it is unknown at any other time.
  // A clock gate loads the output register, so that no logic lies between the macro and it.
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~we_q;
  end

  clock_gate u_read_gate (
    .clk(clk),
    .enable(read_done),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(read_clock)
  );

  always_ff @(posedge read_clock) begin
    rdata <= macro_rdata;
  end

endmodule
