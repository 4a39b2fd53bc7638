Power pricing in placement and repair
=====================================

Release 1.8 lays out the 1.47 GHz grade again from release 1.7's netlist, so
that it meets its power goal of 126.0 mW at the peak workload, which run U
missed at 126.42 mW. RTL, outline, pins, bumps, grid, spare plan, modes,
constraints, budgets, workload and SRAM estimates are unchanged.

Where run U spent the power
---------------------------

The layout tool's logs of run U show setup repair sizing cells on paths that
met. Behind the tree it started from 850 failing ends (worst -210.9 ps, the
reset synchroniser into an accumulator clock gate) and resized 34,217 cells,
4,771 of them up. Behind the global routes a single end 2.25 ps short
(``u_acc_0_0.wdata_q[23]``) had it resize 11,583 cells, 4,390 up, in one
step, which sizes every cell together wherever an end fails, most of them on
paths that met. The layout tool's own lines are in
``tools/logs/power_pricing.txt``.

Against run Qt, run U's logic and repair buffers drew 0.87 mW more and its
accumulator with its wrappers 0.56 mW more. ``make unit-wire`` on run U put
its switched wire at 258,050 um/ns (10.21 mW), 0.2 mW over run Qt's, so most
of the difference lies in cell sizes, not in wire.

Trials
------

Each trial starts from run U's settings. Power is sign-off's power check
alone (``signoff run signoff/bislig_sce.toml --only power``) on the trial's
final DEF. Setup and hold are the flow's per-mode report after the ECO
(``6_final_mode_slack.rpt``), setup at SS and hold at FF.

=====  ===========================================================  ========  =======  ========
Trial  Change                                                       Setup SS  Hold FF  Power mW
=====  ===========================================================  ========  =======  ========
U      release 1.7 (run U3)                                         +10.75    +3.02    126.42
W1     repair behind the global routes on failing paths alone       +10.31    +3.58    126.25
W2     W1 with the ECO's setup aim and recovery at 5 and 6 ps       +5.50     +3.29    126.14
W3     placement and every repair price power                       +10.72    +4.89    124.97
W4     W1 with the tree's repair on failing paths alone too         n/a       n/a      n/a
C25    the compact derivative priced as W3                          +10.92    +3.44    126.39
=====  ===========================================================  ========  =======  ========

Trial W1 gave the repair behind the global routes the layout tool's option
that changes only the cells of failing paths. It mended the one end with 8
cells, and 882 flip-flops stood above size 1 where run U had 2,909, but the
global routes kept 7.64 ps of worst slack where run U's kept 10.09 ps. The
logic drew 0.36 mW less and the flip-flops 0.29 mW more, because fewer of
them kept 11 ps for the power recovery's swap to RVT: in the lanes 1,984
flip-flops stayed LVT and 178 SLVT, against 1,592 and 78 in run U. Trial W2
lowered W1's setup aim to the 1.55 GHz grade's 5 ps and gained only
0.11 mW, so the aim of 10 ps stays. Trial W4 gave the tree's repair the same
option, which judged the miss of 210.9 ps out of reach and made no change
(WNS still -210.9 ps), and was stopped.

Trial W3 gives placement and every repair the layout tool's pricing of power:
the slack beyond a repair's target goes to area and power, and the
registers' clock pins are priced by their clock, so that placement lines
the registers up for their leaves. It is set once in the floorplan hook
(``POWER_PRICING``, with the setting in ``tools/``), and the database keeps it
for every later stage and the ECO. The same pricing on run R (release 1.5's
trial P1) had drawn 0.76 mW less but kept one gcell edge over capacity at
the last global route; trial W3's last global route has none. Its
global routes had no failing end, so the option of trial W1 changes nothing
there. Trial C25 priced the compact derivative the same way and drew
126.39 mW, still over the goal, so the derivative keeps run C23.

Where the power went
--------------------

``make power-classes`` on the power runs of run U and trial W3 (mW):

===============================  ==========  ==========  ==========
Class                            Run U       Trial W3    Change
===============================  ==========  ==========  ==========
Flip-flops                       27.50       27.60       +0.10
Clock tree buffers               9.12        8.59        -0.53
Clock gates                      0.18        0.18        0.00
Inverters on a flip-flop's QN    1.87        1.80        -0.07
Hold cells                       1.82        1.79        -0.03
Repair buffers                   3.45        3.14        -0.31
Other logic                      21.93       21.33       -0.60
SRAM pins                        2.05        2.04        -0.01
SRAM estimates                   58.50       58.50
All                              126.42      124.97      -1.45
===============================  ==========  ==========  ==========

