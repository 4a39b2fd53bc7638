// Reset synchroniser

module reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // sample the pin level twice
  always_ff @(posedge clk) begin
    first_stage <= rst_n;
    second_stage <= first_stage;
  end

  assign reset = ~second_stage;

endmodule
