Bislig-SCE integration notes
============================

``bislig_sce`` is a hard block in ASAP7, and the SoC carries six copies of
it. Each copy has one core clock, one register-port clock, two resets, two
128-bit streams, a register port and 17 scan chains. Its ports and registers
are specified in the Bislig-SCE interface, and its timing and layout in the
Bislig-SCE specification.

Views
-----

``make handoff`` builds the views from the routed database into
``build/handoff/``:

==================  ==============================================  ==============================================
View                File                                            Contents
==================  ==============================================  ==============================================
GDS                 ``build/handoff/bislig_sce.gds``                layout, merged with the cells and the macros
LEF                 ``build/handoff/bislig_sce.lef``                abstract with pins, obstructions and supply
Liberty             ``build/handoff/bislig_sce_ss.lib``,            timing view at each corner
                    ``bislig_sce_tt.lib``, ``bislig_sce_ff.lib``
Netlist             ``build/handoff/bislig_sce.v``                  routed netlist, scan inserted
SPEF                ``build/handoff/bislig_sce.spef``               parasitics of the routed design
SDC, func           ``build/handoff/bislig_sce_func.sdc``           constraints with ``scan_en`` at 0
SDC, scan_shift     ``build/handoff/bislig_sce_scan_shift.sdc``     constraints with ``scan_en`` at 1
==================  ==============================================  ==============================================

Each Liberty view is written in a session with its corner alone, so that the
fast view keeps the fast clock to output. The views are written from an SDC
without ``set_driving_cell``, so no arc contains the driver of the clock port,
and your own drivers are timed at the SoC.

Placement and pins
------------------

Place every copy in R0, with its SW die corner 25 um west and 25 um south of
a VDD bump of the SoC's bump grid. The block's supply depends on that
alignment (see `Supply and IR drop`_). Signals use M1 to M7 only, and M8 and
M9 carry power.

======================================  ========================
Ports                                   Edge
======================================  ========================
``clk``                                 south, at the SW corner
``rst_n``, ``reg_clk``, ``reg_rst_n``   west
``load_*``, ``reg_*``                   west
``scan_en``, ``scan_in``, ``scan_out``  west
``result_*``                            east, toward the fabric
======================================  ========================

The clock pin sits at the SW corner so that it can be fed straight from the
SoC's clock spine.

Clocks and port timing
----------------------

=========  ==========  ==========  =====================================
Clock      func        scan_shift  Relation
=========  ==========  ==========  =====================================
clk        0.680 ns    5.000 ns    asynchronous to reg_clk
reg_clk    4.000 ns    5.000 ns    asynchronous to clk
=========  ==========  ==========  =====================================

The insertion delay of clk inside the block, from the clock pin to the
registers, is at most 380 ps at every corner, with at most 60 ps of skew. You
must balance the SoC's registers that talk to the block against this
insertion delay, because the block's port budgets count from the mean clock
arrival at its own port registers, not from the clock pin. Those registers
lie within 30 ps of the mean. The Liberty views time every port from the
clock pin, so the measured insertion delay of each corner is in their arcs.

==========================================  ============  =============  =====================================
Ports                                       Input delay   Output delay   Clock
==========================================  ============  =============  =====================================
``load_*``, ``result_*``                    300 ps        300 ps         clk
``reg_*``                                   1.6 ns        1.6 ns         reg_clk
``scan_en``, ``scan_in``, ``scan_out``      20%           20%            clk, and reg_clk for chain 16
==========================================  ============  =============  =====================================

An input delay of 300 ps means that the SoC may take 300 ps from the clock
edge at the block's port registers to the input pin, and the block uses the
rest of the period. An output delay of 300 ps leaves the SoC 300 ps from the
output pin to its own register, counted to the next edge as it reaches the
block's port registers. Hold is checked against a minimum delay of 0 on every
port. The scan budgets are 20% of the period of the chain's clock, 1.0 ns when
shifting. The block was timed with every input driven by a BUFx4_ASAP7_75t_R
and every output loaded with 5 fF.

The streams are on clk and the register port on reg_clk, and no port is timed
against the other clock. Inside the block, the register port crosses to the
core with a toggle handshake and held address and data, bounded by
``set_max_delay -ignore_clock_latency`` of 0.680 ns with
``set_false_path -hold``. The SoC may derive the two clocks from any sources,
since the block treats them as asynchronous.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously. The
block synchronises each of them into both of its clock domains. Both clocks
must run during a reset, and at power-up you assert both. Hold each reset low
for at least 16 ns. The section Resets of the Bislig-SCE interface gives the
effect of each reset alone, and the Bislig-SCE specification derives the
length.

Scan
----

The block has 17 scan chains, ``scan_in[16:0]`` to ``scan_out[16:0]``.
Chains 0 to 15 are on clk and balanced in length, and chain 16 is on reg_clk.
``scan_en`` at 1 shifts every chain, at 200 MHz on both clocks, and it must be
0 in functional mode. While ``scan_en`` is high every SRAM is disabled and
keeps its contents, and every clock gate is open. There is no separate
capture mode, so a capture with ``scan_en`` at 0 is timed as func.

The scan flip-flops have only an inverting output, so each chain inverts. A
bit comes out at ``scan_out`` inverted once for every flip-flop of its chain,
and the pattern tool must be given the chain lengths and order from the
routed netlist. No chain mixes clocks, so the block has no lockup latch.

Supply and IR drop
------------------

The block is fed only from the SoC's bumps over its outline, at
(25 + 50i, 25 + 50j) um from its SW die corner. A bump is VDD where i + j is
even and VSS where it is odd, and only bumps whose centre lies inside the die
count. The outline is fixed at RTL freeze, and at 323 x 215 um it gives
12 bumps a rail. Each copy is fed from its own bumps. The block's M8 and M9
mesh lies under those bumps and has no other supply connection. You
must connect every bump over the outline to the M9 straps beneath it, and
route no signal or other supply across the block on M8 or M9.

The block's static drop is its share of the SoC's IR budget, because the
drops of the levels add. Its share is 3% per rail at 1.25 times the peak
workload's power, which is 2.4% at the workload's own power (16.8 mV at
0.70 V), counted from the bump to the cells. The drop in the package and the
bumps comes on top of it and belongs to the SoC's share. The block's power at
its peak workload is estimated at about 140 mW, with 58.5 mW of it in the
SRAMs.
