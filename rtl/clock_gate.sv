// Clock gate

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gclk
);

  // Open the gate during reset, so that a synchronous reset reaches the gated flip-flops.
  logic cell_enable;

  assign cell_enable = enable | reset;

  ICGx1_ASAP7_75t_R u_cell (
    .GCLK(gclk),
    .ENA(cell_enable),
    .SE(scan_en),
    .CLK(clk)
  );

endmodule