The tree has 1,031 buffers against 1,039, and the accumulator with its
wrappers draws 15.54 mW against 16.13 mW. The tree's repair still started
from 1,009 failing ends and resized 37,494 cells, 5,815 of them up, but it
gave the slack beyond its target back, and 1,212 flip-flops stood above
size 1 at the global routes (run U 2,909), of which 1,041 went down.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` on a fresh
clone of 267828c with an empty build folder built run W, whose final DEF
(sha256 ``db8069832e1c451c``) equals trial W3's, and the landing checks on a
clean clone of the same commit rebuilt it too. The verdict lines are in
``signoff_final.txt`` and the project's checks in ``checks_final.txt``::

   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       10 of 10 items passed, 125 s
   SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

==========================  ===============  ===============
Figure (sign-off)           Run U            Run W
==========================  ===============  ===============
Power at the peak workload  126.42 mW        124.97 mW
Setup at SS                 +11.0 ps         +11.0 ps
Hold at FF                  +1.9 ps          +4.9 ps
SLVT                        5.2%             4.1%
Hold cells                  4,379            4,389
Standard-cell area          12,440 um2       12,304 um2
Wire length                 902,831 um       868,836 um
clk insertion / skew at SS  346.2 / 33.2 ps  339.6 / 43.5 ps
Static IR drop, VDD / VSS   1.65 / 1.38%     1.75 / 1.83%
==========================  ===============  ===============

The flow's per-mode report read hold at FF within 0.05 ps of sign-off
(4.89 against 4.94 ps). The registers lined up for their leaves leave the
tree 10 ps more skew at SS, within the limit of 60 ps, and the VSS drop's
worst pin is now ``clkbuf_4_0__f_clk``, a BUFx12f of the tree's upper
levels west of the weight column, at 2.29% at 1.25 times the power against
the specification's 3%.

``make GRADE=1550 layout`` and ``make GRADE=compact layout`` on a clone of
267828c, where both leave the pricing off, wrote run V's and run C23's final
DEFs again (``73fa6aee45b8925c`` and ``dc07662a07f58969``), so their sign-off
and release runs of release 1.7 stand.

``make handoff`` on run W first failed its constraint check on one item::

   handoff_compare: func TT clk: reference u_probe.skid_count[1]$_SDFF_PP0_/CLK, sign-off g_lane[6].u_lane.g_weight[1].stored[42]$_DFF_P_/CLK, +0.52 ps from it midway, +0.52 early, +0.51 late
   handoff_compare: FAIL func TT: the reference pin of clk is +0.5 ps from sign-off's, which lies at the mean arrival

The hand-off SDC took the register nearest the mean arrival with SS and FF
loaded, and the hand-off serves TT too. The pin is now chosen with all three
corners loaded (``u_compactor.g_entry[20].pair[21]``, within 0.13 ps of
sign-off's mean at each corner midway), and the check ended ``68 paths agree
with sign-off within 0.1 ps once the reference pin is counted``. The hand-offs
of runs V and C23, written again with the same script, ended with the same
line; run V's pin of clk changed, run C23's did not. ``make compare-grades``
and ``make compare-compact`` passed on run W's abstract
(``compare_grades_1_8.txt``, ``compare_compact_1_8.txt``).

The release run, ``signoff run signoff/bislig_sce.toml -j 6 --release`` in
the same clone at 057e417 with the records of the run above passed::

   PASS  faults       16 of 16 items passed, 139 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

A second release run in that clone, at 97c3b24 with the two rows of the
project's checks added to ``signoff/pending``, failed one model fault while
the landing checks shared the machine::

   fail tile_r3_core_reset: the command exited with 2 and did not print 'handshake in step after every reset'

The planted model broke two properties, and the search on two threads met
``register access with no request`` first in that run. The model faults now
search on one thread (``MODEL_THREADS=1``, d960979), where the planted
fault reported ``handshake in step after every reset`` in three runs out of
three, and ``make model`` still passes every configuration. A third release
run, and a release run of run V with the new fault commands, ended in
ERROR when the machine's disk filled with trial builds, and judged nothing.
The fourth, at d960979, passed (``release_final.txt`` holds its lines)::

   PASS  faults       16 of 16 items passed, 225 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Open
----

``make unit-spread UNIT_ARGS=--check`` on run W fails on 6 of 72 units,
the write sides of the coordinate list, map bank 0 and the four weight banks
(1.4% to 70.3% of their registers in their channels; run Qt failed on six
wrapper sides as well). ``make layout-correlation`` on run W fails in both
modes: with each mode's own constraints the flow reads the worst hold end
``u_probe.g_skid[1].slot_key[73]`` (SI, from ``scan_in[13]``) at SS 2.93 ps
better than sign-off (33.33 against 30.39 ps), over the ECO's hold margin of
2.5 ps, and with the layout's own constraints 0.60 ps better; at FF it reads
no worst hold end more than 0.10 ps better. SS hold binds at 24.57 ps and FF
at 4.94 ps. Both checks stand in ``signoff/pending``. The metal-only ECO's
trial was not run on run W. The
compact derivative's power goal stays open.
