// Offset and row counter

module row_counter (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       advance,
  input  logic [7:0] last_row,
  output logic [4:0] offset,
  output logic [7:0] row,
  output logic       row_last
);

  assign row_last = row == last_row;

  // Step to the next row, and to the next offset after the last row
  always_ff @(posedge clk) begin
    if (reset | start) begin
      offset <= 5'd0;
      row <= 8'd0;
    end else if (advance) begin
      if (row_last) begin
        offset <= offset + 5'd1;
        row <= 8'd0;
      end else begin
        row <= row + 8'd1;
      end
    end
  end

endmodule
