Flow extraction against sign-off
================================

Release 1.1 (run L) left 5.1 ps of hold slack at FF at sign-off. Its ECO kept
10 ps of hold in hand on the layout tool's own extraction, because that
extraction was thought to lack via resistance and to read the worst hold
ends about 5 ps better than sign-off. The flow now extracts as sign-off does,
and the ECO's hold margin comes from the measured slack difference. The runs
were made on 2026-12-24 in a build folder that held a copy of run L's build.

The two extractions
-------------------

Sign-off writes a DEF of the final layout, reads it in OpenROAD with the
kit's technology and cell LEF files, sets the cut resistances and runs
OpenROAD's extraction (its ``parasitics/SS.tcl`` and ``SS.log``). The flow
ran the layout tool's own extraction on its database, in the final report
and twice in the ECO.

==========================  ==============================  ==============================
Item                        Sign-off                        Flow before the change
==========================  ==============================  ==============================
Extraction                  OpenROAD, on the final DEF      layout tool's own, on its database
Rules                       ``rcx_patterns.rules`` of the   the same file, the same model
                            kit, model 0
Cut resistance (ohm)        V1 to V3 17.2, V4 and V5 11.8,  V1 to V8 as sign-off, from the
                            V6 and V7 8.2, V8 and V9 6.3    kit's ``setRC.tcl`` kept in the
                                                            database, V9 estimated from size
Corners                     one SPEF, copied to SS, TT, FF  one SPEF, read for each corner in
                                                            the ECO, once in the final report
==========================  ==============================  ==============================

The rules and the cut resistances were therefore already the same. Cuts make
12.0 MOhm of the 30.7 MOhm that the flow's SPEF of run L sums over all
resistors, so the flow did have via resistance. The difference lies in the
extraction itself. Net by net on run L's final views, the flow read 14.5%
more capacitance than sign-off on the median net (0.99 to 1.70 times from
the 1st to the 99th percentile) and 1.9% less resistance. More capacitance
slows the data paths, so hold reads better. None of the layout tool's
engine versions or options closed the gap (the older engines read 9% more
capacitance on the median net).

The flow now extracts as sign-off does. ``flow/extract.tcl`` writes a DEF of
the design in hand and runs ``flow/extract_rc.tcl`` in OpenROAD on it, with
the rules, model and cut resistances of sign-off (``EXTRACTION_*`` in the
final views section of ``flow/config.mk``). The ECO uses it before and after
its repair, and the final views write it as ``6_final.spef`` and the corner
copies. On run L's final views and on the new ECO result, the SPEF equals
sign-off's byte for byte apart from the date line.

Correlation
-----------

