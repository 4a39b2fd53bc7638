The 1.55 GHz grade
==================

The 1.55 GHz grade is the same block signed off with clk at 0.645 ns. Every
run below starts from the frozen RTL, synthesized at the grade's own clock,
with the outline, macros, pins, grid and spare plan of the 1.47 GHz grade.
Sign-off figures come from ``signoff run signoff/bislig_sce_1550.toml
--only ...`` on the run's final views, and the path classes from ``make
slack-classes`` on sign-off's table of func at SS.

Where the timing stood
----------------------

Run N, release 1.2's layout, met 0.680 ns with +21.8 ps at SS. A clock
35 ps shorter moves every setup slack on clk by -35 ps, so on run N's own
sign-off table the classes stood at:

::

   class    ends  worst (ps)    < 0    < 5  worst end
   F1       2784       -13.2    131    253  g_lane[0].u_lane.quad_sum[64]$_DFF_P_/QN -> g_lane[0].u_lane.lane_sum[18]$_DFF_P_/D
   F2          2       -10.4      1      1  load_valid -> u_loader.u_beat_gate.u_cell/ENA
   F3        955         0.4      0      2  u_accumulator.bank_select[8]$_SDFF_PP0_/QN -> u_acc_0_0.wdata_q[70]$_DFF_P_/D

F1 is the lanes' pipeline (weight_now or feature_local to product, product
to quad_sum, quad_sum to lane_sum), F2 the stream ports into the enables of
the loader's beat gate and the drain's data gate, and F3 the bank and bypass
selects into the write data of the partial-sum banks and the bypass sums.
Retimed with every derate at 1.0, run N's worst F1 path at 0.645 ns had
+16.8 ps, so the derate on the 563 ps data path (26.8 ps) and on the 190 ps
of unshared clock (17.5 ps) makes the miss, with 17.8 ps of launch-to-capture
difference between the select and product gates' subtrees on top. The beat
gate of F2 has 256 sinks over 135 x 211 um, so its RVT cell sits three levels
above them and takes its clock about 150 ps before the register mean, and its
enable setup at SS is 70 ps.

Runs
----

========  ==============================================  =================  ===============  ==============
Run       Change                                          Stage reached      Setup SS (ps)    Hold FF (ps)
========  ==============================================  =================  ===============  ==============
O         the 1.47 GHz flow at 0.645 ns                   sign-off slack     -4.0 (SO)        +2.5 (SO)
P         clock gate copies and skew on purpose           clock tree         n/a              n/a
Q         LVT clock gates, setup repaired to +5 ps        final, ECO         +20.2            +2.8
S         Q with a global-route adjustment of 0.22        sign-off PASS      +20.5 (SO)       +2.8 (SO)
T         S with the base's pins and whole constraints    sign-off PASS      +18.2 (SO)       +2.7 (SO)
========  ==============================================  =================  ===============  ==============

Run O is the 1.47 GHz flow unchanged but for the grade's constraints. Repair
behind the tree and the global routes, aiming at the shorter clock, closed
F1 and F3 on its own (F1 +3.0 ps, F3 +12.8 ps at sign-off), and one end was
left:

::

   FAIL  slack        35 of 36 items passed, 396 s
           fail setup/func/SS: -0.00405 ns (at least 0), load_valid to u_loader.u_beat_gate.u_cell/ENA; 1 of 40229 endpoints miss, by 0.00405 ns in all

The ECO could not mend it either, because the path from the port to the
gate's enable is 63 ps of logic with 7 ps of wire, and what is missing is the
gate's clock.

Run P gave the tree builder leave to copy the clock gates and to spend up to
20 ps of skew on the data paths, in two builds side by side. The builder
declined the skew (``CTS-0925 No skew on purpose: hold at a clock gate or a
port is not checked or cannot be mended``), and both builds stopped behind
the tree in the scan order script: repair aiming at 5 ps of margin had put a
CKINVDCx16 inverter on a chain hop, and the script followed buffers and
inverters only by the names BUF, HB and INV (``FLW-0761 scan_order: net
_012820_ reaches 0 scan pins, not one``). The script now follows CKBUF and
CKINV cells too. Copies of the gates were not tried again, since run Q
closed F2 without them.

Run Q swaps the RTL's RVT clock gates (ICGx1_ASAP7_75t_R) for the LVT cell
of the same size before the tree is built, the flavour of the tree's own
buffers, and repairs setup to 5 ps beyond the uncertainty behind the tree,
behind the global routes and in the ECO. The ECO's own timing, on the same
extraction as sign-off, ended with +20.2 ps of setup and +2.8 ps of hold. The
flow check failed on the global route, which kept one M2 gcell edge at
(274, 111) um one track over its derated capacity, among the accumulator's
bypass logic, where repair had upsized the bank selects to SDFHx4. Detailed
routing there was clean.

Run S keeps Q and lowers the grade's global-route adjustment on M2, M3, M5
and M7 from 0.25 to 0.22, one track more in the tightest gcell. Its last
global route ends without overflow, and every flow check passed. Its
``make GRADE=1550 signoff`` on a fresh clone, with ``--record``, and its
release run both ended ``SIGNOFF PASS bislig_sce_1550``, with +20.5 ps of
setup at SS and +2.8 ps of hold at FF, an insertion delay of 324.3 ps at SS
with 35.2 ps of skew, 24.2% SLVT and 4,368 hold cells.

