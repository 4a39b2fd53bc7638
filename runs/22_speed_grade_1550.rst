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
global route ends without overflow, and every flow check passed. Sign-off on
its final views passed equiv, structure, electrical, slack and corners, and
the project's checks passed:

::

   PASS clock tree: insertion delay 324.3 ps at SS, skew 35.2 ps at SS over every sink of clk, limits 380 ps and 60 ps
   PASS slvt share: 17848 of 73634 standard cells are SLVT, 24.24% against 28%
   PASS spare reach: every flip-flop within 40 um of a spare flip-flop and every logic cell within 30 um of a spare gate

The classes on run S's sign-off table:

::

   class    ends  worst (ps)    < 0    < 5  worst end
   F1       2784        20.5      0      0  g_lane[6].u_lane.weight_now[106]$_DFF_P_/QN -> g_lane[6].u_lane.product[223]$_DFF_P_/D
   F2          2        26.6      0      0  load_valid -> u_loader.u_beat_gate.u_cell/ENA
   F3        728        42.5      0      0  u_accumulator.g_bypass.bypass_select[2]$_SDFF_PP0_/QN -> u_acc_2_0.wdata_q[71]$_DFF_P_/D

F1 was closed by repair at the grade's clock, not at the clock gates: the
tree builder kept its balanced tree at -max_skew 35 ps, and the LVT gates
shortened every gated branch, which took the insertion delay at SS from
345.7 ps (run N) to 324.3 ps and with it the derated part of the unshared
clock paths. F2 gained 30.6 ps from the LVT gate's shorter enable setup and
later clock. The clock-gate structure itself (gate places, copies and
subtrees) was left as the tree builder made it.

Correlation
-----------

``make GRADE=1550 layout-correlation`` on run S against the sign-off tables
of the run above (flow minus sign-off over the 100 worst ends of each mode):

::

   setup func SS: mean -0.71 ps, from -6.07 to +0.05 ps; worst sign-off 20.50 ps, flow 20.45 ps
   hold func FF: mean +0.07 ps, from -0.06 to +0.75 ps; worst sign-off 2.78 ps, flow 2.81 ps
   hold func FF (layout's constraints): mean +0.01 ps, from -0.06 to +0.22 ps
   hold func SS: mean -0.02 ps, from -1.19 to +0.16 ps; worst sign-off 13.08 ps, flow 12.99 ps
   setup scan_shift SS: mean -1.06 ps, from -9.87 to +0.02 ps; worst sign-off 270.62 ps, flow 269.53 ps
   setup scan_shift FF: mean -0.12 ps, from -4.55 to +0.69 ps
   hold scan_shift FF: mean +0.07 ps, from -0.06 to +0.75 ps
   hold scan_shift SS: mean -0.02 ps, from -1.19 to +0.16 ps

No hold end reads more than 0.75 ps better in the flow than at sign-off,
against the ECO's margin of 2.5 ps, so the check passes in both modes.

Not done
--------

Clock gate copies, useful skew and gate placement were not judged, since
the stage stopped in run P before the tree could be timed. The SLVT share
rose from 17.0% to 24.2% of the cells, within the limit of 28%. Only SS and
FF were correlated, and TT was not.