``make layout-correlation`` takes sign-off's 100 worst setup ends of func at
SS (ports included) and its 100 worst hold ends of func at FF and at SS,
times them in the layout tool as the ECO does (the ECO's SDC, one corner a
session, the flow's extraction), and prints each end's two slacks and their
difference (flow minus sign-off). By default it times the ECO's final views
against ``build/signoff/bislig_sce``; give ``CORRELATION_LAYOUT`` and
``CORRELATION_SIGNOFF`` (a sign-off run's ``timing`` folder) to take others.
It takes about a minute and a half at ``THREADS=4``. Run L was timed against
the release run's sign-off timing, before and after the change:

==================  ==============================  ==============================
Set, 100 ends       Before: mean (range), ps        After: mean (range), ps
==================  ==============================  ==============================
setup, func SS      -3.99 (-9.67 to +5.60)          -0.19 (-0.80 to +3.32)
hold, func FF       +3.21 (+0.72 to +6.13)          +0.02 (-0.05 to +0.11)
hold, func SS       +0.88 (-3.47 to +5.37)          -0.12 (-3.01 to +0.16)
==================  ==============================  ==============================

The worst hold ends at FF, before and after::

   end                                            sign-off   before  diff     after  diff
   u_coord.u_macro/wd_in[122]                        5.07    11.20  +6.13     5.08  +0.01
   u_coord.u_macro/ce_in                             5.72    10.42  +4.70     5.69  -0.03
   g_lane[0].u_lane.g_weight[1].stored[39]$_DFF_P_/D 6.03    10.57  +4.54     6.04  +0.02
   g_lane[0].u_lane.g_weight[1].stored[17]$_DFF_P_/D 6.18    11.11  +4.93     6.19  +0.02
   g_lane[0].u_lane.g_weight[1].stored[29]$_DFF_P_/D 6.20    10.68  +4.48     6.23  +0.03

Two groups still differ. The setup check at the clock gate enable
``u_loader.u_beat_gate.u_cell/ENA`` reads 3.32 ps better in the flow, since
sign-off times a copy of the clock gate's Liberty view with one arc
condition mended. It has 28.4 ps of slack. At SS the hold ends
``u_loader.beat[*]`` read about 3 ps worse in the flow, which is on the safe
side. Their cause was not traced (possibly the reference pin of the load
stream's input delay).

Hold margin
-----------

After the change, no hold end among the 200 read more than 0.16 ps better
in the flow than at sign-off. In run L's ECO, routing the touched nets took
0.12 ps off the hold slack that the repair had reached (10.02 to 9.90 ps).
With 2 ps of hold slack kept at sign-off, the margin is
0.16 + 0.12 + 2 = 2.28 ps, rounded up to 2.5 ps (``ECO_HOLD_SLACK_MARGIN``).
The route stage's margin of 5 ps is unchanged, since changing it would route
run L again. ``make layout-correlation`` fails when the flow reads a hold
end better than sign-off by more than the ECO's margin, and
``make layout-correlation-bad``, which raises every hold slack of the flow's
fast table by 50 ps, failed as it must::

   correlation: the ECO's hold margin of 2.50 ps falls short of the +50.12 ps by which the flow reads a worst hold end better than sign-off
   layout-correlation-bad: failed as it must

ECO on run L (L6)
-----------------

The finish and ECO stages ran again on run L's routed design with
``THREADS=4``. The finish stage wrote the same final DEF as before (sha256
``17e40dba4afc5fea``). The ECO found 27 hold misses against 2.5 ps, the worst
at -7.33 ps on ``u_weight_2.u_macro/addr_in[1]``, added 26 hold cells and
resized one cell, and routed 54 nets again without a router violation. It
took 2.8 minutes. ``signoff run signoff/bislig_sce.toml --only
parasitics,slack -j 2 --out build/signoff/corr`` took 9 minutes and ended::

   PASS  parasitics   3 of 3 items passed, 539 s
   PASS  slack        36 of 36 items passed, 540 s
   figures: period_ns=0.68 setup_slack_ns=0.015261 hold_slack_ns=0.002497

=================================  =======================  =======================
Figure                             Run L (release 1.1)      L6
=================================  =======================  =======================
ECO hold margin                    10 ps, own extraction    2.5 ps, sign-off's
Hold cells added by the ECO        167 (156 HB1xp67,        26 (25 HB1xp67,
                                   11 HB2xp67)              1 HB2xp67)
Cells resized by the ECO           3                        1
Nets routed again                  334                      54
Flow hold slack after the ECO, FF  +9.90 ps                 +2.61 ps
Sign-off setup slack, SS           +15.3 ps                 +15.3 ps
Sign-off hold slack, FF            +5.1 ps                  +2.5 ps
Sign-off hold slack, SS            +13.2 ps                 +11.3 ps
Cells as placed                    71,751                   71,610
Standard-cell area                 12,211.1 um2             12,202.7 um2
=================================  =======================  =======================

The correlation on L6 against that sign-off run gave setup -0.19 ps
(-0.80 to +3.32), hold at FF +0.02 ps (-0.07 to +0.12) and hold at SS
-0.35 ps (-3.04 to +0.09), so the margin still covers it.

What was not run
----------------

L6 is not released, and release 1.1 stays run L. Only the parasitics and
slack groups of sign-off ran on it, so DRC, LVS, the electrical checks, the
clock checks, power and IR drop, and the project's own checks are unchecked
on L6, and the hold cells were counted from the DEF rather than by
``make hold-report``. The flow's slack check on the ECO result passed, but
it and the final report's figures still time the layout tool's own
extraction, because ``flow/route_checks.tcl`` is an input of the routing
stage, which this change leaves alone. The scan_shift mode and TT were not
correlated, and the 2 ps kept at sign-off is a choice, not a measurement.
Hold slack at FF at sign-off falls from 5.1 to 2.5 ps with the new margin.
