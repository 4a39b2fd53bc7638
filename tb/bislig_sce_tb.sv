// Bislig-SCE testbench

`timescale 1ns/1ps

module bislig_sce_tb;

  localparam logic [15:0] ID_ADDRESS = 16'h0000;
  localparam logic [15:0] CONTROL_ADDRESS = 16'h0004;
  localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
  localparam logic [15:0] VOXEL_COUNT_ADDRESS = 16'h000C;
  localparam logic [15:0] CYCLES_ADDRESS = 16'h0010;
  localparam logic [15:0] PAIRS_ADDRESS = 16'h0014;

  localparam logic [31:0] START = 32'h0000_0001;
  localparam logic [31:0] ERROR_CLEAR = 32'h0000_0002;

  localparam logic [31:0] DONE = 32'h0000_0010;
  localparam logic [31:0] IDLE = 32'h0000_0020;
  localparam logic [31:0] LOAD_ERROR = 32'h0000_0100;
  localparam logic [31:0] START_ERROR = 32'h0000_0200;
  localparam logic [31:0] STATUS_FIELDS = 32'h0000_0333;

  localparam real RESET_NS = 16.0;
  localparam int ACK_LIMIT = 24;
  localparam int ACCESS_MIN = 4;
  localparam int ACCESS_MAX = 19;
  localparam int LOAD_TIMEOUT = 20000;
  localparam int RESULT_TIMEOUT = 400000;
  localparam int START_TIMEOUT = 4000;
  localparam int FALL_CYCLES = 3;
  localparam int ERROR_LIMIT = 10;

  localparam int UNMAPPED_COUNT = 10;
  localparam logic [15:0] UNMAPPED [UNMAPPED_COUNT] = '{16'h0018, 16'h001C, 16'h0020, 16'h0100, 16'h1000,
                                                        16'h100C, 16'h8000, 16'h8004, 16'h4008, 16'hFFFC};

  localparam int LOOP_COUNT = 20;
  localparam string LOOP_CASES [LOOP_COUNT] = '{"loop_pair", "loop_single", "loop_diagonal",
      "loop_near_1", "loop_near_2", "loop_near_3", "loop_near_4", "loop_near_5", "loop_near_6", "loop_near_7",
      "loop_near_8", "loop_far_2", "loop_far_3", "loop_far_4", "loop_far_5", "loop_far_6", "loop_far_7",
      "loop_far_8", "loop_banks", "loop_bypass"};

  // Pins
  logic clk = 1'b0;
  logic rst_n;
  logic reg_clk = 1'b0;
  logic reg_rst_n;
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

  // Run settings
  string test = "workload";
  int unsigned seed = 1;
  real period_ns = 0.680;
  real watchdog_ns = 300000.0;
  int errors = 0;

  // Design under test, from the ID register
  int lanes = 8;
  int pair_cycles = 2;
  logic [31:0] id_value;

  // Current case
  logic [127:0] load_beat [0:4095];
  logic [127:0] result_beat [0:3071];
  logic [31:0] case_word [0:63];
  string case_name;
  int voxel_count;
  int pair_count;
  int load_count;
  int result_count;
  int segment_count;

  // Tile state seen by the monitors
  logic judge_core = 1'b0;
  logic judge_port = 1'b0;
  logic expect_results = 1'b0;
  logic in_tile = 1'b0;
  logic abort = 1'b0;
  logic collecting = 1'b0;
  logic ready_hold = 1'b0;
  int load_gap_pct = 0;
  int ready_pct = 100;
  longint clk_cycles = 0;
  longint start_cycle = 0;
  longint first_valid_cycle = -1;
  realtime start_time = 0;
  realtime first_valid_time = 0;
  int tile_epoch = 0;
  int tile_pairs = 0;
  logic [31:0] cycles_value;
  logic [31:0] pairs_value;

  // Register port state
  logic port_busy = 1'b0;
  logic [31:0] voxel_count_shadow = '0;
  logic traffic_on = 1'b0;
  logic traffic_running = 1'b0;

  // Report a failed check, and stop after too many
  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // Core clock from the run's period
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // Register clock at 4 ns, with a phase that differs between runs
  initial begin
    int unsigned phase_seed;
    phase_seed = 1;
    void'($value$plusargs("seed=%d", phase_seed));
    #((50 + (phase_seed * 613) % 3900) / 1000.0);
    forever #2.0 reg_clk = ~reg_clk;
  end

  // Watchdog
  initial begin
    forever begin
      #1000.0;
      if ($realtime > watchdog_ns) begin
        fail($sformatf("watchdog: run %s passed %0.0f ns", test, watchdog_ns));
        finish_run();
      end
    end
  end

  // Core side monitor
  logic core_fell = 1'b1;
  int core_fall_edges = 0;
  logic held_valid = 1'b0;
  logic [128:0] held_beat;

  always @(negedge rst_n) begin
    core_fell = 1'b1;
    expect_results = 1'b0;
    in_tile = 1'b0;
    abort = 1'b1;
    voxel_count_shadow = '0;
  end

  always @(posedge clk) begin
    clk_cycles++;
    if (core_fell) begin
      core_fall_edges = 0;
      core_fell = 1'b0;
    end else if (core_fall_edges < 1000000) begin
      core_fall_edges++;
    end

    if (judge_core) begin
      if ($isunknown(load_ready) || $isunknown(result_valid))
        fail("load_ready or result_valid is unknown");
      if (rst_n === 1'b0 && core_fall_edges >= FALL_CYCLES && (load_ready !== 1'b0 || result_valid !== 1'b0))
        fail("load_ready or result_valid high while rst_n is asserted");
      if (result_valid === 1'b1 && !expect_results && core_fall_edges >= FALL_CYCLES)
        fail("result_valid outside a drain");
      if (in_tile && load_ready === 1'b1)
        fail("load_ready high during compute or drain");
      if (held_valid && rst_n === 1'b1 && core_fall_edges >= FALL_CYCLES) begin
        if (result_valid !== 1'b1)
          fail("result_valid dropped before result_ready");
        else if ({result_last, result_data} !== held_beat)
          fail("result beat changed while result_ready was low");
      end
    end
    held_valid = (result_valid === 1'b1 && result_ready !== 1'b1);
    held_beat = {result_last, result_data};
    if (result_valid === 1'b1 && expect_results && first_valid_cycle < 0) begin
      first_valid_cycle = clk_cycles;
      first_valid_time = $realtime;
    end
  end

  // Register port monitor
  logic port_fell = 1'b1;
  int port_fall_edges = 0;
  logic ack_before = 1'b0;

  always @(negedge rst_n or negedge reg_rst_n)
    port_fell = 1'b1;

  always @(posedge reg_clk) begin
    if (port_fell) begin
      port_fall_edges = 0;
      port_fell = 1'b0;
    end else if (port_fall_edges < 1000000) begin
      port_fall_edges++;
    end

    if (judge_port) begin
      if ($isunknown(reg_ack))
        fail("reg_ack is unknown");
      if (reg_ack === 1'b1) begin
        if (ack_before)
          fail("reg_ack high for two cycles");
        if (reg_req !== 1'b1 && port_fall_edges >= FALL_CYCLES)
          fail("reg_ack without a request");
        if ((rst_n === 1'b0 || reg_rst_n === 1'b0) && port_fall_edges >= FALL_CYCLES)
          fail("reg_ack during a reset");
      end
    end
    ack_before = (reg_ack === 1'b1);
  end

  // Register port access, by one process at a time
  task automatic port_acquire();
    while (port_busy)
      @(posedge reg_clk);
    port_busy = 1'b1;
  endtask

  task automatic port_release();
    port_busy = 1'b0;
  endtask

  // Raise a request at the next falling edge of reg_clk, or at once as a reset ends, and hold it until reg_ack
  task automatic reg_transfer(input logic write, input logic [15:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, input logic after_reset = 1'b0);
    int cycles;
    int extra_cycles;
    logic acked;
    extra_cycles = after_reset ? 4 : 0;
    if (!after_reset)
      @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : $urandom();
    cycles = 0;
    do begin
      @(posedge reg_clk);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < ACK_LIMIT + extra_cycles);
    read_data = reg_rdata;
    acked = (reg_ack === 1'b1);
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_we = $urandom();
    reg_addr = $urandom();
    reg_wdata = $urandom();
    if (!acked)
      fail($sformatf("no reg_ack within %0d cycles, %s of 0x%04h", cycles, write ? "write" : "read", address));
    else if (cycles < 4 || cycles > 12 + extra_cycles)
      fail($sformatf("reg_ack after %0d reg_clk cycles, %s of 0x%04h", cycles, write ? "write" : "read", address));
    if (write && address == VOXEL_COUNT_ADDRESS)
      voxel_count_shadow = data & 32'h7FF;
    @(posedge reg_clk);
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    port_acquire();
    reg_transfer(1'b1, address, data, unused);
    port_release();
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] data);
    port_acquire();
    reg_transfer(1'b0, address, '0, data);
    port_release();
  endtask

  task automatic reg_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                            input string what);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%04h reads 0x%08h, expected 0x%08h under mask 0x%08h",
                     what, address, value, expected, mask));
  endtask

  // Read ID and derive the pair rate
  task automatic check_id(input logic [31:0] value);
    if (value[31:16] !== 16'h5CE0 || value[15:8] !== 8'h01 || value[7:0] < 4 || value[7:0] > 8)
      fail($sformatf("ID reads 0x%08h", value));
    lanes = value[7:0];
    pair_cycles = (16 + lanes - 1) / lanes;
    id_value = value;
  endtask

  task automatic read_id();
    logic [31:0] value;
    reg_read(ID_ADDRESS, value);
    check_id(value);
    $display("ID 0x%08h: LANES %0d, %0d cycles a pair", value, lanes, pair_cycles);
  endtask

  // Expect the reset values of every register
  task automatic check_reset_values(input string what);
    reg_expect(STATUS_ADDRESS, IDLE, 32'hFFFF_FFFF, {what, ", STATUS"});
    reg_expect(VOXEL_COUNT_ADDRESS, '0, 32'hFFFF_FFFF, {what, ", VOXEL_COUNT"});
    reg_expect(CYCLES_ADDRESS, '0, 32'hFFFF_FFFF, {what, ", CYCLES"});
    reg_expect(PAIRS_ADDRESS, '0, 32'hFFFF_FFFF, {what, ", PAIRS"});
  endtask

  // Check the relation of STATUS fields while a tile runs
  task automatic check_tile_status(input logic [31:0] value, input string what);
    if ((value & ~STATUS_FIELDS) !== '0 || value[1:0] == 2'd3)
      fail($sformatf("%s: STATUS 0x%08h has reserved bits or phase 3", what, value));
    else if (value[1:0] == 2'd1 && (value & (DONE | IDLE)) !== '0)
      fail($sformatf("%s: STATUS 0x%08h in compute with done or idle", what, value));
    else if (value[1:0] == 2'd2 && (value & (DONE | IDLE)) !== DONE)
      fail($sformatf("%s: STATUS 0x%08h in drain without done, or idle", what, value));
    else if (value[1:0] == 2'd0 && (value & DONE) !== DONE)
      fail($sformatf("%s: STATUS 0x%08h back in load without done", what, value));
  endtask

  // Read the files of one case
  task automatic read_case(input string name);
    case_name = name;
    $readmemh({"tests/cases/", name, ".load"}, load_beat);
    $readmemh({"tests/cases/", name, ".result"}, result_beat);
    $readmemh({"tests/cases/", name, ".param"}, case_word);
    voxel_count = case_word[0];
    pair_count = case_word[1];
    load_count = case_word[2];
    result_count = case_word[3];
    segment_count = case_word[4];
    if (voxel_count < 1 || voxel_count > 1024 || result_count != 3 * voxel_count)
      fail($sformatf("case %s has unreadable parameters", name));
  endtask

  // Hold load_valid low for a random number of cycles
  task automatic load_gap();
    if (load_gap_pct == 0)
      return;
    if ($urandom_range(0, 99) < 2) begin
      @(negedge clk);
      load_valid = 1'b0;
      repeat ($urandom_range(20, 200))
        @(posedge clk);
    end
    while ($urandom_range(0, 99) < load_gap_pct) begin
      @(negedge clk);
      load_valid = 1'b0;
      load_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      @(posedge clk);
    end
  endtask

  // Send beats first to last of the case's load stream
  task automatic send_beats(input int first, input int last);
    int waited;
    for (int n = first; n <= last; n++) begin
      load_gap();
      @(negedge clk);
      load_valid = 1'b1;
      load_data = load_beat[n];
      waited = 0;
      do begin
        @(posedge clk);
        waited++;
      end while (load_ready !== 1'b1 && waited < LOAD_TIMEOUT);
      if (load_ready !== 1'b1) begin
        fail($sformatf("load_ready low for %0d cycles at beat %0d of %s", waited, n, case_name));
        break;
      end
    end
    @(negedge clk);
    load_valid = 1'b0;
    load_data = {$urandom(), $urandom(), $urandom(), $urandom()};
  endtask

  task automatic send_load();
    send_beats(0, load_count - 1);
    $display("%s: %0d load beats sent", case_name, load_count);
  endtask

  // Index of the first header of a target in the load stream
  function automatic int find_segment(input int target);
    int index;
    index = 0;
    while (index < load_count) begin
      if (load_beat[index][3:0] == target)
        return index;
      index += 1 + int'(load_beat[index][63:48]);
    end
    return -1;
  endfunction

  // Write VOXEL_COUNT and start the tile in one hold of the port
  task automatic start_tile(input int count);
    logic [31:0] unused;
    port_acquire();
    reg_transfer(1'b1, VOXEL_COUNT_ADDRESS, count, unused);
    abort = 1'b0;
    expect_results = 1'b1;
    first_valid_cycle = -1;
    start_cycle = clk_cycles;
    reg_transfer(1'b1, CONTROL_ADDRESS, START, unused);
    start_time = $realtime;
    in_tile = 1'b1;
    tile_epoch++;
    tile_pairs = pair_count;
    port_release();
  endtask

  // Take every result beat and check it against the model
  task automatic collect_results();
    int beat;
    int waited;
    collecting = 1'b1;
    beat = 0;
    waited = 0;
    while (beat < result_count && !abort) begin
      @(posedge clk);
      if (result_valid === 1'b1 && result_ready === 1'b1) begin
        if (result_data !== result_beat[beat])
          fail($sformatf("%s: voxel %0d beat %0d is %h, expected %h", case_name, beat / 3, beat % 3,
                         result_data, result_beat[beat]));
        if (result_last !== (beat == result_count - 1))
          fail($sformatf("%s: result_last is %b on beat %0d of %0d", case_name, result_last, beat, result_count));
        beat++;
        waited = 0;
      end else if (!ready_hold) begin
        waited++;
        if (waited > RESULT_TIMEOUT) begin
          fail($sformatf("%s: no result beat for %0d cycles after beat %0d", case_name, waited, beat));
          break;
        end
      end
      @(negedge clk);

      // End the tile away from the edge at which the monitor samples
      if (beat == result_count) begin
        expect_results = 1'b0;
        in_tile = 1'b0;
      end
      if (beat == result_count || ready_hold)
        result_ready = 1'b0;
      else if (ready_pct < 100 && $urandom_range(0, 999) < 5)
        result_ready = 1'b0;
      else
        result_ready = ($urandom_range(0, 99) < ready_pct);
    end
    if (beat == result_count)
      $display("%s: %0d result beats checked", case_name, beat);
    collecting = 1'b0;
  endtask

  // Check PAIRS, CYCLES and STATUS after the drain
  task automatic check_counters(input logic [31:0] errors_expected);
    reg_read(PAIRS_ADDRESS, pairs_value);
    reg_read(CYCLES_ADDRESS, cycles_value);
    if (pairs_value != pair_count)
      fail($sformatf("%s: PAIRS is %0d, the model has %0d", case_name, pairs_value, pair_count));
    if (cycles_value < pairs_value * pair_cycles)
      fail($sformatf("%s: CYCLES %0d is below PAIRS x P = %0d", case_name, cycles_value,
                     pairs_value * pair_cycles));
    if (first_valid_cycle >= 0 && cycles_value > first_valid_cycle - start_cycle)
      fail($sformatf("%s: CYCLES %0d exceeds the %0d cycles from the start request to the first result",
                     case_name, cycles_value, first_valid_cycle - start_cycle));
    reg_expect(STATUS_ADDRESS, DONE | IDLE | errors_expected, 32'hFFFF_FFFF, {case_name, " after the drain"});
    $display("%s: PAIRS %0d, CYCLES %0d", case_name, pairs_value, cycles_value);
  endtask

  // Load, start, drain and check one tile
  task automatic run_tile(input string name);
    read_case(name);
    send_load();
    start_tile(voxel_count);
    collect_results();
    check_counters('0);
  endtask

  // Wait until the drain offers its first beat
  task automatic wait_first_result();
    int waited;
    waited = 0;
    while (first_valid_cycle < 0 && waited < RESULT_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    if (first_valid_cycle < 0)
      fail("no result_valid after the start");
  endtask

  // Reset pins at a random point of a core cycle
  task automatic reset_pulse(input logic core, input logic port);
    #($urandom_range(1, 999) * period_ns / 1000.0);
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    #(RESET_NS);
    if (core)
      rst_n = 1'b1;
    if (port)
      reg_rst_n = 1'b1;
  endtask

  // Assert rst_n and offer the first header once the loader is in reset
  task automatic core_reset_with_header();
    realtime fall;
    #($urandom_range(1, 999) * period_ns / 1000.0);
    rst_n = 1'b0;
    fall = $realtime;
    repeat (FALL_CYCLES + 1)
      @(posedge clk);
    @(negedge clk);
    load_valid = 1'b1;
    load_data = load_beat[0];
    #(fall + RESET_NS - $realtime);
    rst_n = 1'b1;
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #40.0;
    judge_core = 1'b1;
    judge_port = 1'b1;
    #($urandom_range(1, 999) / 1000.0);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    repeat (4)
      @(posedge reg_clk);
  endtask

  // Read and write registers at random times while the tiles run
  task automatic register_traffic();
    logic [31:0] value;
    logic [31:0] last_cycles;
    logic [31:0] last_pairs;
    logic [15:0] address;
    int epoch;
    traffic_running = 1'b1;
    epoch = -1;
    last_cycles = '0;
    last_pairs = '0;
    while (traffic_on) begin
      repeat ($urandom_range(0, 12))
        @(posedge reg_clk);
      port_acquire();
      if (epoch != tile_epoch) begin
        epoch = tile_epoch;
        last_cycles = '0;
        last_pairs = '0;
      end
      address = UNMAPPED[$urandom_range(0, UNMAPPED_COUNT - 1)];
      case ($urandom_range(0, 9))
        0: begin
          reg_transfer(1'b0, ID_ADDRESS, '0, value);
          if (value !== id_value)
            fail($sformatf("ID reads 0x%08h during traffic", value));
        end
        1: begin
          reg_transfer(1'b0, STATUS_ADDRESS, '0, value);
          if ((value & ~STATUS_FIELDS) !== '0 || value[1:0] == 2'd3 || (value[5] && value[1:0] != 2'd0))
            fail($sformatf("STATUS reads 0x%08h during traffic", value));
        end
        2: begin
          reg_transfer(1'b0, CYCLES_ADDRESS, '0, value);
          if (value < last_cycles)
            fail($sformatf("CYCLES went back from %0d to %0d", last_cycles, value));
          last_cycles = value;
        end
        3: begin
          reg_transfer(1'b0, PAIRS_ADDRESS, '0, value);
          if (value < last_pairs || (tile_epoch > 0 && value > tile_pairs))
            fail($sformatf("PAIRS reads %0d after %0d, with %0d in the tile", value, last_pairs, tile_pairs));
          last_pairs = value;
        end
        4: reg_transfer(1'b1, VOXEL_COUNT_ADDRESS, $urandom(), value);
        5: begin
          reg_transfer(1'b0, VOXEL_COUNT_ADDRESS, '0, value);
          if (value !== voxel_count_shadow)
            fail($sformatf("VOXEL_COUNT reads 0x%08h, written 0x%08h", value, voxel_count_shadow));
        end
        6: begin
          reg_transfer(1'b0, address, '0, value);
          if (value !== '0)
            fail($sformatf("unmapped address 0x%04h reads 0x%08h", address, value));
        end
        7: reg_transfer(1'b1, address, $urandom(), value);
        8: begin
          reg_transfer(1'b0, CONTROL_ADDRESS, '0, value);
          if (value !== '0)
            fail($sformatf("CONTROL reads 0x%08h", value));
        end
        default: begin
          address = 16'h0008 + 16'h0004 * $urandom_range(0, 3);
          if (address == VOXEL_COUNT_ADDRESS)
            address = ID_ADDRESS;
          reg_transfer(1'b1, address, $urandom(), value);
        end
      endcase
      port_release();
    end
    traffic_running = 1'b0;
  endtask

  task automatic stop_traffic();
    traffic_on = 1'b0;
    while (traffic_running)
      @(posedge reg_clk);
  endtask

  // Assert a reset in reg_clk cycle 'cycle' of an access, then check what the port does
  task automatic reset_in_transfer(input logic core, input logic port, input int cycle, input logic keep,
                                   input logic write);
    logic [31:0] value;
    logic [31:0] previous;
    logic [31:0] after;
    logic [31:0] unused;
    logic pending;
    logic acked_early;
    logic acked_late;
    logic ack_held;
    logic held;
    logic good;
    logic [31:0] expected;
    int waited;

    previous = voxel_count_shadow;
    value = 32'h100 + cycle + (write ? 32'h40 : 32'h0) + (keep ? 32'h20 : 32'h0);
    port_acquire();

    // Raise the request and count cycles up to the reset
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = write ? VOXEL_COUNT_ADDRESS : ID_ADDRESS;
    reg_wdata = value;
    pending = 1'b1;
    @(posedge reg_clk);
    for (int n = 0; n < cycle && pending; n++) begin
      if (reg_ack === 1'b1) begin
        pending = 1'b0;
        if (!write && reg_rdata !== id_value)
          fail($sformatf("ID reads 0x%08h", reg_rdata));
        @(negedge reg_clk);
        reg_req = 1'b0;
      end
      @(posedge reg_clk);
    end

    // Note an acknowledge on the last edge, whose request is still high as the reset falls
    acked_late = (pending && reg_ack === 1'b1);
    if (acked_late && !write && reg_rdata !== id_value)
      fail($sformatf("ID reads 0x%08h", reg_rdata));
    acked_early = !pending || acked_late;

    // Assert the reset inside the cycle, and drop the request unless it is kept
    #($urandom_range(100, 3900) / 1000.0);
    if (core)
      rst_n = 1'b0;
    if (port)
      reg_rst_n = 1'b0;
    if (!keep && pending) begin
      reg_req = 1'b0;
      pending = 1'b0;
      acked_late = 1'b0;
    end
    held = 1'b0;

    // Hold a request acknowledged just before reg_rst_n alone through it, since the port must not take it again
    ack_held = acked_late && !core;
    if (ack_held)
      pending = 1'b0;

    // Release after the minimum length, raising a new read at once unless a request is held
    fork
      begin
        #(RESET_NS);
        if (core)
          rst_n = 1'b1;
        if (port)
          reg_rst_n = 1'b1;
        held = pending || ack_held;
        if (!held) begin
          reg_req = 1'b1;
          reg_we = 1'b0;
          reg_addr = write ? ID_ADDRESS : VOXEL_COUNT_ADDRESS;
        end
      end
    join_none

    // Watch the port through the reset; an acknowledge may still arrive as the reset is taken
    while (rst_n !== 1'b1 || reg_rst_n !== 1'b1) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1 && ack_held)
        fail($sformatf("reg_ack again in reg_rst_n for a request acknowledged before it, cycle %0d", cycle));
      if (reg_ack === 1'b1 && pending && (rst_n !== 1'b1 || reg_rst_n !== 1'b1)) begin
        pending = 1'b0;
        if (!write && reg_rdata !== id_value)
          fail($sformatf("ID reads 0x%08h as the reset in cycle %0d is taken", reg_rdata, cycle));
        @(negedge reg_clk);
        if (rst_n !== 1'b1 || reg_rst_n !== 1'b1)
          reg_req = 1'b0;
      end
    end

    // Wait out the acknowledge limit with the old request still high, then raise a new one
    if (ack_held) begin
      repeat (ACK_LIMIT) begin
        @(posedge reg_clk);
        if (reg_ack === 1'b1)
          fail($sformatf("reg_ack after reg_rst_n in cycle %0d for a request acknowledged before it", cycle));
      end
      @(negedge reg_clk);
      reg_req = 1'b0;
      @(negedge reg_clk);
      reg_req = 1'b1;
      reg_we = 1'b0;
      reg_addr = write ? ID_ADDRESS : VOXEL_COUNT_ADDRESS;
      held = 1'b0;
    end

    // Take the acknowledge of the request after the reset. A new request reads another register than the old
    // one, so that a late acknowledge of the old request shows in the data.
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT + 4);
    expected = (reg_addr === ID_ADDRESS) ? id_value : (core ? 32'h0 : previous);
    if (reg_ack !== 1'b1)
      fail($sformatf("no reg_ack for the request after the reset in cycle %0d", cycle));
    else if (reg_we === 1'b0 && reg_addr === ID_ADDRESS && reg_rdata !== expected)
      fail($sformatf("ID reads 0x%08h after the reset in cycle %0d", reg_rdata, cycle));
    else if (reg_we === 1'b0 && reg_rdata !== expected)
      fail($sformatf("VOXEL_COUNT reads 0x%08h after the reset in cycle %0d, expected 0x%08h", reg_rdata, cycle,
                     expected));
    else if (!held && waited < ACCESS_MIN)
      fail($sformatf("reg_ack %0d cycles after the request that followed the reset in cycle %0d", waited, cycle));
    @(negedge reg_clk);
    reg_req = 1'b0;

    // Let any stray acknowledge show, then look for a lost or phantom write
    repeat (30)
      @(posedge reg_clk);
    reg_transfer(1'b0, VOXEL_COUNT_ADDRESS, '0, after);
    if (core)
      good = (after === ((held && write) ? value : 32'h0));
    else if (!write)
      good = (after === previous);
    else if (keep || acked_early)
      good = (after === value);

    // A dropped write was seen at an edge before reg_rst_n fell, so it still lands
    else
      good = (after === value);
    if (!good)
      fail($sformatf("VOXEL_COUNT 0x%08h after %s in cycle %0d of a %s, request %s, before 0x%08h, written 0x%08h",
                     after, core ? "rst_n" : "reg_rst_n", cycle, write ? "write" : "read",
                     keep ? "held" : "dropped", previous, value));
    voxel_count_shadow = after;
    reg_transfer(1'b1, VOXEL_COUNT_ADDRESS, value ^ 32'h7F, unused);
    repeat (30)
      @(posedge reg_clk);
    reg_transfer(1'b0, VOXEL_COUNT_ADDRESS, '0, after);
    if (after !== (value ^ 32'h7F))
      fail($sformatf("VOXEL_COUNT 0x%08h, written 0x%08h: a phantom write after the reset in cycle %0d",
                     after, value ^ 32'h7F, cycle));
    port_release();
  endtask

  // Result beats of a start across reg_rst_n
  logic start_watch = 1'b0;
  int start_beats = 0;

  always @(posedge clk) begin
    if (start_watch && result_valid === 1'b1 && result_ready === 1'b1) begin
      if (start_beats < result_count && result_data !== result_beat[start_beats])
        fail($sformatf("%s: beat %0d of a start across reg_rst_n is %h, expected %h", case_name, start_beats,
                       result_data, result_beat[start_beats]));
      if (start_beats < result_count && result_last !== (start_beats == result_count - 1))
        fail($sformatf("%s: result_last is %b on beat %0d of a start across reg_rst_n", case_name, result_last,
                       start_beats));
      start_beats++;
    end
  end

  localparam int REQUEST_HELD = 0;
  localparam int REQUEST_DROPPED = 1;
  localparam int REQUEST_ACKED = 2;

  // Write CONTROL.start with reg_rst_n alone falling in reg_clk cycle 'cycle' of the access, and check that the
  // tile runs once. The request is held until reg_ack, or dropped as the reset falls with a read of ID raised at
  // the release, or held from its reg_ack through a reset that falls in that cycle.
  task automatic start_across_port_reset(input int cycle, input logic stall, input int request, output logic ended);
    logic [31:0] status;
    logic [31:0] unused;
    logic fell;
    logic acked_first;
    logic released;
    logic reading;
    int start_acks;
    int read_acks;
    int stray_acks;
    int edges;
    int since_release;
    int waited;
    string drain;
    string what;

    drain = stall ? "stalled" : "free";
    if (request == REQUEST_ACKED)
      what = {"start held through reg_rst_n after its reg_ack, drain ", drain};
    else if (request == REQUEST_HELD)
      what = $sformatf("start held, reg_rst_n in cycle %0d, drain %s", cycle, drain);
    else
      what = $sformatf("start dropped, reg_rst_n in cycle %0d, drain %s", cycle, drain);
    port_acquire();

    // Open the watch with the drain free or stalled
    @(negedge clk);
    result_ready = !stall;
    abort = 1'b0;
    expect_results = 1'b1;
    first_valid_cycle = -1;
    start_cycle = clk_cycles;
    start_beats = 0;
    start_watch = 1'b1;
    start_acks = 0;
    read_acks = 0;
    stray_acks = 0;
    fell = 1'b0;
    released = 1'b0;
    reading = 1'b0;
    acked_first = 1'b0;
    since_release = 0;

    // Raise the start
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = CONTROL_ADDRESS;
    reg_wdata = START;

    // Follow the port edge by edge from the first edge that sees the request
    @(posedge reg_clk);
    edges = 0;
    do begin
      // Count the acknowledges and judge the read that follows a dropped start
      if (reg_ack === 1'b1) begin
        if (reg_req !== 1'b1) begin
          stray_acks++;
        end else if (reading) begin
          read_acks++;
          if (reg_rdata !== id_value)
            fail($sformatf("%s: the read of ID after the release reads 0x%08h", what, reg_rdata));
          if (since_release < ACCESS_MIN || since_release > ACCESS_MAX)
            fail($sformatf("%s: reg_ack of the read on edge %0d after the release", what, since_release));
        end else begin
          start_acks++;
          if (released && (since_release < ACCESS_MIN || since_release > ACCESS_MAX))
            fail($sformatf("%s: reg_ack on edge %0d after the release", what, since_release));
        end
      end

      // Assert reg_rst_n inside this cycle, or inside the cycle of the acknowledge
      if (!fell && (request == REQUEST_ACKED ? start_acks > 0 : edges == cycle)) begin
        fell = 1'b1;
        fork
          begin
            #($urandom_range(100, 3900) / 1000.0);
            reg_rst_n = 1'b0;
            acked_first = (start_acks > 0);
            if (request == REQUEST_DROPPED && start_acks == 0)
              reg_req = 1'b0;
            #(RESET_NS);
            reg_rst_n = 1'b1;
            if (request == REQUEST_ACKED) begin
              reg_req = 1'b0;
            end else if (request == REQUEST_DROPPED) begin
              reg_req = 1'b1;
              reg_we = 1'b0;
              reg_addr = ID_ADDRESS;
              reading = 1'b1;
            end
            released = 1'b1;
          end
        join_none
      end

      // Drop the request after its acknowledge, unless it is held through the reset
      if (reg_ack === 1'b1 && reg_req === 1'b1 && !(request == REQUEST_ACKED && !released)) begin
        @(negedge reg_clk);
        reg_req = 1'b0;
        reading = 1'b0;
      end
      @(posedge reg_clk);
      edges++;
      if (released)
        since_release++;
    end while (!(released && reg_req !== 1'b1) && edges < cycle + 2 * ACK_LIMIT);
    if (reg_req === 1'b1 || !released) begin
      fail($sformatf("%s: no reg_ack within %0d cycles", what, edges));
      while (!released)
        @(posedge reg_clk);
      @(negedge reg_clk);
      reg_req = 1'b0;
    end

    // Let a second acknowledge or start show
    repeat (30) begin
      @(posedge reg_clk);
      if (reg_ack === 1'b1)
        stray_acks++;
    end
    if (request == REQUEST_DROPPED && start_acks + stray_acks > 1)
      fail($sformatf("%s: %0d reg_ack for the dropped start", what, start_acks + stray_acks));
    else if (request == REQUEST_DROPPED && read_acks != 1)
      fail($sformatf("%s: %0d reg_ack for the read after the release", what, read_acks));
    else if (request != REQUEST_DROPPED && (start_acks != 1 || stray_acks != 0))
      fail($sformatf("%s: %0d reg_ack with reg_req high and %0d with it low", what, start_acks, stray_acks));

    // Read STATUS in the stalled drain, then let it go
    if (stall) begin
      waited = 0;
      while (first_valid_cycle < 0 && waited < START_TIMEOUT) begin
        @(posedge clk);
        waited++;
      end
      if (first_valid_cycle < 0)
        fail($sformatf("%s: no result_valid within %0d cycles", what, waited));
      reg_transfer(1'b0, STATUS_ADDRESS, '0, status);
      if (status !== (32'h2 | DONE))
        fail($sformatf("%s: STATUS 0x%08h in the stalled drain, expected 0x%08h", what, status, 32'h2 | DONE));
      @(negedge clk);
      result_ready = 1'b1;
    end

    // Take the beats and look for a second tile
    waited = 0;
    while (start_beats < result_count && waited < START_TIMEOUT) begin
      @(posedge clk);
      waited++;
    end
    repeat (30)
      @(posedge reg_clk);
    reg_transfer(1'b0, STATUS_ADDRESS, '0, status);
    if (status !== (DONE | IDLE))
      fail($sformatf("%s: STATUS 0x%08h after the drain, expected 0x%08h", what, status, DONE | IDLE));

    // Drain a second tile and clear its errors before the next start
    waited = 0;
    while (status[1:0] != 2'd0 && waited < 100) begin
      reg_transfer(1'b0, STATUS_ADDRESS, '0, status);
      waited++;
    end
    if ((status & (LOAD_ERROR | START_ERROR)) !== '0)
      reg_transfer(1'b1, CONTROL_ADDRESS, ERROR_CLEAR, unused);
    if (start_beats != result_count)
      fail($sformatf("%s: %0d result beats for a tile of %0d", what, start_beats, result_count));
    @(negedge clk);
    start_watch = 1'b0;
    expect_results = 1'b0;
    result_ready = 1'b0;
    ended = acked_first;
    port_release();
  endtask

  // Sweep the reset over the cycles of the start's access until it falls after the acknowledge
  task automatic starts_across_port_reset(input logic stall);
    logic ended;
    logic unused;
    int cycles;
    string drain;
    drain = stall ? "stalled" : "free";
    cycles = 0;
    ended = 1'b0;
    for (int cycle = 0; cycle <= 12 && !ended; cycle++) begin
      start_across_port_reset(cycle, stall, REQUEST_HELD, ended);
      start_across_port_reset(cycle, stall, REQUEST_DROPPED, unused);
      cycles++;
    end
    start_across_port_reset(0, stall, REQUEST_ACKED, unused);
    $display("start across reg_rst_n with the drain %s: reset in %0d cycles, %0d starts", drain, cycles,
             2 * cycles + 1);
  endtask

  // Tests

  task automatic test_workload();
    logic [31:0] value;
    logic [31:0] last_cycles;
    logic [31:0] last_pairs;
    real ratio;
    power_up();
    read_id();
    read_case("dense");
    send_load();
    start_tile(voxel_count);
    fork
      collect_results();
      begin
        last_cycles = '0;
        last_pairs = '0;
        while (first_valid_cycle < 0) begin
          reg_read(STATUS_ADDRESS, value);
          check_tile_status(value, "workload");
          reg_read(CYCLES_ADDRESS, value);
          if (value < last_cycles)
            fail($sformatf("CYCLES went back from %0d to %0d", last_cycles, value));
          last_cycles = value;
          reg_read(PAIRS_ADDRESS, value);
          if (value < last_pairs || value > pair_count)
            fail($sformatf("PAIRS reads %0d after %0d", value, last_pairs));
          last_pairs = value;
          repeat (200)
            @(posedge reg_clk);
        end
      end
    join
    check_counters('0);
    ratio = real'(cycles_value) / (real'(pairs_value) * pair_cycles);
    $display("FIGURE pairs %0d", pairs_value);
    $display("FIGURE pair_cycles %0d", pair_cycles);
    $display("FIGURE cycles %0d", cycles_value);
    $display("FIGURE pair_rate_ratio %0.4f", ratio);

    // Bound the compute phase for the power window, from the start's acknowledge to the first result
    $display("FIGURE compute_start_ns %0.0f", start_time);
    $display("FIGURE compute_end_ns %0.0f", first_valid_time);
    $display("workload: %0d cycles for %0d pairs at %0d cycles a pair, ratio %0.4f against a goal of 1.05",
             cycles_value, pairs_value, pair_cycles, ratio);
  endtask

  task automatic test_loop();
    power_up();
    read_id();
    for (int n = 0; n < LOOP_COUNT; n++)
      run_tile(LOOP_CASES[n]);

    // Load new weights for the offset that the last tile ended on and the next begins with
    run_tile("centre");
    run_tile("centre_weights");
  endtask

  task automatic test_tiles();
    power_up();
    read_id();
    load_gap_pct = 5;
    ready_pct = 90;
    run_tile("tiles_a");
    run_tile("tiles_b");
    run_tile("tiles_c");
    run_tile("tiles_d");
    run_tile("tiles_e");
    run_tile("tiles_faces");
    run_tile("tiles_rows");
    check_probe_rate();
  endtask

  // Bound CYCLES of a tile whose rows each probe four banks. The probe then takes one cycle a row at each of
  // the 27 offsets, and the bound adds the clear, PAIRS x P and 64 cycles of pipeline.
  task automatic check_probe_rate();
    int rows;
    int limit;
    rows = (voxel_count + 3) / 4;
    limit = 27 * rows + rows + pairs_value * pair_cycles + 64;
    if (cycles_value > limit)
      fail($sformatf("%s: CYCLES %0d for %0d rows of four banks and %0d pairs, at most %0d", case_name,
                     cycles_value, rows, pairs_value, limit));
    else
      $display("%s: CYCLES %0d for %0d rows of four banks and %0d pairs, within %0d", case_name, cycles_value, rows,
               pairs_value, limit);
  endtask

  task automatic test_stalls();
    power_up();
    read_id();
    load_gap_pct = 50;
    ready_pct = 30;
    run_tile("medium");
    load_gap_pct = 85;
    ready_pct = 8;
    run_tile("small");
  endtask

  // Registers at rest: reset values, masks, read-only and unmapped addresses
  task automatic check_registers_at_rest();
    logic [31:0] status;
    logic [31:0] cycles;
    logic [31:0] pairs;
    reg_expect(ID_ADDRESS, id_value, 32'hFFFF_FFFF, "ID");
    reg_expect(CONTROL_ADDRESS, '0, 32'hFFFF_FFFF, "CONTROL reads as zero");
    reg_read(STATUS_ADDRESS, status);
    reg_read(CYCLES_ADDRESS, cycles);
    reg_read(PAIRS_ADDRESS, pairs);
    reg_write(ID_ADDRESS, 32'hFFFF_FFFF);
    reg_write(STATUS_ADDRESS, 32'hFFFF_FFFF);
    reg_write(CYCLES_ADDRESS, 32'hFFFF_FFFF);
    reg_write(PAIRS_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(ID_ADDRESS, id_value, 32'hFFFF_FFFF, "ID after a write");
    reg_expect(STATUS_ADDRESS, status, 32'hFFFF_FFFF, "STATUS after a write");
    reg_expect(CYCLES_ADDRESS, cycles, 32'hFFFF_FFFF, "CYCLES after a write");
    reg_expect(PAIRS_ADDRESS, pairs, 32'hFFFF_FFFF, "PAIRS after a write");
    reg_write(VOXEL_COUNT_ADDRESS, 32'hFFFF_FFFF);
    reg_expect(VOXEL_COUNT_ADDRESS, 32'h0000_07FF, 32'hFFFF_FFFF, "VOXEL_COUNT keeps bits 10:0");
    reg_write(VOXEL_COUNT_ADDRESS, 32'h1234_5678);
    reg_expect(VOXEL_COUNT_ADDRESS, 32'h0000_0678, 32'hFFFF_FFFF, "VOXEL_COUNT keeps bits 10:0");
    for (int n = 0; n < UNMAPPED_COUNT; n++) begin
      reg_write(UNMAPPED[n], 32'hFFFF_FFFF);
      reg_expect(UNMAPPED[n], '0, 32'hFFFF_FFFF, "unmapped address");
    end
    reg_expect(VOXEL_COUNT_ADDRESS, 32'h0000_0678, 32'hFFFF_FFFF, "VOXEL_COUNT after unmapped writes");
    reg_expect(STATUS_ADDRESS, status, 32'hFFFF_FFFF, "STATUS after unmapped writes");
  endtask

  task automatic test_registers();
    power_up();
    read_id();
    reg_expect(VOXEL_COUNT_ADDRESS, '0, 32'hFFFF_FFFF, "VOXEL_COUNT reset value");
    check_registers_at_rest();
    traffic_on = 1'b1;
    fork
      register_traffic();
    join_none
    load_gap_pct = 20;
    ready_pct = 50;
    run_tile("medium");
    run_tile("small");
    repeat (500)
      @(posedge clk);
    stop_traffic();
    check_registers_at_rest();
  endtask

  // Send every segment of the errors case and follow STATUS.load_error
  task automatic test_errors();
    int index;
    int count;
    logic refused;
    logic error_set;
    logic [31:0] value;
    power_up();
    read_id();
    read_case("errors");
    index = 0;
    error_set = 1'b0;
    for (int segment = 0; segment < segment_count; segment++) begin
      count = load_beat[index][63:48];
      refused = case_word[6 + segment][16];
      if (count != case_word[6 + segment][15:0])
        fail($sformatf("segment %0d: header count %0d, parameter file %0d", segment, count,
                       case_word[6 + segment][15:0]));
      send_beats(index, index + count);
      index += 1 + count;
      reg_read(STATUS_ADDRESS, value);
      if (value[8] !== (refused || error_set) || (value & IDLE) !== IDLE)
        fail($sformatf("segment %0d (header %h): STATUS 0x%08h, %s header", segment, load_beat[index - 1 - count],
                       value, refused ? "refused" : "good"));
      if (refused) begin
        error_set = 1'b1;
      end else if (error_set) begin
        reg_write(CONTROL_ADDRESS, ERROR_CLEAR);
        reg_expect(STATUS_ADDRESS, IDLE, 32'hFFFF_FFFF, "STATUS after error clear");
        error_set = 1'b0;
      end
    end
    $display("errors: %0d segments sent, %0d refused", segment_count, case_word[5]);
    if (error_set) begin
      reg_write(CONTROL_ADDRESS, ERROR_CLEAR);
      reg_expect(STATUS_ADDRESS, IDLE, 32'hFFFF_FFFF, "STATUS after error clear");
    end
    start_tile(voxel_count);
    collect_results();
    check_counters('0);
  endtask

  // Starts that must be refused, and a VOXEL_COUNT write that must not cut the drain
  task automatic test_starts();
    logic [31:0] value;
    logic [31:0] cycles;
    logic [31:0] pairs;
    logic [31:0] bad_count [3];
    int index;
    power_up();
    read_id();
    read_case("medium");
    send_load();

    // Leave load_error set by a refused header with no data
    load_beat[load_count] = 128'h4;
    send_beats(load_count, load_count);
    reg_expect(STATUS_ADDRESS, IDLE | LOAD_ERROR, 32'hFFFF_FFFF, "STATUS after a refused header");

    // Refuse a start during compute
    start_tile(voxel_count);
    ready_hold = 1'b1;
    fork
      collect_results();
    join_none
    reg_expect(STATUS_ADDRESS, 32'h1 | LOAD_ERROR, 32'hFFFF_FFFF, "STATUS during compute");
    reg_read(CYCLES_ADDRESS, cycles);
    reg_read(PAIRS_ADDRESS, pairs);
    reg_write(CONTROL_ADDRESS, START);
    reg_expect(STATUS_ADDRESS, 32'h1 | LOAD_ERROR | START_ERROR, 32'hFFFF_FFFF, "start during compute");
    reg_read(CYCLES_ADDRESS, value);
    if (value <= cycles)
      fail($sformatf("CYCLES %0d after %0d: a refused start stopped the count", value, cycles));
    reg_read(PAIRS_ADDRESS, value);
    if (value < pairs)
      fail($sformatf("PAIRS %0d after %0d: a refused start cleared the count", value, pairs));
    reg_write(VOXEL_COUNT_ADDRESS, 5);
    reg_expect(VOXEL_COUNT_ADDRESS, 5, 32'hFFFF_FFFF, "VOXEL_COUNT written during compute");

    // Refuse starts during the drain and write VOXEL_COUNT, which must not cut it
    wait_first_result();
    reg_expect(STATUS_ADDRESS, 32'h2 | DONE | LOAD_ERROR | START_ERROR, 32'hFFFF_FFFF,
               "STATUS in the drain with result_ready low");
    reg_write(CONTROL_ADDRESS, START);
    reg_expect(STATUS_ADDRESS, 32'h2 | DONE | LOAD_ERROR | START_ERROR, 32'hFFFF_FFFF, "start during the drain");
    reg_write(VOXEL_COUNT_ADDRESS, 1);
    reg_write(CONTROL_ADDRESS, START | ERROR_CLEAR);
    reg_expect(STATUS_ADDRESS, 32'h2 | DONE | START_ERROR, 32'hFFFF_FFFF, "start with error clear during the drain");
    reg_write(CONTROL_ADDRESS, ERROR_CLEAR);
    reg_expect(STATUS_ADDRESS, 32'h2 | DONE, 32'hFFFF_FFFF, "error clear during the drain");
    ready_hold = 1'b0;
    while (collecting)
      @(posedge clk);
    check_counters('0);
    reg_expect(VOXEL_COUNT_ADDRESS, 1, 32'hFFFF_FFFF, "VOXEL_COUNT written during the drain");
    cycles = cycles_value;
    pairs = pairs_value;

    // Refuse starts with VOXEL_COUNT 0 or over 1,024; these leave done, CYCLES and PAIRS alone
    bad_count[0] = 32'h0000_0000;
    bad_count[1] = 32'h0000_0401;
    bad_count[2] = 32'hFFFF_F800;
    for (int n = 0; n < 3; n++) begin
      reg_write(VOXEL_COUNT_ADDRESS, bad_count[n]);
      reg_write(CONTROL_ADDRESS, START);
      reg_expect(STATUS_ADDRESS, DONE | IDLE | START_ERROR, 32'hFFFF_FFFF,
                 $sformatf("start with VOXEL_COUNT written 0x%08h", bad_count[n]));
      reg_expect(CYCLES_ADDRESS, cycles, 32'hFFFF_FFFF, "CYCLES after a refused start");
      reg_expect(PAIRS_ADDRESS, pairs, 32'hFFFF_FFFF, "PAIRS after a refused start");
      reg_write(CONTROL_ADDRESS, ERROR_CLEAR);
      reg_expect(STATUS_ADDRESS, DONE | IDLE, 32'hFFFF_FFFF, "error clear after a refused start");
    end

    // Refuse a start while a feature segment is open
    index = find_segment(2);
    send_beats(index, index + 3);
    repeat (10)
      @(posedge clk);
    reg_expect(STATUS_ADDRESS, DONE, 32'hFFFF_FFFF, "STATUS with a segment open");
    reg_write(VOXEL_COUNT_ADDRESS, voxel_count);
    reg_write(CONTROL_ADDRESS, START);
    reg_expect(STATUS_ADDRESS, DONE | START_ERROR, 32'hFFFF_FFFF, "start with a segment open");
    send_beats(index + 4, index + int'(load_beat[index][63:48]));
    reg_expect(STATUS_ADDRESS, DONE | IDLE | START_ERROR, 32'hFFFF_FFFF, "STATUS after the segment");

    // Start with both CONTROL bits while start_error is set
    port_acquire();
    abort = 1'b0;
    expect_results = 1'b1;
    first_valid_cycle = -1;
    start_cycle = clk_cycles;
    reg_transfer(1'b1, CONTROL_ADDRESS, START | ERROR_CLEAR, value);
    in_tile = 1'b1;
    tile_epoch++;
    port_release();
    reg_read(STATUS_ADDRESS, value);
    check_tile_status(value, "start with error clear");
    if ((value & (LOAD_ERROR | START_ERROR)) !== '0)
      fail($sformatf("STATUS 0x%08h: error bits left by a start with error clear", value));
    reg_read(CYCLES_ADDRESS, value);
    if (value > clk_cycles - start_cycle)
      fail($sformatf("CYCLES %0d was not cleared by the start", value));
    collect_results();
    check_counters('0);

    header_races();
  endtask

  // Offer one beat at the next falling edge of clk and hold it until it is taken
  task automatic offer_beat(input logic [127:0] beat, output realtime taken);
    int waited;
    @(negedge clk);
    load_valid = 1'b1;
    load_data = beat;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (load_ready !== 1'b1 && waited < LOAD_TIMEOUT);
    taken = $realtime;
    if (load_ready !== 1'b1)
      fail($sformatf("load_ready low for %0d cycles in a header race", waited));
  endtask

  // Offer a feature segment of one voxel in every clk cycle around a start of that voxel's tile.
  // A start is refused while the segment is open. A segment that the start overtakes loads after the drain,
  // so the tile sees the new features only if the data beat was taken before the compute phase.
  task automatic header_races();
    logic [127:0] restore [2];
    logic [127:0] race [2];
    logic [127:0] old_beats [3];
    logic [127:0] new_beats [3];
    int index;
    int refused_count;
    int before_count;
    int after_count;

    $display("headers around a start");
    read_case("header_start_features");
    race[0] = load_beat[0];
    race[1] = load_beat[1];
    for (int beat = 0; beat < 3; beat++)
      new_beats[beat] = result_beat[beat];
    run_tile("header_start");
    index = find_segment(2);
    restore[0] = load_beat[index];
    restore[1] = load_beat[index + 1];
    for (int beat = 0; beat < 3; beat++)
      old_beats[beat] = result_beat[beat];

    refused_count = 0;
    before_count = 0;
    after_count = 0;
    for (int lead = -12; lead <= 72; lead++)
      header_race(lead, restore, race, old_beats, new_beats, refused_count, before_count, after_count);
    $display("header races: %0d starts refused, %0d segments loaded before the tile, %0d after it", refused_count,
             before_count, after_count);
    if (refused_count == 0 || before_count == 0 || after_count == 0)
      fail("the header races did not cross the start");
  endtask

  // Offer the header lead clk cycles after reg_port takes the start request, or -lead cycles before it
  task automatic header_race(input int lead, input logic [127:0] restore [2], input logic [127:0] race [2],
                             input logic [127:0] old_beats [3], input logic [127:0] new_beats [3],
                             inout int refused_count, inout int before_count, inout int after_count);
    logic [31:0] status;
    logic [31:0] unused;
    logic [127:0] beats [3];
    logic [2:0] last;
    realtime beat_time [3];
    realtime header_time;
    realtime data_time;
    logic decided;
    logic refused;
    int count;
    int waited;

    // Put the old features back
    offer_beat(restore[0], header_time);
    offer_beat(restore[1], data_time);
    @(negedge clk);
    load_valid = 1'b0;
    repeat (4)
      @(posedge clk);

    abort = 1'b0;
    expect_results = 1'b1;
    first_valid_cycle = -1;
    start_cycle = clk_cycles;
    decided = 1'b0;
    refused = 1'b0;
    count = 0;
    port_acquire();
    fork
      // Start the tile and read whether the start was refused
      begin
        if (lead < 0)
          repeat (-lead)
            @(posedge clk);
        reg_transfer(1'b1, CONTROL_ADDRESS, START, unused);
        reg_transfer(1'b0, STATUS_ADDRESS, '0, status);
        refused = status[9];
        decided = 1'b1;
      end

      // Offer the new features
      begin
        if (lead >= 0) begin
          wait (reg_req === 1'b1);
          @(posedge reg_clk);
          repeat (lead)
            @(posedge clk);
        end
        offer_beat(race[0], header_time);
        offer_beat(race[1], data_time);
        @(negedge clk);
        load_valid = 1'b0;
        load_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      end

      // Take the result beats of an accepted start
      begin
        @(negedge clk);
        result_ready = 1'b1;
        waited = 0;
        while (count < 3 && !(decided && refused) && waited < RESULT_TIMEOUT) begin
          @(posedge clk);
          waited++;
          if (result_valid === 1'b1) begin
            beats[count] = result_data;
            last[count] = result_last;
            beat_time[count] = $realtime;
            count++;
          end
        end
        @(negedge clk);
        result_ready = 1'b0;
      end
    join
    expect_results = 1'b0;
    port_release();

    // Judge the outcome from STATUS, the result beats and the time of the data beat
    if (refused) begin
      refused_count++;
      if (count != 0)
        fail($sformatf("header race %0d: refused start gave %0d result beats", lead, count));
      reg_expect(STATUS_ADDRESS, DONE | IDLE | START_ERROR, 32'hFFFF_FFFF, "STATUS after a refused start");
      reg_write(CONTROL_ADDRESS, ERROR_CLEAR);
    end else if (count != 3) begin
      fail($sformatf("header race %0d: %0d result beats", lead, count));
    end else begin
      if (data_time < beat_time[0]) begin
        before_count++;
        for (int beat = 0; beat < 3; beat++)
          if (beats[beat] !== new_beats[beat])
            fail($sformatf("header race %0d: data beat taken before the tile, beat %0d is %h, expected %h", lead,
                           beat, beats[beat], new_beats[beat]));
      end else if (data_time > beat_time[2]) begin
        after_count++;
        for (int beat = 0; beat < 3; beat++)
          if (beats[beat] !== old_beats[beat])
            fail($sformatf("header race %0d: data beat taken after the tile, beat %0d is %h, expected %h", lead,
                           beat, beats[beat], old_beats[beat]));
      end else begin
        fail($sformatf("header race %0d: data beat taken during the drain", lead));
      end
      if (last !== 3'b100)
        fail($sformatf("header race %0d: result_last %b on beats 2 to 0", lead, last));
      check_counters('0);
    end
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    int index;
    power_up();
    read_id();
    read_case("medium");
    send_load();

    // Reset during compute, then run the tile again from the kept memories
    $display("rst_n during compute");
    start_tile(voxel_count);
    reg_read(STATUS_ADDRESS, value);
    check_tile_status(value, "before rst_n");
    repeat ($urandom_range(200, 2000))
      @(posedge clk);
    reset_pulse(1'b1, 1'b0);
    check_reset_values("after rst_n during compute");
    run_tile_again();

    // Reset during the drain with result_ready low
    $display("rst_n during the drain");
    start_tile(voxel_count);
    ready_hold = 1'b1;
    fork
      collect_results();
    join_none
    wait_first_result();
    repeat ($urandom_range(2, 40))
      @(posedge clk);
    reset_pulse(1'b1, 1'b0);
    while (collecting)
      @(posedge clk);
    ready_hold = 1'b0;
    repeat (200)
      @(posedge clk);
    check_reset_values("after rst_n during the drain");

    // Reset in a paused map segment, with a header and a request in the first cycle after
    $display("rst_n in a paused load segment");
    read_case("small");
    index = find_segment(1);
    send_beats(0, index + 100);
    repeat (20)
      @(posedge clk);
    reg_expect(STATUS_ADDRESS, '0, 32'hFFFF_FFFF, "STATUS with a segment open");
    core_reset_with_header();
    fork
      begin
        port_acquire();
        reg_transfer(1'b0, ID_ADDRESS, '0, value, 1'b1);
        port_release();
        check_id(value);
      end
      send_beats(0, load_count - 1);
    join
    start_tile(voxel_count);
    collect_results();
    check_counters('0);

    // Reset in each reg_clk cycle of a register access
    $display("rst_n in each cycle of a register access");
    for (int cycle = 0; cycle < 14; cycle++) begin
      reset_in_transfer(1'b1, 1'b0, cycle, cycle % 2 == 0, 1'b1);
      reset_in_transfer(1'b1, 1'b0, cycle, cycle % 2 == 1, 1'b0);
    end

    // Reset a tile that pairs only at the centre, then run it with new centre weights
    $display("rst_n in a tile of one offset, then new weights for that offset");
    read_case("centre");
    send_load();
    start_tile(voxel_count);
    repeat ($urandom_range(100, 600))
      @(posedge clk);
    reset_pulse(1'b1, 1'b0);
    check_reset_values("after rst_n in the centre tile");
    run_tile("centre_weights");
  endtask

  // Start the current case again without loading it
  task automatic run_tile_again();
    start_tile(voxel_count);
    collect_results();
    check_counters('0);
  endtask

  task automatic test_reg_reset();
    power_up();
    read_id();
    read_case("medium");
    send_load();
    start_tile(voxel_count);
    ready_pct = 70;
    fork
      collect_results();
    join_none

    // The tile goes on while the register port is reset
    $display("reg_rst_n in each cycle of a register access");
    for (int cycle = 0; cycle < 14; cycle++) begin
      reset_in_transfer(1'b0, 1'b1, cycle, cycle % 2 == 0, 1'b1);
      reset_in_transfer(1'b0, 1'b1, cycle, cycle % 2 == 1, 1'b0);
    end
    while (collecting)
      @(posedge clk);
    check_counters('0);
    run_tile("small");

    // Start a tile of one voxel across reg_rst_n alone, which must neither repeat nor refuse the start
    $display("CONTROL.start across reg_rst_n in each cycle of the access");
    run_tile("header_start");
    starts_across_port_reset(1'b0);
    starts_across_port_reset(1'b1);
    reg_expect(VOXEL_COUNT_ADDRESS, voxel_count, 32'hFFFF_FFFF, "VOXEL_COUNT after starts across reg_rst_n");
  endtask

  task automatic test_both_resets();
    logic [31:0] value;
    realtime fall;
    $display("both resets from a random start, with no earlier reset");
    read_case("small");

    // Random traffic before the reset
    repeat ($urandom_range(20, 400)) begin
      @(negedge clk);
      load_valid = $urandom();
      load_data = {$urandom(), $urandom(), $urandom(), $urandom()};
      result_ready = $urandom();
    end

    // Both resets at minimum length, with a header and a request in the first cycle after
    #($urandom_range(1, 999) * period_ns / 1000.0);
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fall = $realtime;
    fork
      begin
        repeat (FALL_CYCLES + 1)
          @(posedge reg_clk);
        judge_port = 1'b1;
      end
    join_none
    repeat (FALL_CYCLES + 1)
      @(posedge clk);
    judge_core = 1'b1;
    @(negedge clk);
    load_valid = 1'b1;
    load_data = load_beat[0];
    result_ready = 1'b0;
    #(fall + RESET_NS - $realtime);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    fork
      begin
        port_acquire();
        reg_transfer(1'b0, ID_ADDRESS, '0, value, 1'b1);
        port_release();
        check_id(value);
        $display("ID 0x%08h: LANES %0d, %0d cycles a pair", value, lanes, pair_cycles);
      end
      send_beats(0, load_count - 1);
    join
    check_reset_values("after both resets");
    start_tile(voxel_count);
    collect_results();
    check_counters('0);

    // Both resets during compute, then the tile again
    $display("both resets during compute");
    start_tile(voxel_count);
    repeat ($urandom_range(5, 150))
      @(posedge clk);
    reset_pulse(1'b1, 1'b1);
    check_reset_values("after both resets during compute");
    run_tile_again();
  endtask

  // Run the test named by +test
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rst_n = (test == "both_resets");
    reg_rst_n = (test == "both_resets");
    void'($urandom(seed));
    $display("run %s, seed %0d, clk period %0.3f ns", test, seed, period_ns);
    case (test)
      "workload": test_workload();
      "loop": test_loop();
      "tiles": test_tiles();
      "stalls": test_stalls();
      "registers": test_registers();
      "errors": test_errors();
      "starts": test_starts();
      "core_reset": test_core_reset();
      "reg_reset": test_reg_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("no test named %s", test));
    endcase
    finish_run();
  end

endmodule
