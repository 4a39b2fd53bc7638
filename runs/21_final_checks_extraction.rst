Final checks on the flow's extraction
=====================================

Release 1.2 made the final views and the ECO extract their wires as sign-off
does, but the flow's last checks still timed the layout tool's own
extraction. They now time the flow's own SPEF, the final report prints the
worst slack of both sign-off modes, and ``make layout-correlation`` compares
both modes with sign-off. The runs were made on 2026-12-25 in a build folder
that held a copy of run N's build, with ``THREADS=4`` and ``LAYOUT_CORES=4``,
against the record sign-off run of run N.

Cause
-----

Two steps timed wires that the flow had not extracted as sign-off does:

==========================  ==================================  ==================================
Step                        Parasitics before the change        What it reports
==========================  ==================================  ==================================
Slack check of the routed   the layout tool's own extraction    worst and total setup and hold
design (5_route) and of     of its database, written as         slack over both corners, and the
the ECO's final views       ``STAGE_checks.spef`` and read for  negative ends of each corner,
(6_final)                   each corner                         which the flow check judges
Final report (6_report)     the same extraction in the flow's   IR drop of its own power estimate
                            stock final report, read once for   and the cell count, but no slack,
                            all corners                         because ``SKIP_REPORT_METRICS``
                                                                skips its timing reports
==========================  ==================================  ==================================

The final report's SPEF was then overwritten by the flow's own extraction,
so nothing else read it. That extraction reads about 14.5% more capacitance
than sign-off on the median net (see the run record Flow extraction against
sign-off). On run N's final views the slack check read the worst setup slack
as 17.95 ps, where sign-off has 21.84 ps:

::

   before   setup_wns_ps: 17.95   hold_wns_ps: 2.80
   after    setup_wns_ps: 21.84   hold_wns_ps: 2.90

Change
------

The slack check of the final views reads ``6_final_slow.spef`` and
``6_final_fast.spef``, which the final report has just written, with
``read_spef -corner`` for each corner. The routed design before the ECO has no
such SPEF yet, because the finish stage writes it later, so its check runs the
same extraction on its own DEF. The route stage is therefore keyed on the
extraction scripts and settings as well.

After writing the SPEF, the final report times func and scan_shift at SS and
FF, one session each as sign-off does. Each session reads one corner's
libraries, the final database and that corner's SPEF, and then the mode's own
constraints behind the built trees, so that the port budgets take this
layout's reference pin at this corner. The worst slack goes to
``6_final_mode_slack.rpt``, one figure a line, and to the log:

::

   func_slow_setup_ps: 21.84
   func_slow_hold_ps: 12.30
   func_fast_setup_ps: 172.40
   func_fast_hold_ps: 2.90
   scan_shift_slow_setup_ps: 261.63
   scan_shift_slow_hold_ps: 12.30
   scan_shift_fast_setup_ps: 436.58
   scan_shift_fast_hold_ps: 2.90

The four sessions add 10 to 15 s to each final report.

The layout did not move
-----------------------

``make layout THREADS=4 LAYOUT_CORES=4`` ran twice in the worktree, once
before and once after the last change to the timing script. The first run
also reran the spare stage and every later one, because the copied record of
the spare stage held an earlier revision of ``flow/spares.tcl``, whose
comments have since changed. So placement, the clock tree and routing ran
again at four threads as well. Synthesis reran too, since its record holds
the thread count, and wrote the same netlist. Every result below is byte for
byte run N's:

==========================  ====================  ====================
File                        Run N (sha256)        Both reruns
==========================  ====================  ====================
``base/5_route.def``        ``79918efeebac2c3f``  the same
``base/6_final.def``        ``79918efeebac2c3f``  the same
``base/6_final.v``          ``bbb21433e93fbc7b``  the same
``eco/6_final.def``         ``a90a898d5ef2afaa``  the same
``eco/6_final.v``           ``8e351de15d91df95``  the same
==========================  ====================  ====================

