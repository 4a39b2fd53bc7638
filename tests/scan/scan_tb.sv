// Scan shift testbench

`timescale 1ns/1ps

module scan_tb;

  localparam int CHAINS = 17;
  localparam int REGISTER_CHAIN = 16;
  localparam real PERIOD_NS = 5.0;
  localparam int EXTRA_CYCLES = 128;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b1;
  logic reg_rst_n = 1'b1;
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
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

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

  // Chain lengths and polarities from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;
  int cycles;
  int seed = 1;

  // Pattern sent and levels seen, one bit a chain a cycle
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];
  int mismatches [CHAINS];

  // Run both clocks at the shift period, reg_clk a quarter period behind clk so that chain 16 shifts on its own edges.
  always #(PERIOD_NS / 2) clk = ~clk;

  initial begin
    #(PERIOD_NS / 4);
    forever #(PERIOD_NS / 2) reg_clk = ~reg_clk;
  end

  // Read the chain lengths and polarities
  task automatic read_trace();
    int chains;
    if (!$value$plusargs("chains=%d", chains) || chains != CHAINS) begin
      $fatal(1, "scan_tb: +chains=%0d expected from the netlist trace", CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "scan_tb: no length for chain %0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan_tb: no polarity for chain %0d", chain);
      end
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    void'($value$plusargs("seed=%d", seed));
    cycles = longest + EXTRA_CYCLES;
    $display("scan_tb: %0d chains, longest %0d, shifting %0d cycles with scan_en high, seed %0d",
             CHAINS, longest, cycles, seed);
  endtask

  // On each falling edge, sample the outputs and then drive the next random bit
  task automatic shift(input int first, input int last, ref logic clock);
    int seeded = $urandom(seed + first);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = first; chain <= last; chain++) begin
        bit value = 1'($urandom);
        seen[chain].push_back(scan_out[chain]);
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end
      if (first == 0 && cycle % 200 == 199) begin
        $display("scan_tb: %0d of %0d cycles shifted at %0t ps", cycle + 1, cycles, $time);
      end
    end
  endtask

  // Compare chain by chain, and name the length and polarity that the outputs show where they differ
  function automatic string polarity_name(bit inverted);
    return inverted ? "inverted" : "true";
  endfunction

  task automatic judge(input int chain);
    int errors = 0;
    for (int cycle = length[chain]; cycle < cycles; cycle++) begin
      logic expected = sent[chain][cycle - length[chain]] ^ invert[chain];
      if (seen[chain][cycle] !== expected) errors++;
    end
    mismatches[chain] = errors;
    if (errors == 0) begin
      $display("scan_tb: chain %2d shifts %0d bits through %0d flip-flops, %s", chain, cycles - length[chain],
               length[chain], polarity_name(invert[chain]));
      return;
    end
    for (int delay = 0; delay < cycles - 16; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle < cycles && fits; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ polarity[0])) fits = 1'b0;
        end
        if (fits) begin
          $display("scan_tb: error: chain %0d shows a length of %0d, %s, where the netlist has %0d, %s",
                   chain, delay, polarity_name(polarity[0]), length[chain], polarity_name(invert[chain]));
          $display("scan_tb: error: chain %0d has %0d mismatches", chain, errors);
          return;
        end
      end
    end
    $display("scan_tb: error: chain %0d shows no shift of the pattern, %0d mismatches in %0d cycles", chain, errors,
             cycles - length[chain]);
  endtask

  initial begin
    int total;
    int failed;
    read_trace();
    fork
      shift(0, REGISTER_CHAIN - 1, clk);
      shift(REGISTER_CHAIN, REGISTER_CHAIN, reg_clk);
    join
    total = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      judge(chain);
      total += mismatches[chain];
      if (mismatches[chain] != 0) failed++;
    end
    $display("scan_tb: RESULT chains=%0d failed=%0d mismatches=%0d cycles=%0d longest=%0d", CHAINS, failed, total,
             cycles, longest);
    if (failed != 0) $fatal(1, "scan_tb: %0d chains do not shift", failed);
    $finish;
  end

endmodule
