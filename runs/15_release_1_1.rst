Release 1.1
===========

Release 1.1 is the layout of run L (its settings and scripts from commit
a5e68fa). Three runs on it decided the release, all on the same final DEF
(sha256 ``f87cfc95814c8086``).

Release run
-----------

The release run, ``signoff run signoff/bislig_sce.toml -j 8 --release``, ran
on run L's layout in the clone that had built it, after that clone was
brought to commit 16b256e, with ``runs/signoff.csv`` of the record run and
``signoff/pending`` empty. It took 29 minutes and ended:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record run's (setup +15.3 ps, hold +5.1 ps, 131.8 mW),
and its voltage files give the IR map and the drop table of the power grid
description (``make grid-doc``, which named the run L from the records):

====  ================  ================  =======================  ===============
Rail  Worst drop        At 1.25x power    Worst pin                Place (um)
====  ================  ================  =======================  ===============
VDD   11.17 mV (1.60%)  13.96 mV (1.99%)  ``clkbuf_leaf_271_clk``  72.684, 213.030
VSS   9.24 mV (1.32%)   11.55 mV (1.65%)  ``clkbuf_7_2__f_clk``    135.270, 35.100
====  ================  ================  =======================  ===============

The power is 131.8 mW at TT, 60.5 mW of it in the SRAMs at the
specification's estimate and 11.5 mW in the clock tree, on typical-only SRAM
views, so both rows are estimates. The verdict lines are in
``release_final.txt``.

Hand-off
--------

``make handoff`` then ran again in the same clone on the release run's
results. The release run had written the same parasitics with a new date
line, so the three SPEF files and the Liberty views, SDC files and drop
tables behind them were written again, and the copies of the GDS, netlist
and DEF, the abstract, the scan chain file and the bump table were up to
date. It ended with rc 0:

::

   handoff_check: SS clk to result_valid 560.2 ps late, 530.2 ps early; reg_clk to reg_ack 196.9 ps late, 179.0 ps early, into 5 fF
   handoff_check: TT clk to result_valid 419.2 ps late, 399.1 ps early; reg_clk to reg_ack 134.8 ps late, 125.8 ps early, into 5 fF
   handoff_check: FF clk to result_valid 339.6 ps late, 324.7 ps early; reg_clk to reg_ack 99.7 ps late, 95.1 ps early, into 5 fF
   handoff_compare: 68 paths agree with sign-off within 0.1 ps once the reference pin is counted

The reference pin of clk is ``g_lane[6].u_lane.quad_sum[9]$_DFF_P_/CLK``
(310.4 ps at SS, 195.5 ps at FF), at most 1.22 ps from sign-off's mean at
any corner, and that of reg_clk ``u_reg_port.reg_rdata[26]$_DFFE_PP_/CLK``
(56.5 and 33.5 ps). ``make handoff-check-bad`` on the same views refused
both bad constraint files, one that sources the clock-arrival script and one
with the earliest register of clk as its reference pin (13.8 ps from the
mean), as it must.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8`` ran on a fresh clone of commit 16b256e with an
empty build folder. Synthesis and every layout stage ran, as none had a
record, and the layout took 4 minutes from the netlist to the ECO's final
views. Its final DEF is byte for byte run L's (sha256 ``f87cfc95814c8086``),
so the layout rebuilds exactly at 8 threads. The whole sign-off run, at
``-j 4``, took 55 minutes and ended:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every one of the project's own checks then passed on the same layout (scan
shift over 17 chains, known state on the RTL and the final netlist, the clock
tree over all 18,136 sinks of clk at SS, TT and FF, the SLVT share and the
floorplan check). The whole ``make signoff`` took 62 minutes. Its verdict
lines are in ``make_signoff_1_1.txt`` and ``checks_final.txt``, and
``make handoff`` in the same clone then wrote the hand-off views again
in 7 minutes, with rc 0 and the same line ``68 paths agree with sign-off
within 0.1 ps once the reference pin is counted``. Its netlist, LEF, Liberty views of SS
and FF, both SDC files, scan chain file and bump table are byte for byte
those written in the release run's clone.

What was not run
----------------

No ``[[fault]]`` entry is listed in the sign-off configuration, so its faults
check had nothing to judge; the project's fault cases run as make targets
(``checks-faults``, ``layout-check-bad``, ``layout-check-flow-bad``) and
failed as they must on run L's layout in the session that built it.
