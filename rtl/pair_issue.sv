// Pair issue

module pair_issue #(
  parameter int LANES = 8
) (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       issue_open,
  input  logic       pair_valid,
  input  logic [4:0] pair_offset,
  output logic       pair_pop,
  output logic       pair_issued,
  output logic       fetch_start,
  output logic [4:0] fetch_offset
);

  localparam int P = (16 + LANES - 1) / LANES;

  logic [P-1:0] slot;
  logic         loaded_valid;
  logic [4:0]   loaded_offset;
  logic         offset_match;
  logic         offset_change;

  // Rotate the one-hot issue slot
  always_ff @(posedge clk) begin
    if (reset) begin
      slot <= P'(1);
    end else begin
      slot <= {slot[P-2:0], slot[P-1]};
    end
  end

  // Pop the head in the first cycle of a slot
  assign offset_match = loaded_valid && (pair_offset == loaded_offset);
  assign pair_pop = issue_open && slot[0] && pair_valid && offset_match;

  // Change the offset in the last cycle of a slot, so that the new weights
  // replace the old ones only after the last pair of the old offset has read
  // them, and the first pair of the new offset can issue in the next slot.
  assign offset_change = issue_open && slot[P-1] && pair_valid && !offset_match;

  // Track the offset whose weights the lanes hold
  always_ff @(posedge clk) begin
    if (reset || start) begin
      loaded_valid <= 1'b0;
    end else if (offset_change) begin
      loaded_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      loaded_offset <= 5'd0;
    end else if (offset_change) begin
      loaded_offset <= pair_offset;
    end
  end

  assign fetch_offset = loaded_offset;

  // Register the pulses for the weight fetch and the pair counter
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_start <= 1'b0;
      pair_issued <= 1'b0;
    end else begin
      fetch_start <= offset_change;
      pair_issued <= pair_pop;
    end
  end

endmodule
