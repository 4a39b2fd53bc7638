// Partial-sum accumulator

module accumulator #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   start,
  input  logic [10:0]            voxel_count,
  input  logic                   pair_valid,
  input  logic                   pair_pop,
  input  logic [9:0]             pair_output,
  input  logic                   pairs_done,
  input  logic [LANES-1:0][19:0] lane_sum,
  output logic                   issue_open,
  output logic                   compute_done,
  output logic [3:0]             acc_ce,
  output logic                   acc_we,
  output logic [7:0]             acc_addr,
  output logic [383:0]           acc_wdata,
  input  logic [3:0][383:0]      acc_rdata
);

  localparam int P = (16 + LANES - 1) / LANES;
  localparam int READ = (P == 4) ? 10 : 8;
  localparam bit BYPASS = (P < 4);

  logic                clear_active;
  logic [7:0]          clear_row;
  logic [7:0]          clear_last;
  logic                clear_end;
  logic                busy;
  logic                done_next;
  logic [P+7:0]        valid_delay;
  logic [P+7:0][9:0]   output_delay;
  logic                pipe_clk;
  logic                read_request;
  logic                write_request;
  logic [9:0]          read_voxel;
  logic [9:0]          write_voxel;
  logic [15:0][19:0]   collect;
  logic [3:0]          bank_next;
  (* keep *)
  logic [15:0][3:0]    bank_select;
  logic [15:0][23:0]   bypass_sums;
  logic [15:0][23:0]   old_sums;
  logic [15:0][23:0]   new_sums;

  // Clear rows 0 to (voxel_count - 1) / 4 of all banks after the start
  always_ff @(posedge clk) begin
    if (start) begin
      clear_last <= 8'((voxel_count - 11'd1) >> 2);
    end
  end

  assign clear_end = clear_active && (clear_row == clear_last);

  always_ff @(posedge clk) begin
    if (reset) begin
      clear_active <= 1'b0;
    end else if (start) begin
      clear_active <= 1'b1;
    end else if (clear_end) begin
      clear_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      clear_row <= 8'd0;
    end else if (clear_active) begin
      clear_row <= clear_row + 8'd1;
    end
  end

  // Open issue after the clear and close it when the last pair is written
  assign busy = pair_pop || (|valid_delay);
  assign done_next = issue_open && pairs_done && !pair_valid && !busy;

  always_ff @(posedge clk) begin
    if (reset || start || done_next) begin
      issue_open <= 1'b0;
    end else if (clear_end) begin
      issue_open <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      compute_done <= 1'b0;
    end else begin
      compute_done <= done_next;
    end
  end

  // Carry each pair's output voxel down the loop, one stage a cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_delay <= '0;
    end else begin
      valid_delay <= {valid_delay[P+6:0], pair_pop};
    end
  end

  clock_gate u_pipe_gate (
    .clk     (clk),
    .enable  (busy),
    .reset   (reset),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    output_delay <= {output_delay[P+6:0], pair_output};
  end

  // Request the row read in cycle READ - 1 and the write in cycle P + 8
  assign read_request = valid_delay[READ-2];
  assign read_voxel = output_delay[READ-2];
  assign write_request = valid_delay[P+7];
  assign write_voxel = output_delay[P+7];

  always_comb begin
    if (clear_active) begin
      acc_ce = 4'b1111;
      acc_addr = clear_row;
    end else if (write_request) begin
      acc_ce = 4'b0001 << write_voxel[1:0];
      acc_addr = write_voxel[9:2];
    end else if (read_request) begin
      acc_ce = 4'b0001 << read_voxel[1:0];
      acc_addr = read_voxel[9:2];
    end else begin
      acc_ce = 4'b0000;
      acc_addr = 8'd0;
    end
  end

  assign acc_we = clear_active || write_request;

  // Collect row s of the lanes in cycle 8 + s. The start clears the
  // collected sums, so that the adders give the zero rows of the clear.
  for (genvar row = 0; row < P; row++) begin : g_collect
    logic row_clk;

    clock_gate u_collect_gate (
      .clk     (clk),
      .enable  (valid_delay[7+row] || start),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      if (lane + LANES * row < 16) begin : g_channel
        logic [19:0] stored;

        always_ff @(posedge row_clk) begin
          if (start) begin
            stored <= 20'd0;
          end else begin
            stored <= lane_sum[lane];
          end
        end

        assign collect[lane + LANES * row] = stored;
      end
    end
  end

  // Take the old row from the bank that was read, or, for a pair whose
  // voxel the pair one slot ahead also updates, from that pair's new sums
  // (the row read comes before that pair's write)
  if (BYPASS) begin : g_bypass
    logic [P+6:0]  match_delay;
    logic          match;
    logic [383:0]  update_sums;
    logic          update_clk;
    (* keep *)
    logic [15:0]   bypass_select;

    assign match = valid_delay[P-1] && (output_delay[P-1] == pair_output);

    always_ff @(posedge clk) begin
      if (reset) begin
        match_delay <= '0;
      end else begin
        match_delay <= {match_delay[P+5:0], match};
      end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_next[bank] = valid_delay[P+6] && !match_delay[P+6] && (output_delay[P+6][1:0] == 2'(bank));
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bypass_select <= '0;
      end else begin
        bypass_select <= {16{valid_delay[P+6] && match_delay[P+6]}};
      end
    end

    clock_gate u_update_gate (
      .clk     (clk),
      .enable  (write_request),
      .reset   (reset),
      .scan_en (scan_en),
      .gclk    (update_clk)
    );

    always_ff @(posedge update_clk) begin
      update_sums <= new_sums;
    end

    always_comb begin
      for (int channel = 0; channel < 16; channel++) begin
        bypass_sums[channel] = {24{bypass_select[channel]}} & update_sums[24 * channel +: 24];
      end
    end
  end else begin : g_direct
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign bank_next[bank] = valid_delay[P+6] && (output_delay[P+6][1:0] == 2'(bank));
    end
    assign bypass_sums = '0;
  end

  // Register the bank select once for each channel to keep its fan-out low
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_select <= '0;
    end else begin
      bank_select <= {16{bank_next}};
    end
  end

  // Add the collected sums to the old row and write it back
  always_comb begin
    for (int channel = 0; channel < 16; channel++) begin
      old_sums[channel] = bypass_sums[channel];
      for (int bank = 0; bank < 4; bank++) begin
        old_sums[channel] = old_sums[channel] | ({24{bank_select[channel][bank]}} & acc_rdata[bank][24 * channel +: 24]);
      end
      new_sums[channel] = old_sums[channel] + 24'($signed(collect[channel]));
    end
  end

  assign acc_wdata = new_sums;

`ifndef SYNTHESIS
  // Count the cycles since the end of a reset. The check below looks back
  // P + 8 cycles, so it waits for that many after a reset has ended. Before
  // the first reset the flip-flops hold their power-up values, and a clear
  // that starts from them holds the banks while a pair is in flight.
  bit          reset_seen = 1'b0;
  int unsigned settle_cycles = 0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
      settle_cycles <= 0;
    end else if (reset_seen && settle_cycles < P + 8) begin
      settle_cycles <= settle_cycles + 1;
    end
  end

  // Check that every write-back request leaves P + 8 cycles after its issue,
  // so that the macro writes in cycle P + 9
  /* verilator lint_off TICKCOUNT */
  property write_back_delay;
    @(posedge clk) disable iff (reset || settle_cycles < P + 8)
      $past(pair_pop, P + 8) |-> acc_we && (acc_ce == (4'b0001 << $past(pair_output[1:0], P + 8)))
                                 && (acc_addr == $past(pair_output[9:2], P + 8));
  endproperty

  assert property (write_back_delay);
  /* verilator lint_on TICKCOUNT */
`endif

endmodule