The flow check passed on the final views, and noted three hold misses on the
routed design before the ECO (worst -1.16 ps at ``u_loader.beat[5]``, where
the layout tool's extraction had read -0.94 ps). The metal-only ECO stage
(``make layout-metal-eco``) also ran with the new checks and rerouted the
same 27 nets.

Before and after
----------------

The column of the tool's extraction was timed by the same sessions on the
layout tool's own SPEF of run N's final views, which its slack check had
written:

==========  ======  =====  ===============  ===============  ========
Mode        Corner  Check  Tool extraction  Flow extraction  Sign-off
==========  ======  =====  ===============  ===============  ========
func        SS      setup  17.95            21.84            21.84
func        SS      hold   17.31            12.30            12.17
func        FF      setup  173.51           172.40           172.30
func        FF      hold   1.56             2.90             2.89
scan_shift  SS      setup  264.46           261.63           261.48
scan_shift  SS      hold   17.31            12.30            12.17
scan_shift  FF      setup  439.18           436.58           436.53
scan_shift  FF      hold   1.56             2.90             2.89
==========  ======  =====  ===============  ===============  ========

All figures are in ps. On the flow's extraction every figure is within
0.16 ps of sign-off's.

Correlation in both modes
-------------------------

``make layout-correlation`` now takes sign-off's 100 worst ends of each mode
for setup and hold at SS and FF. It times them in the flow one corner a
session on the layout's own SPEF, with the mode's own constraints as the final
report does, and the hold ends also with the layout's own constraints, which
the ECO and the slack check read. Those keep the reference pin that the clock
tree stage chose for the port budgets. The check fails where either reading
puts one of a mode's worst hold ends better than sign-off by more than the
ECO's hold margin (2.5 ps). It took 28 s at ``THREADS=4``. On run N,
flow minus sign-off over each set of 100 ends:

==========  =====  ======  =======================  =====================
Mode        Check  Corner  Mode's constraints, ps   Layout's constraints,
                           mean (range)             ps, mean (range)
==========  =====  ======  =======================  =====================
func        setup  SS      -0.57 (-4.43 to +0.18)
func        setup  FF      -0.80 (-19.80 to +0.19)
func        hold   FF      +0.03 (-0.08 to +0.81)   +0.24 (-0.08 to +1.06)
func        hold   SS      +0.02 (-0.13 to +0.15)   +0.32 (-0.13 to +2.65)
scan_shift  setup  SS      -0.69 (-7.37 to +0.44)
scan_shift  setup  FF      -0.41 (-3.38 to +0.06)
scan_shift  hold   FF      +0.03 (-0.08 to +0.81)   +0.24 (-0.08 to +1.06)
scan_shift  hold   SS      +0.02 (-0.13 to +0.15)   +0.32 (-0.13 to +2.65)
==========  =====  ======  =======================  =====================

The 100 worst hold ends are the same in both modes, so their rows agree. The
check failed:

::

   correlation: FAIL func: the ECO's hold margin of 2.50 ps falls short of the +2.65 ps by which the flow reads a worst hold end better than sign-off (the mode's own constraints +0.81 ps, the layout's +2.65 ps)
   correlation: FAIL scan_shift: the ECO's hold margin of 2.50 ps falls short of the +2.65 ps by which the flow reads a worst hold end better than sign-off (the mode's own constraints +0.81 ps, the layout's +2.65 ps)

With the layout's constraints, 23 of the 24 hold ends at FF that read more
than 0.5 ps better than sign-off are reached from input ports (19 from
``load_data``, one from ``load_valid`` and three from ``scan_in``), such as
``u_loader.beat[111]`` at +1.06 ps. At SS the loader's ends read up to
2.65 ps better (``u_loader.beat[97]``, 23.39 ps at sign-off). The clock tree
stage chose ``g_lane[4].u_lane.g_weight[0].stored[77]`` as the reference pin
of clk, and sign-off chooses one on the final layout at each corner
(``u_compactor.g_entry[57]`` at SS). The old correlation, which timed only
the layout's constraints in func, gives the same hold figures on run N, so
run N would have failed it as well. Read with their own constraints, these
ends agree with sign-off within 0.16 ps.

The remaining end is ``u_acc_2_1.u_macro/we_in`` at FF, +0.81 ps in both
readings. The leaf buffer ``clkbuf_leaf_347_clk``, which drives that SRAM's
clock pin, is 0.80 ps faster in the flow (16.92 ps with an output slew of
18.1 ps, against 17.73 ps and 19.6 ps at sign-off), with the same libraries,
pin capacitance and parasitics. The cause inside the two timers was not
traced.

The setup differences are all on the safe side. The output ports read up to
19.8 ps worse at FF (``result_last``), because the flow takes another
reference pin (``g_lane[7].u_lane.product[231]``) and times its clock early
with a reconvergence credit, where sign-off times its pin late. The lane
products at SS read up to 4.4 ps worse, and the crossing paths into
``u_reg_port.csr_wdata`` read up to 7.4 ps worse in scan_shift. These were
not traced further.

``make layout-correlation-bad`` raises every hold slack of one fast table by
50 ps, in turn for each mode's table and for the layout's, and each run
failed with the raised reading named:

::

   PASS fault correlation, func_fast raised: the check failed as it must, with: correlation: FAIL func: the ECO's hold margin of 2.50 ps falls short of the +50.81 ps by which the flow reads a worst hold end better than sign-off (the mode's own constraints +50.81 ps, the layout's +2.65 ps)
   layout-correlation-bad: 0 of 3 raised tables were not refused

Run R, the ECO's constraints behind the routed trees
----------------------------------------------------

The ECO now reads the layout's constraints again once the routed design's
wires are extracted, with the tree built, so the port budgets count from the
reference pins nearest the mean arrival on those wires, and writes them as
the final views' constraints. Run R is the 1.47 GHz grade built with that
change by ``make layout THREADS=8``. The routed design is run N's, and the
ECO again inserted 9 hold buffers, but not all the same ones, so the final
DEF differs (sha256 ``f7bf8b48b1724411``). Sign-off's slack and corners
groups on it gave +21.8 ps of setup at SS and +2.89 ps of hold at FF, as on
run N. The correlation, against those sign-off tables, now passes in both
modes:

::

   hold func FF (layout's constraints): mean -0.03 ps, from -0.24 to +0.81 ps; worst sign-off 2.89 ps, flow 2.70 ps
   hold func SS (layout's constraints): mean +0.03 ps, from -0.13 to +0.23 ps; worst sign-off 12.17 ps, flow 12.39 ps

The loader's input ends, which read up to 2.65 ps better than sign-off on
run N, now agree within 0.23 ps. The largest optimism left is the SRAM
clock leaf of ``u_acc_2_1`` at FF (+0.81 ps), under the 2.5 ps margin.
Because the layout moved, release 1.3 signs off run R in place of run N.

What was not done
-----------------

The ECO's hold margin stays at 2.5 ps. The ECO's session loads both corners,
so the reference pin of each clock is chosen once for both, where sign-off
chooses one at each corner; the correlation above measures what that leaves.

The flow's stock final report still extracts with the layout tool for its
own IR drop figure, which no check reads (sign-off's IR check uses the peak
workload's activity). The column of the tool's extraction comes from a trial
run of the timing script on the old SPEF, not from a target. TT was not
timed, and no sign-off run was made, since run N's record run serves as the
reference.
