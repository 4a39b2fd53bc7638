// Bislig-SCE top level

module bislig_sce #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         load_valid,
  output logic         load_ready,
  input  logic [127:0] load_data,
  output logic         result_valid,
  input  logic         result_ready,
  output logic [127:0] result_data,
  output logic         result_last,
  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  // The chains are stitched after placement, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  localparam int P = (16 + LANES - 1) / LANES;

  logic                   core_reset;
  logic                   reg_reset;
  logic                   reg_core_reset;

  logic                   csr_req;
  logic                   csr_we;
  logic [15:0]            csr_addr;
  logic [31:0]            csr_wdata;
  logic [31:0]            csr_rdata;
  logic                   start;
  logic [10:0]            voxel_count;
  logic [1:0]             phase;
  logic                   compute_done;
  logic                   pair_issued;
  logic                   drain_start;
  logic                   drain_done;
  logic                   load_open;
  logic                   load_error;
  logic                   load_phase;
  logic                   drain_phase;

  logic                   loader_coord_ce;
  logic [7:0]             loader_coord_addr;
  logic [127:0]           loader_coord_wdata;
  logic [3:0]             loader_map_ce;
  logic [7:0]             loader_map_addr;
  logic [3:0][63:0]       loader_map_wdata;
  logic [3:0]             loader_feature_ce;
  logic [7:0]             loader_feature_addr;
  logic [127:0]           loader_feature_wdata;
  logic [3:0]             loader_weight_ce;
  logic [5:0]             loader_weight_addr;
  logic [255:0]           loader_weight_wdata;

  logic                   probe_coord_ce;
  logic [7:0]             probe_coord_addr;
  logic [127:0]           coord_rdata;
  logic [3:0]             probe_map_ce;
  logic [3:0][7:0]        probe_map_addr;
  logic [3:0][63:0]       map_rdata;
  logic [6:0]             queue_count;
  logic                   row_valid;
  logic [3:0]             row_mask;
  logic [3:0][9:0]        row_input;
  logic [7:0]             row_index;
  logic [4:0]             row_offset;
  logic                   row_final;

  logic                   pair_valid;
  logic [9:0]             pair_input;
  logic [9:0]             pair_output;
  logic [4:0]             pair_offset;
  logic                   pair_pop;
  logic                   pairs_done;
  logic                   issue_open;
  logic                   fetch_start;
  logic [4:0]             fetch_offset;

  logic [3:0]             fetch_weight_ce;
  logic [5:0]             fetch_weight_addr;
  logic [3:0][255:0]      weight_rdata;
  logic [7:0][127:0]      weight_row;
  logic                   weight_load_low;
  logic                   weight_load_high;

  logic [3:0]             fetch_feature_ce;
  logic [7:0]             fetch_feature_addr;
  logic [3:0][127:0]      feature_rdata;
  logic [127:0]           feature;
  logic [P-1:0]           lane_row;
  logic [LANES-1:0][19:0] lane_sum;

  logic [3:0]             acc_ce;
  logic                   acc_we;
  logic [7:0]             acc_addr;
  logic [383:0]           acc_wdata;
  logic [3:0][383:0]      acc_rdata;
  logic [3:0]             drain_acc_ce;
  logic [7:0]             drain_acc_addr;

  logic                   coord_ce;
  logic                   coord_we;
  logic [7:0]             coord_addr;
  logic [3:0]             map_ce;
  logic                   map_we;
  logic [3:0][7:0]        map_addr;
  logic [3:0]             feature_ce;
  logic                   feature_we;
  logic [7:0]             feature_addr;
  logic [3:0]             weight_ce;
  logic                   weight_we;
  logic [5:0]             weight_addr;
  logic [3:0]             bank_ce;
  logic                   bank_we;
  logic [7:0]             bank_addr;

  // Synchronise rst_n into both clock domains, and reg_rst_n into the reg_clk domain, where it holds the register port
  reset_sync u_core_reset (
    .clk   (clk),
    .rst_n (rst_n),
    .reset (core_reset)
  );

  reset_sync u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .reset (reg_reset)
  );

  reset_sync u_reg_core_reset (
    .clk   (reg_clk),
    .rst_n (rst_n),
    .reset (reg_core_reset)
  );

  // Register port and register file
  reg_port u_reg_port (
    .reg_clk        (reg_clk),
    .reg_reset      (reg_reset),
    .reg_core_reset (reg_core_reset),
    .clk            (clk),
    .core_reset     (core_reset),
    .reg_req        (reg_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata),
    .csr_req        (csr_req),
    .csr_we         (csr_we),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_rdata      (csr_rdata)
  );

  csr #(
    .LANES (LANES)
  ) u_csr (
    .clk          (clk),
    .reset        (core_reset),
    .csr_req      (csr_req),
    .csr_we       (csr_we),
    .csr_addr     (csr_addr),
    .csr_wdata    (csr_wdata),
    .csr_rdata    (csr_rdata),
    .start        (start),
    .voxel_count  (voxel_count),
    .phase        (phase),
    .compute_done (compute_done),
    .pair_issued  (pair_issued),
    .drain_start  (drain_start),
    .drain_done   (drain_done),
    .load_open    (load_open),
    .load_error   (load_error)
  );

  assign load_phase = phase == 2'd0;
  assign drain_phase = phase == 2'd2;

  // Load stream
  loader u_loader (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .load_enable   (load_phase),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_data     (load_data),
    .load_open     (load_open),
    .load_error    (load_error),
    .coord_ce      (loader_coord_ce),
    .coord_addr    (loader_coord_addr),
    .coord_wdata   (loader_coord_wdata),
    .map_ce        (loader_map_ce),
    .map_addr      (loader_map_addr),
    .map_wdata     (loader_map_wdata),
    .feature_ce    (loader_feature_ce),
    .feature_addr  (loader_feature_addr),
    .feature_wdata (loader_feature_wdata),
    .weight_ce     (loader_weight_ce),
    .weight_addr   (loader_weight_addr),
    .weight_wdata  (loader_weight_wdata)
  );

  // Neighbour search
  probe u_probe (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .start       (start),
    .voxel_count (voxel_count),
    .coord_ce    (probe_coord_ce),
    .coord_addr  (probe_coord_addr),
    .coord_rdata (coord_rdata),
    .map_ce      (probe_map_ce),
    .map_addr    (probe_map_addr),
    .map_rdata   (map_rdata),
    .queue_count (queue_count),
    .row_valid   (row_valid),
    .row_mask    (row_mask),
    .row_input   (row_input),
    .row_index   (row_index),
    .row_offset  (row_offset),
    .row_final   (row_final)
  );

  compactor u_compactor (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .start       (start),
    .row_valid   (row_valid),
    .row_mask    (row_mask),
    .row_input   (row_input),
    .row_index   (row_index),
    .row_offset  (row_offset),
    .row_final   (row_final),
    .queue_count (queue_count),
    .pair_valid  (pair_valid),
    .pair_input  (pair_input),
    .pair_output (pair_output),
    .pair_offset (pair_offset),
    .pair_pop    (pair_pop),
    .pairs_done  (pairs_done)
  );

  // Pair issue and operand fetch
  pair_issue #(
    .LANES (LANES)
  ) u_pair_issue (
    .clk          (clk),
    .reset        (core_reset),
    .start        (start),
    .issue_open   (issue_open),
    .pair_valid   (pair_valid),
    .pair_offset  (pair_offset),
    .pair_pop     (pair_pop),
    .pair_issued  (pair_issued),
    .fetch_start  (fetch_start),
    .fetch_offset (fetch_offset)
  );

  weight_fetch u_weight_fetch (
    .clk              (clk),
    .reset            (core_reset),
    .fetch_start      (fetch_start),
    .fetch_offset     (fetch_offset),
    .weight_ce        (fetch_weight_ce),
    .weight_addr      (fetch_weight_addr),
    .weight_rdata     (weight_rdata),
    .weight_row       (weight_row),
    .weight_load_low  (weight_load_low),
    .weight_load_high (weight_load_high)
  );

  feature_fetch #(
    .LANES (LANES)
  ) u_feature_fetch (
    .clk           (clk),
    .reset         (core_reset),
    .pair_pop      (pair_pop),
    .pair_input    (pair_input),
    .feature_ce    (fetch_feature_ce),
    .feature_addr  (fetch_feature_addr),
    .feature_rdata (feature_rdata),
    .feature       (feature),
    .lane_row      (lane_row)
  );

  // MAC lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    mac_lane #(
      .LANES (LANES),
      .LANE  (lane)
    ) u_lane (
      .clk              (clk),
      .reset            (core_reset),
      .scan_en          (scan_en),
      .weight_row       (weight_row),
      .weight_load_low  (weight_load_low),
      .weight_load_high (weight_load_high),
      .lane_row         (lane_row[(16 - lane + LANES - 1) / LANES - 1:0]),
      .feature          (feature),
      .lane_sum         (lane_sum[lane])
    );
  end

  // Accumulator and result drain
  accumulator #(
    .LANES (LANES)
  ) u_accumulator (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .start        (start),
    .voxel_count  (voxel_count),
    .pair_valid   (pair_valid),
    .pair_pop     (pair_pop),
    .pair_output  (pair_output),
    .pairs_done   (pairs_done),
    .lane_sum     (lane_sum),
    .issue_open   (issue_open),
    .compute_done (compute_done),
    .acc_ce       (acc_ce),
    .acc_we       (acc_we),
    .acc_addr     (acc_addr),
    .acc_wdata    (acc_wdata),
    .acc_rdata    (acc_rdata)
  );

  drain u_drain (
    .clk          (clk),
    .reset        (core_reset),
    .scan_en      (scan_en),
    .start        (drain_start),
    .voxel_count  (voxel_count),
    .done         (drain_done),
    .acc_ce       (drain_acc_ce),
    .acc_addr     (drain_acc_addr),
    .acc_rdata    (acc_rdata),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  // Give each memory to the loader in the load phase and to the compute
  // units otherwise, and the accumulator banks to the drain in the drain phase
  assign coord_ce = load_phase ? loader_coord_ce : probe_coord_ce;
  assign coord_we = load_phase;
  assign coord_addr = load_phase ? loader_coord_addr : probe_coord_addr;

  assign map_ce = load_phase ? loader_map_ce : probe_map_ce;
  assign map_we = load_phase;
  assign map_addr = load_phase ? {4{loader_map_addr}} : probe_map_addr;

  assign feature_ce = load_phase ? loader_feature_ce : fetch_feature_ce;
  assign feature_we = load_phase;
  assign feature_addr = load_phase ? loader_feature_addr : fetch_feature_addr;

  assign weight_ce = load_phase ? loader_weight_ce : fetch_weight_ce;
  assign weight_we = load_phase;
  assign weight_addr = load_phase ? loader_weight_addr : fetch_weight_addr;

  assign bank_ce = drain_phase ? drain_acc_ce : acc_ce;
  assign bank_we = !drain_phase && acc_we;
  assign bank_addr = drain_phase ? drain_acc_addr : acc_addr;

  // Coordinate list
  sram_256x128 u_coord (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (coord_ce),
    .we      (coord_we),
    .addr    (coord_addr),
    .wdata   (loader_coord_wdata),
    .rdata   (coord_rdata)
  );

  // Voxel map
  sram_256x64 u_map_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (map_ce[0]),
    .we      (map_we),
    .addr    (map_addr[0]),
    .wdata   (loader_map_wdata[0]),
    .rdata   (map_rdata[0])
  );

  sram_256x64 u_map_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (map_ce[1]),
    .we      (map_we),
    .addr    (map_addr[1]),
    .wdata   (loader_map_wdata[1]),
    .rdata   (map_rdata[1])
  );

  sram_256x64 u_map_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (map_ce[2]),
    .we      (map_we),
    .addr    (map_addr[2]),
    .wdata   (loader_map_wdata[2]),
    .rdata   (map_rdata[2])
  );

  sram_256x64 u_map_3 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (map_ce[3]),
    .we      (map_we),
    .addr    (map_addr[3]),
    .wdata   (loader_map_wdata[3]),
    .rdata   (map_rdata[3])
  );

  // Input features
  sram_256x128 u_feature_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (feature_ce[0]),
    .we      (feature_we),
    .addr    (feature_addr),
    .wdata   (loader_feature_wdata),
    .rdata   (feature_rdata[0])
  );

  sram_256x128 u_feature_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (feature_ce[1]),
    .we      (feature_we),
    .addr    (feature_addr),
    .wdata   (loader_feature_wdata),
    .rdata   (feature_rdata[1])
  );

  sram_256x128 u_feature_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (feature_ce[2]),
    .we      (feature_we),
    .addr    (feature_addr),
    .wdata   (loader_feature_wdata),
    .rdata   (feature_rdata[2])
  );

  sram_256x128 u_feature_3 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (feature_ce[3]),
    .we      (feature_we),
    .addr    (feature_addr),
    .wdata   (loader_feature_wdata),
    .rdata   (feature_rdata[3])
  );

  // Weights
  sram_64x256 u_weight_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (weight_ce[0]),
    .we      (weight_we),
    .addr    (weight_addr),
    .wdata   (loader_weight_wdata),
    .rdata   (weight_rdata[0])
  );

  sram_64x256 u_weight_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (weight_ce[1]),
    .we      (weight_we),
    .addr    (weight_addr),
    .wdata   (loader_weight_wdata),
    .rdata   (weight_rdata[1])
  );

  sram_64x256 u_weight_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (weight_ce[2]),
    .we      (weight_we),
    .addr    (weight_addr),
    .wdata   (loader_weight_wdata),
    .rdata   (weight_rdata[2])
  );

  sram_64x256 u_weight_3 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (weight_ce[3]),
    .we      (weight_we),
    .addr    (weight_addr),
    .wdata   (loader_weight_wdata),
    .rdata   (weight_rdata[3])
  );

  // Accumulator banks, macro M holding row bits 128M + 127:128M
  sram_256x128 u_acc_0_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[127:0]),
    .rdata   (acc_rdata[0][127:0])
  );

  sram_256x128 u_acc_0_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[255:128]),
    .rdata   (acc_rdata[0][255:128])
  );

  sram_256x128 u_acc_0_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[0]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[383:256]),
    .rdata   (acc_rdata[0][383:256])
  );

  sram_256x128 u_acc_1_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[127:0]),
    .rdata   (acc_rdata[1][127:0])
  );

  sram_256x128 u_acc_1_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[255:128]),
    .rdata   (acc_rdata[1][255:128])
  );

  sram_256x128 u_acc_1_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[1]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[383:256]),
    .rdata   (acc_rdata[1][383:256])
  );

  sram_256x128 u_acc_2_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[127:0]),
    .rdata   (acc_rdata[2][127:0])
  );

  sram_256x128 u_acc_2_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[255:128]),
    .rdata   (acc_rdata[2][255:128])
  );

  sram_256x128 u_acc_2_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[2]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[383:256]),
    .rdata   (acc_rdata[2][383:256])
  );

  sram_256x128 u_acc_3_0 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[127:0]),
    .rdata   (acc_rdata[3][127:0])
  );

  sram_256x128 u_acc_3_1 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[255:128]),
    .rdata   (acc_rdata[3][255:128])
  );

  sram_256x128 u_acc_3_2 (
    .clk     (clk),
    .reset   (core_reset),
    .scan_en (scan_en),
    .ce      (bank_ce[3]),
    .we      (bank_we),
    .addr    (bank_addr),
    .wdata   (acc_wdata[383:256]),
    .rdata   (acc_rdata[3][383:256])
  );

  // Leave the scan outputs to the chain stitching
  assign scan_out = '0;

endmodule
