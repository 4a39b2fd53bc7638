// Known state after reset

`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_PERIOD_NS = 0.680;
  localparam real REGISTER_PERIOD_NS = 4.0;
  localparam real RESET_NS = 16.0;
  localparam int SETTLE_CYCLES = 3;
  localparam int CHECK_CYCLES = 400;
  localparam int READ_AT_CYCLE = 100;
  localparam int ACK_LIMIT = 24;
  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [23:0] ID_HIGH = 24'h5CE0_01;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic load_valid = 1'b0;
  logic load_ready;
  logic [127:0] load_data = '0;
  logic result_valid;
  logic result_ready = 1'b0;
  logic [127:0] result_data;
  logic result_last;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [16:0] scan_in = '0;
  logic [16:0] scan_out;

  bislig_sce dut (
    .clk(clk),
    .rst_n(rst_n),
    .reg_clk(reg_clk),
    .reg_rst_n(reg_rst_n),
    .load_valid(load_valid),
    .load_ready(load_ready),
    .load_data(load_data),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  always #(CORE_PERIOD_NS / 2) clk = ~clk;
  always #(REGISTER_PERIOD_NS / 2) reg_clk = ~reg_clk;

  bit checking = 1'b0;
  int unknown_core = 0;
  int unknown_register = 0;
  int core_samples = 0;
  int register_samples = 0;
  int read_faults = 0;
  logic [16:0] unknown_chains = '0;
  logic [31:0] id_value = 'x;

  // Count the unknown samples of each output, and report the first
  int unknown_samples [string] = '{"load_ready": 0, "result_valid": 0, "result_last": 0, "reg_ack": 0,
                                   "scan_out[15:0]": 0, "scan_out[16]": 0};

  function automatic void note(string name, string value, ref int count);
    count++;
    if (unknown_samples[name] == 0) $display("xcheck_tb: %s is %s at %0t ps", name, value, $time);
    unknown_samples[name]++;
  endfunction

  // Sample the core outputs in the middle of every clk cycle
  always @(negedge clk) begin
    if (checking) begin
      core_samples++;
      if ($isunknown(load_ready)) note("load_ready", $sformatf("%b", load_ready), unknown_core);
      if ($isunknown(result_valid)) note("result_valid", $sformatf("%b", result_valid), unknown_core);
      if ($isunknown(result_last)) note("result_last", $sformatf("%b", result_last), unknown_core);
      if ($isunknown(scan_out[15:0])) note("scan_out[15:0]", $sformatf("%b", scan_out[15:0]), unknown_core);
      for (int chain = 0; chain < 16; chain++) if ($isunknown(scan_out[chain])) unknown_chains[chain] = 1'b1;
    end
  end

  // Sample the register port outputs in the middle of every reg_clk cycle
  always @(negedge reg_clk) begin
    if (checking) begin
      register_samples++;
      if ($isunknown(reg_ack)) note("reg_ack", $sformatf("%b", reg_ack), unknown_register);
      if ($isunknown(scan_out[16])) note("scan_out[16]", $sformatf("%b", scan_out[16]), unknown_register);
      if ($isunknown(scan_out[16])) unknown_chains[16] = 1'b1;
    end
  end

  // Read ID as the interface describes the access
  task automatic read_id();
    int waited = 0;
    @(posedge reg_clk);
    reg_we <= 1'b0;
    reg_addr <= ID_ADDRESS;
    reg_req <= 1'b1;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    reg_req <= 1'b0;
    if (reg_ack !== 1'b1) begin
      $display("xcheck_tb: error: no acknowledge of the ID read within %0d reg_clk cycles", ACK_LIMIT);
      read_faults++;
      return;
    end
    id_value = reg_rdata;
    $display("xcheck_tb: ID reads %h after %0d reg_clk cycles", id_value, waited);
    if ($isunknown(id_value)) begin
      $display("xcheck_tb: error: ID read returns unknown bits %b", id_value);
      read_faults++;
    end else if (id_value[31:8] !== ID_HIGH || id_value[7:0] < 4 || id_value[7:0] > 8) begin
      $display("xcheck_tb: error: ID read returns %h, expected %h with LANES 4 to 8", id_value, {ID_HIGH, 8'h00});
      read_faults++;
    end
  endtask

  initial begin
    $display("xcheck_tb: both resets low for %0.1f ns from power-up, inputs idle", RESET_NS);
    #(RESET_NS);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (SETTLE_CYCLES) @(posedge reg_clk);
    $display("xcheck_tb: resets released at %0.1f ns, checking outputs from %0t ps", RESET_NS, $time);
    checking = 1'b1;
    repeat (READ_AT_CYCLE) @(posedge reg_clk);
    read_id();
    while (register_samples < CHECK_CYCLES) @(posedge reg_clk);
    checking = 1'b0;
    foreach (unknown_samples[name]) $display("xcheck_tb: %0d unknown samples of %s", unknown_samples[name], name);
    for (int chain = 0; chain < 17; chain++) begin
      if (unknown_chains[chain]) $display("xcheck_tb: scan_out[%0d] was unknown in some sample, and is %b at the end",
                                          chain, scan_out[chain]);
    end
    if (unknown_core != 0) $display("xcheck_tb: error: %0d unknown core output samples", unknown_core);
    if (unknown_register != 0) $display("xcheck_tb: error: %0d unknown register port output samples", unknown_register);
    $display("xcheck_tb: RESULT failed=%0d unknown=%0d read_faults=%0d clk_cycles=%0d reg_clk_cycles=%0d id=%h",
             unknown_core + unknown_register + read_faults, unknown_core + unknown_register, read_faults,
             core_samples, register_samples, id_value);
    if (unknown_core + unknown_register + read_faults != 0) $fatal(1, "xcheck_tb: outputs unknown after reset");
    $finish;
  end

endmodule
