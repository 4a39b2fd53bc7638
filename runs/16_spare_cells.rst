Spare cells in the base layout (run M)
======================================

Release 1.2 puts spare cells into the base layout, so that a functional fix
after silicon can be a metal-only ECO. The plan is the section "Spare cells"
of the Bislig-SCE specification: 60 clusters of 31 cells, 1,860 cells and
242.3 um2 in all, placed by a stage of their own between global placement and
resizing. Run M is ``make layout THREADS=8`` of that stage on release 1.1's
netlist and settings, built in a build folder of its own on
2026-12-24. Synthesis, the floorplan and the global placement are those of
run L.

Flow
----

The spare stage placed every cluster within 1.14 um of its point and put the
620 spares that stand in accumulator channels into the channels' write
regions:

::

   spares: 1860 cells in 60 clusters, the farthest 1.14 um from its cluster point
   spares: 620 spares joined the accumulator write regions they stand in

The first build stopped in the flow check on one item, because the timer
lists the 240 spare flip-flops, whose clocks are tied low, as unclocked:

::

   check_flow: FAIL  check_setup: no other warning of check_setup: Warning: There are 240 unclocked register/latch pins.

The flow check now passes unclocked pins only when every one of them is the
clock of a spare flip-flop. The scan check, the clock tree check and the hold
report count the spare flip-flops apart in the same way, and the floorplan
check requires SE, SI and CLK of each of them on a tie net. The scan order
behind the tree removed buffers and inverters without loads, which every
spare buffer and inverter is, so it now keeps dont_touch cells.

The spare flip-flops are dont_touch from the spare stage on. The tree builder
did not stop on them (ODB-0370), since their clocks are not on clk. Every
later step left the spares alone, and the spare check at the end of ``make
layout`` found all of them in the final DEF and netlist where the stage had
put them:

::

   check_spares: ok    all 1860 spares are in the DEF and the netlist as the spare stage placed them, fixed, inputs on their tie nets and outputs open
   spare reach: flip-flops to the nearest spare flip-flop: worst 22.61 um (g_lane\[1\].u_lane.weight_now\[121\]$_DFF_P_ at 88.0 87.6), 99th percentile 20.83 um, mean 10.98 um, 0 over 40 um
   spare reach: logic cells to the nearest spare gate: worst 21.75 um (rebuffer570 at 46.1 128.4), 99th percentile 19.83 um, mean 9.63 um, 0 over 30 um

Two builds from the same inputs wrote the same final DEF (sha256
``139f18ca0fc52155``).

Results
-------

Sign-off figures come from ``signoff run signoff/bislig_sce.toml --only
parasitics,slack`` (``build/signoff/spares``), ``--only
structure,placement,design`` (``build/signoff/spares-structure``) and
``--only equiv,rtl`` (``build/signoff/spares-equiv``) on run M. Run L's are
those of its release.

==========================================  ==================  ==================
Figure                                      Run L (1.1)         Run M (spares)
==========================================  ==================  ==================
Cells as placed, spares included            71,751              73,259
Spare cells                                 none                1,860 (242.3 um2)
Standard-cell area (sign-off)               12,211 um2          12,457 um2
Hold cells (``make hold-report``)           5,160 (423.2 um2)   4,794 (407.9 um2)
Wire length                                 911,676 um          912,154 um
Setup slack, SS (sign-off)                  +15.3 ps            +21.8 ps
Hold slack, FF (sign-off)                   +5.1 ps             +6.4 ps
Hold slack, SS (sign-off)                   +13.2 ps            +12.2 ps
Setup and hold after the ECO (flow)         +8.5 / +9.9 ps      +18.0 / +10.0 ps
SLVT share                                  17.8%               16.9% (12,412)
clk insertion delay, SS / TT / FF           333.9 / 256.3 /     345.7 / 259.9 /
                                            214.2 ps            212.0 ps
clk skew, SS / TT / FF                      28.8 / 26.9 /       30.1 / 26.2 /
                                            28.8 ps             25.1 ps
Worst flip-flop / logic cell to a spare     n/a                 22.6 / 21.8 um
==========================================  ==================  ==================

Neither margin fell. The worst setup path at SS now ends on a lane sum
register (``g_lane[0].u_lane.lane_sum[18]``) and the worst hold at FF on a
scan hop between two accumulator write registers. Global placement is run
L's, but resizing, detailed placement and every later repair work around
60 fixed clusters, so the paths differ, and the figures move by a few
picoseconds either way. Insertion delay at SS rose by 11.8 ps and stays
34 ps under the limit.

Every check that needs no sign-off run passed on run M: the flow check on the
routed and the ECO's views, the floorplan and scan check, the spare check,
the scan shift through 17 chains (the 240 spare flip-flops on none), the
known state on the RTL and the final netlist, the clock tree over the 18,136
sinks of clk at every corner, the SLVT share, the spare reach, and the
equivalence of the final netlist to the RTL. The structure, placement and
design groups of sign-off passed without a new entry in the configuration,
so no check objected to the open spare outputs or the spare registers.

::

   PASS  structure    7 of 7 items passed, 26 s
   PASS  placement    4 of 4 items passed, 28 s
   PASS  design       14 of 14 items passed, 28 s
   PASS  slack        36 of 36 items passed, 625 s
   PASS  equiv        6 of 6 items passed, 57 s
   PASS  rtl          7 of 7 items passed, 592 s

The spare check and the spare reach check were each seen to fail on a bad
input: ``make layout-check-spares-bad`` (one spare removed, one moved by a
site, one resized) and the spare reach case of ``make checks-faults``, which
leaves out cluster 50 and finds cells 52 um from a spare.

What was not run
----------------

Static IR drop, DRC, LVS, antennas, electrical rules, crossings, the
testbench, coverage and mutants were not run on run M. The spares add
0.81 uW of leakage at TT (8.3 uW at SS) to 131.8 mW and no switching, so the
IR figures of run L should hold, but that was not measured on run M. Run N,
which shares run M's routed design and differs in the ECO, had the whole
sign-off runs of release 1.2 (``20_release_1_2.rst``), and its IR drop was
1.55% on VDD and 1.19% on VSS.
