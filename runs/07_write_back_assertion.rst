Write-back assertion from a power-up state
==========================================

The accumulator's assertion ``write_back_delay`` checks that the write-back
request of every pair leaves exactly P + 8 cycles after the pair leaves the
pair queue. It failed when the testbench was built with Verilator and run with
every flip-flop starting at one (``+verilator+rand+reset+1``), although the
design was correct. Only the two ``both_resets`` runs failed, in the eleventh
core cycle and before any reset:

::

   both resets from a random start, with no earlier reset
   [7000] %Error: accumulator.sv:260: Assertion failed in bislig_sce_tb.dut.u_accumulator: 'assert' failed.

The simulator's four-state run, with the design in two states from ones,
reported the same assertion at 7.14 ns. The other nine runs passed from ones,
and all eleven passed from zeros and from a random start.

Cause
-----

These runs hold ``rst_n`` high from time zero and drive random traffic for 20
to 400 cycles before the first reset. The synchronised reset therefore stays
low, and ``disable iff (reset)`` never acts. From ones, ``issue_open``, the
pair slot and ``pair_valid`` give a pair in the first cycle, while ``start``
begins a clear of all 256 rows (``voxel_count`` reads 2,047). The clear holds
the bank port (``acc_ce`` = 4'b1111, ``acc_addr`` = the clear row) for 256
cycles, so in cycle P + 8 the pair's write request lost the port, and the
assertion saw ``acc_ce`` = 4'b1111 and ``acc_addr`` = 0x09. After a reset,
issue opens only when the clear has ended, so this cannot happen in operation.
The same look-back would also reach across a reset shorter than P + 8 cycles.
The specification's minimum reset length is 16 ns (23 core cycles), so no run
showed that case.

Fix
---

The assertion now waits until P + 8 cycles after a reset has ended, so that
``$past`` reads only cycles after that reset. A count of those cycles starts
at the first reset and restarts at every later one. The count and the
assertion stand in an ``ifndef SYNTHESIS`` region, which synthesis leaves
out. Both variables are set to zero in their declarations, which a random or
all-ones start state does not change. Every pair that leaves the queue after
a reset is still checked, because its check comes at least P + 8 cycles after
the reset ended.

``make synth`` was run before and after the change from exports of the same
commit. The two netlists are identical byte for byte (MD5
``6be3d62b085cb2c796bda60eaa6c734d``), at 60,790 cells with 18,184 registers
and 9,792.0 um2.

Late write-back
---------------

To show that the assertion still catches a late write-back, a copy of the
RTL delays the write request and its voxel by one register stage:

.. code-block:: diff

   --- a/rtl/accumulator.sv
   +++ b/rtl/accumulator.sv
   @@ -118,8 +118,16 @@
      // Request the row read in cycle READ - 1 and the write in cycle P + 8
      assign read_request = valid_delay[READ-2];
      assign read_voxel = output_delay[READ-2];
   -  assign write_request = valid_delay[P+7];
   -  assign write_voxel = output_delay[P+7];
   +  logic       late_request;
   +  logic [9:0] late_voxel;
   +
   +  always_ff @(posedge clk) begin
   +    late_request <= valid_delay[P+7];
   +    late_voxel <= output_delay[P+7];
   +  end
   +
   +  assign write_request = late_request;
   +  assign write_voxel = late_voxel;
    
      always_comb begin
        if (clear_active) begin

Every run of that copy stopped on the assertion, from zeros and from ones. In
``+test=loop +seed=1`` the first pair left the queue at 784.38 ns, and the
assertion fired ten cycles later:

::

   loop_pair: 951 load beats sent
   [791000] %Error: accumulator.sv:285: Assertion failed in bislig_sce_tb.dut.u_accumulator: 'assert' failed.

In the ``both_resets`` runs it fired at the first tile after the reset
(1,026 ns for seed 9), so the check arms again after a reset.

Results
-------

=============================================  ======================  ======================
Run                                            Before                  After
=============================================  ======================  ======================
``both_resets``, seeds 9 and 10, from ones     assertion at 7 ns       BENCH PASS
other nine runs, from ones                     BENCH PASS              BENCH PASS
all eleven runs, from zeros and random         BENCH PASS              BENCH PASS
late write-back copy, 11 runs, zeros and ones  not run                 22 of 22 fail
sign-off ``lock,design,bench``                 not run                 PASS
known state on RTL                             not run                 PASS
synthesized netlist                            60,790 cells            identical
=============================================  ======================  ======================

The runs from ones use this build, from the repository root:

::

   kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
   verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
     --timescale 1ns/1ps --Mdir /tmp/bench_ones --top-module bislig_sce_tb -o bench -f rtl/files.f \
     sim/fakeram_256x128.sv sim/fakeram_256x64.sv sim/fakeram7_64x256.sv \
     $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v tb/bislig_sce_tb.sv
   /tmp/bench_ones/bench +verilator+rand+reset+1 +test=both_resets +seed=9 +period_ns=0.68

For the late write-back, export the repository (``git archive HEAD | tar -x
-C /tmp/late``), apply the patch above there with ``patch -p1``, and build
and run from that folder in the same way.

Not checked
-----------

The coverage and mutant checks of sign-off were not run. The gate-level runs,
the layout and the equivalence check were not repeated, because the netlist
did not change. All runs were at LANES = 8, where P = 2. At LANES = 4 the
check waits 12 cycles after a reset, and no run covered that size.
