// Register file

module csr #(
  parameter int LANES = 8
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        csr_req,
  input  logic        csr_we,
  input  logic [15:0] csr_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] csr_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] csr_rdata,
  output logic        start,
  output logic [10:0] voxel_count,
  output logic [1:0]  phase,
  input  logic        compute_done,
  input  logic        pair_issued,
  output logic        drain_start,
  input  logic        drain_done,
  input  logic        load_open,
  input  logic        load_error
);

  localparam logic [1:0] PHASE_LOAD = 2'd0;
  localparam logic [1:0] PHASE_COMPUTE = 2'd1;
  localparam logic [1:0] PHASE_DRAIN = 2'd2;

  localparam logic [15:0] ADDRESS_ID = 16'h0000;
  localparam logic [15:0] ADDRESS_CONTROL = 16'h0004;
  localparam logic [15:0] ADDRESS_STATUS = 16'h0008;
  localparam logic [15:0] ADDRESS_VOXEL_COUNT = 16'h000C;
  localparam logic [15:0] ADDRESS_CYCLES = 16'h0010;
  localparam logic [15:0] ADDRESS_PAIRS = 16'h0014;

  localparam logic [7:0] LANES_FIELD = 8'(LANES);
  localparam logic [31:0] ID_VALUE = {16'h5CE0, 8'h01, LANES_FIELD};

  logic [10:0] voxel_count_register;
  logic        done;
  logic        load_error_flag;
  logic        start_error_flag;
  logic [15:0] cycles_low;
  logic [15:0] cycles_high;
  logic        low_full;
  logic [14:0] pairs;

  logic        write_pending;
  logic        select_control;
  logic        select_voxel_count;
  logic        write_control;
  logic        write_voxel_count;
  logic        start_request;
  logic        error_clear;
  logic        idle;
  logic        count_low_zero;
  logic        count_legal;
  logic        accept;
  logic        refuse;
  logic        in_compute;
  logic        compute_end;
  logic [31:0] status_value;

  // Decode a write in the cycle of csr_req and apply it in the next one, to keep the address compare
  // off the start judge. The write data are held until the next request, which is many cycles away.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= csr_req & csr_we;
    end
  end

  always_ff @(posedge clk) begin
    select_control <= csr_addr == ADDRESS_CONTROL;
    select_voxel_count <= csr_addr == ADDRESS_VOXEL_COUNT;
  end

  assign write_control = write_pending & select_control;
  assign write_voxel_count = write_pending & select_voxel_count;
  assign start_request = write_control & csr_wdata[0];
  assign error_clear = write_control & csr_wdata[1];

  // judge the start
  assign idle = (phase == PHASE_LOAD) & ~load_open;
  assign count_low_zero = voxel_count_register[9:0] == 10'd0;
  assign count_legal = voxel_count_register[10] ? count_low_zero : ~count_low_zero;
  assign accept = start_request & idle & count_legal;
  assign refuse = start_request & ~accept;

  assign in_compute = phase == PHASE_COMPUTE;
  assign compute_end = in_compute & compute_done;

  // phase machine
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_LOAD;
    end else if (accept) begin
      phase <= PHASE_COMPUTE;
    end else if (compute_end) begin
      phase <= PHASE_DRAIN;
    end else if ((phase == PHASE_DRAIN) & drain_done) begin
      phase <= PHASE_LOAD;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      start <= 1'b0;
      drain_start <= 1'b0;
    end else begin
      start <= accept;
      drain_start <= compute_end;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      voxel_count <= 11'd0;
    end else if (accept) begin
      voxel_count <= voxel_count_register;
    end
  end

  // VOXEL_COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      voxel_count_register <= 11'd0;
    end else if (write_voxel_count) begin
      voxel_count_register <= csr_wdata[10:0];
    end
  end

  // done and error flags
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else if (accept) begin
      done <= 1'b0;
    end else if (compute_end) begin
      done <= 1'b1;
    end
  end

  // A new error in the cycle of an error clear stays set.
  always_ff @(posedge clk) begin
    if (reset) begin
      load_error_flag <= 1'b0;
      start_error_flag <= 1'b0;
    end else begin
      load_error_flag <= load_error | (load_error_flag & ~error_clear);
      start_error_flag <= refuse | (start_error_flag & ~error_clear);
    end
  end

  // CYCLES counts every cycle of the compute phase, PAIRS every pair issued.
  // Both restart on the registered start pulse, in the first compute cycle, to keep the judge off their paths.
  // The upper half of CYCLES steps on a registered flag that marks the lower half as full, so that it steps
  // in the very cycle in which the lower half wraps.
  always_ff @(posedge clk) begin
    if (reset) begin
      cycles_low <= 16'd0;
      cycles_high <= 16'd0;
      low_full <= 1'b0;
    end else if (start) begin
      cycles_low <= 16'd1;
      cycles_high <= 16'd0;
      low_full <= 1'b0;
    end else if (in_compute) begin
      cycles_low <= cycles_low + 16'd1;
      low_full <= cycles_low == 16'hFFFE;
      if (low_full) begin
        cycles_high <= cycles_high + 16'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pairs <= 15'd0;
    end else if (start) begin
      pairs <= 15'(pair_issued);
    end else if (pair_issued) begin
      pairs <= pairs + 15'd1;
    end
  end

  // read data
  assign status_value = {22'd0, start_error_flag, load_error_flag, 2'd0, idle, done, 2'd0, phase};

  always_ff @(posedge clk) begin
    case (csr_addr)
      ADDRESS_ID: csr_rdata <= ID_VALUE;
      ADDRESS_STATUS: csr_rdata <= status_value;
      ADDRESS_VOXEL_COUNT: csr_rdata <= {21'd0, voxel_count_register};
      ADDRESS_CYCLES: csr_rdata <= {cycles_high, cycles_low};
      ADDRESS_PAIRS: csr_rdata <= {17'd0, pairs};
      default: csr_rdata <= 32'd0;
    endcase
  end

endmodule
