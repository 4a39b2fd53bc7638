// Result drain

module drain (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              start,
  input  logic [10:0]       voxel_count,
  output logic              done,
  output logic [3:0]        acc_ce,
  output logic [7:0]        acc_addr,
  input  logic [3:0][383:0] acc_rdata,
  output logic              result_valid,
  input  logic              result_ready,
  output logic [127:0]      result_data,
  output logic              result_last
);

  logic        control_clock;
  logic        data_clock;

  logic        active;
  logic [2:0]  wait_count;
  logic [9:0]  read_voxel;
  logic [10:0] reads_left;
  logic [2:0]  read_lead;
  logic [10:0] voxels_left;
  logic        voxel_ended;
  logic [2:0]  lead_now;
  logic [1:0]  output_bank;
  logic [1:0]  output_beat;

  logic        read;
  logic        advance;
  logic        available;
  logic        load;
  logic        voxel_end;
  logic        last_voxel;
  logic        final_transfer;
  logic [383:0] row;
  logic [127:0] selected;

  // The voxel and lead counts take the end of a voxel one cycle late, to keep result_ready off their paths.
  assign lead_now = read_lead - 3'(voxel_ended);

  // Read up to three voxels ahead of the output. The bank of the fourth is still being sent.
  assign read = active & (reads_left != 11'd0) & ~lead_now[2];

  // The first row arrives four cycles after its read, and later rows are always ahead of the output.
  assign available = active & (wait_count == 3'd0) & (voxels_left != {10'd0, voxel_ended});
  assign advance = ~result_valid | result_ready;
  assign load = advance & available;
  assign voxel_end = load & (output_beat == 2'd2);
  assign last_voxel = voxels_left == (voxel_ended ? 11'd2 : 11'd1);
  assign final_transfer = result_valid & result_ready & result_last;

  clock_gate u_control_gate (
    .clk(clk),
    .enable(active | start),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(control_clock)
  );

  always_ff @(posedge control_clock) begin
    if (reset) begin
      active <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
    end else if (final_transfer) begin
      active <= 1'b0;
    end
  end

  // read the accumulator rows in voxel order
  always_ff @(posedge control_clock) begin
    if (reset) begin
      acc_ce <= 4'd0;
    end else begin
      acc_ce <= read ? (4'd1 << read_voxel[1:0]) : 4'd0;
    end
  end

  always_ff @(posedge control_clock) begin
    acc_addr <= read_voxel[9:2];
  end

  always_ff @(posedge control_clock) begin
    if (start) begin
      wait_count <= 3'd4;
      read_voxel <= 10'd0;
      reads_left <= voxel_count;
      read_lead <= 3'd0;
    end else begin
      if (wait_count != 3'd0) begin
        wait_count <= wait_count - 3'd1;
      end
      if (read) begin
        read_voxel <= read_voxel + 10'd1;
        reads_left <= reads_left - 11'd1;
      end
      read_lead <= lead_now + 3'(read);
    end
  end

  // step through the three beats of each voxel
  always_ff @(posedge control_clock) begin
    if (start) begin
      voxels_left <= voxel_count;
      voxel_ended <= 1'b0;
    end else begin
      voxels_left <= voxels_left - 11'(voxel_ended);
      voxel_ended <= voxel_end;
    end
  end

  always_ff @(posedge control_clock) begin
    if (start) begin
      output_bank <= 2'd0;
      output_beat <= 2'd0;
    end else if (voxel_end) begin
      output_bank <= output_bank + 2'd1;
      output_beat <= 2'd0;
    end else if (load) begin
      output_beat <= output_beat + 2'd1;
    end
  end

  // output register
  always_ff @(posedge control_clock) begin
    if (reset) begin
      result_valid <= 1'b0;
      result_last <= 1'b0;
    end else if (advance) begin
      result_valid <= available;
      result_last <= available & last_voxel & (output_beat == 2'd2);
    end
  end

  // select the beat from the row of the output voxel's bank
  assign row = acc_rdata[output_bank];

  always_comb begin
    case (output_beat)
      2'd0: selected = row[127:0];
      2'd1: selected = row[255:128];
      default: selected = row[383:256];
    endcase
  end

  clock_gate u_data_gate (
    .clk(clk),
    .enable(load),
    .reset(reset),
    .scan_en(scan_en),
    .gclk(data_clock)
  );

  always_ff @(posedge data_clock) begin
    result_data <= selected;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else begin
      done <= final_transfer;
    end
  end

endmodule