Run S passed every sign-off check, with the record and the release, but the
hand-off abstracts of the two grades did not match. ``make compare-grades``
found 375 of the 383 signal pins elsewhere, 221 of them on another layer
(M4 for M6 or the other way), because the pin placer places the pins within
their edge regions by the grade's own global placement. Run S also showed
that the grade's synthesis had read only the clock of its mode file:
``constraints/1550/func.sdc`` sources the shared constraints from the folder
above its own, which synthesis was not allowed to read (``SDC-002 couldn't
read "constraints/1550/../common.sdc"``), so it ran without the port
budgets, uncertainty and derates. Run S is therefore not released.

Run T fixes both. ``make pin-plan`` writes ``flow/pin_plan.txt``, each signal
pin's layer and rectangle from run R's final DEF, and the grade's pin script
creates every pin from it, fixed, before the pin placer runs. Synthesis now
may read the folder above the mode file, and with the whole constraints it
wrote 61,696 cells (9,860 um2) in place of 60,785 (9,754 um2). The pins of
run T's final DEF equal the plan, and ``make compare-grades`` passes (see
``23_release_1_3.rst``). The 1.47 GHz grade's synthesis and layout, rebuilt
with both changes, gave run R's netlist and final DEF byte for byte.

Run T's figures come from its ``make GRADE=1550 signoff`` on a fresh clone
(see ``23_release_1_3.rst``). The project's checks on it:

::

   PASS scan shift: chains=17 failed=0 mismatches=0 cycles=1260 longest=1132
   PASS clock tree: insertion delay 343.9 ps at SS, skew 27.5 ps at SS over every sink of clk, limits 380 ps and 60 ps
   PASS slvt share: 15453 of 73362 standard cells are SLVT, 21.06% against 28%
   spare reach: flip-flops to the nearest spare flip-flop: worst 22.50 um (g_lane\[6\].u_lane.weight_now\[45\]$_DFF_P_ at 88.1 128.4), 99th percentile 20.82 um, mean 11.03 um, 0 over 40 um
   spare reach: logic cells to the nearest spare gate: worst 21.69 um (rebuffer2538 at 66.6 128.4), 99th percentile 19.74 um, mean 9.43 um, 0 over 30 um
   PASS spare reach: every flip-flop within 40 um of a spare flip-flop and every logic cell within 30 um of a spare gate
   check_floorplan: all checks passed

The classes on run T's sign-off table:

::

   class    ends  worst (ps)    < 0    < 5  worst end
   F1       2784        18.2      0      0  g_lane[7].u_lane.weight_now[16]$_DFF_P_/QN -> g_lane[7].u_lane.product[46]$_DFF_P_/D
   F2          2        46.7      0      0  load_valid -> u_loader.u_beat_gate.u_cell/ENA
   F3        207        62.3      0      0  u_accumulator.bank_select[56]$_SDFF_PP0_/QN -> u_acc_0_2.wdata_q[98]$_DFF_P_/D

F1 was closed by synthesis and repair at the grade's clock, not at the
clock gates: the stock flow at 0.645 ns (run O) already left it at +3.0 ps,
repair to 5 ps beyond the uncertainty took it to +18.2 ps, and the tree
builder kept its balanced tree at -max_skew 35 ps. Run T's insertion delay
at SS, 343.9 ps with 27.5 ps of skew, is about run N's (345.7 ps and
30.1 ps), so the derate on the unshared clock paths that the F1 paths see is
about as large as before. Run S's tree, on the other netlist, was 324.3 ps.
F2 gained 57 ps over run N at 0.645 ns from the LVT gate's shorter enable
setup. The clock gates' places, copies and subtrees were left as the tree
builder made them, and the SLVT share rose to 21.1% of the cells.

Correlation
-----------

``make GRADE=1550 layout-correlation`` on run T against the sign-off tables
of its ``make signoff`` run (flow minus sign-off over the 100 worst ends of
each mode):

::

   setup func SS: mean -0.33 ps, from -5.90 to +0.08 ps; worst sign-off 18.22 ps, flow 17.93 ps
   setup func FF: mean -0.86 ps, from -17.85 to -0.46 ps
   hold func FF: mean -0.03 ps, from -0.52 to +0.11 ps; worst sign-off 2.70 ps, flow 2.75 ps
   hold func FF (layout's constraints): mean -0.07 ps, from -1.05 to +0.11 ps
   hold func SS: mean -0.05 ps, from -2.32 to +0.04 ps; worst sign-off 14.78 ps, flow 14.61 ps
   hold func SS (layout's constraints): mean -0.03 ps, from -1.73 to +0.04 ps
   setup scan_shift SS: mean -2.10 ps, from -14.76 to +0.01 ps; worst sign-off 242.93 ps, flow 240.50 ps
   setup scan_shift FF: mean -0.86 ps, from -6.69 to +0.02 ps

The worst hold ends of scan_shift are those of func, with the same figures.
No hold end reads more than 0.11 ps better in the flow than at sign-off,
against the ECO's margin of 2.5 ps, so the check passes in both modes. On
run S it passed too, with at most 0.75 ps.

Not done
--------

Clock gate copies, useful skew and gate placement were not judged, since
the stage stopped in run P before the tree could be timed. The SLVT share
rose from 17.0% (run N) to 21.1% (run T) of the cells, within the limit of
28%. Only SS and FF were correlated, and TT was not.
