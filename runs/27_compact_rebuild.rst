The compact derivative on the data-flow placement
=================================================

Release 1.6 rebuilds the compact derivative (level ``bislig_sce_compact``,
309.42 x 206.28 um, 24 bumps) on the specification's placement, with the
1.47 GHz grade's power levers of release 1.5 and a spare plan of its own.
The RTL, outline, pins, bumps, grid straps, modes, constraints, port
budgets, scan plan, workload, SRAM estimates and power corner are those of
release 1.4. Every run below starts from the frozen RTL and the derivative's
synthesis. Setup and hold are the worst of func and scan_shift in the ECO's
per-mode report on the flow's extraction (``6_final_mode_slack.rpt``),
setup at SS and hold at FF. Edges and share are the last global route's
gcell edges over capacity (GRT-9010, as ``make layout`` checks it) and its
share of the die over what detailed routing can fill (GRT-9011). Power is
sign-off's power check alone (``signoff run signoff/bislig_sce_compact.toml
--only power``) on the run's final DEF, at TT on the locked workload.

Where run C14 stood
-------------------

``make GRADE=compact power-classes`` on run C14's final DEF (sha256
``6c241c1f1d8e3edf``) gave 132.08 mW. Its placement put lanes 0, 2 and 5
west of the weight macros, lane 7 half way, the register port and the
configuration registers at x = 180 to 185 um, 175 um from their pins, and
spread the accumulator's issue pipeline from x = 20 to 186 um. 1,320 nets
had pins on both sides of the weight column (x = 97.09 to 130.34 um).

The lanes do not fit the old centre
-----------------------------------

In run Qt the eight lanes and the logic between their registers take
6,083 um2 of cells in the lane region, 76% of its rows. The derivative's
floorplan of release 1.4 left 24.73 um x 201.96 um of rows between the
weight channel and the first accumulator channel, 4,994 um2, which would
have had to hold them at 120%. Its weight channel holds the weight SRAMs'
registers, so it can't take them either. The accumulator channels are
narrowed from 6.48 um to 4.32 um (``MACRO_CHANNEL_ACC``), each a strip of
2.16 um between the keep-outs for the bank's 138 write registers and their
drivers, and the six columns move east by up to 12.96 um. The lanes get
36.46 um of rows (x = 143.30 to 179.76 um), the 1.47 GHz grade's width less
the halo of the weight SRAMs' register regions. The macro placement blocks
the gaps between macros narrower than two keep-outs and a pin pitch, which
a 4.32 um channel is, so a channel of the accumulator's width stays open
(the first trial stopped in global placement with GPL-0303, "Region
u_acc_0_1_write has no free row area").

The outline, pins, macros other than the accumulator's twelve, bumps and
grid straps are unchanged, and the grid is laid again over the moved
macros.

Runs
----

=====  ============================================================  ========  =======  =====  =====  =========  ========
Run    Change                                                        Setup SS  Hold FF  Edges  Share  Wire um    Power mW
=====  ============================================================  ========  =======  =====  =====  =========  ========
C14    release 1.4                                                   +23.5     +2.7     0      1.5%   963,668    132.08
C15    4.32 um accumulator channels; lanes, register port and        -1.3      +2.0     2      2.6%   1,005,104  128.81
       drain control in regions, released before the tree; the
       grade's leaves, recovery and ECO margin; own spare plan
C16    C15 with the accumulator and its banks' read registers in     +10.1     +4.2     0      1.0%   950,976    126.84
       the band, the pair issue and fetches in the band west
C17    C16 with the ports' budgets at each corner's own register     +10.1     +4.2     0      1.0%   950,976    126.83
       (ECO only)
C18    C17 with the issue pipeline in the band west                  +7.3      +3.4     0      0.8%   933,728    127.03
C19    C18 with placement density 0.55, setup margin 0 behind the    +10.7     +4.1     2      0.8%   921,604    127.27
       tree
C20    C18 with the accumulator over the band to x = 290 um, the     +11.0     +3.9     1      1.1%   962,432    127.09
       result registers and data gate beside the drain's control
C21    C17's settings written as released (clean build)              +10.1     +4.2     0      1.0%   950,976    126.83
C22    C21 with 4.86 um accumulator channels                         +8.1      +2.3     0      0.9%   949,395    127.39
=====  ============================================================  ========  =======  =====  =====  =========  ========

Run C14's setup and hold are its sign-off figures. Run C21 rebuilt run
C17's final DEF byte for byte (sha256 ``53ff1dd9063db6a1``) and is the
released layout.

What each run showed
--------------------

Run C15 held the lanes in the centre, and ``make unit-spread`` found all
eight there, but about a tenth of the accumulator, its collect stage and
output delay line and the read registers of banks 0 and 2, went west of
the weight column beside the issue pipeline, so that their wires crossed
the column and the lanes. The wire grew to 1,005,104 um, two edges stayed
over at the column's south mouth, and the accumulator with its banks drew
17.86 mW against 16.67 mW in run C14. Its per-mode report read -1.3 ps of setup
at SS after the recovery, where the ECO had read +10.3 ps before it; that
path was not traced, since the run was not taken further. Run C16 holds the accumulator, with
its banks' read registers, in the band east of the lanes. The issue
pipeline was meant for the band west, but the accumulator's patterns, listed
after it, took it too, so it stood in the band east. Wire and power fell to
950,976 um and 126.84 mW.

Run C18 put the issue pipeline in the band west, as in the 1.47 GHz grade,
and drew 0.20 mW more. ``make GRADE=compact unit-wire`` on run C16 gives the
same sign, +0.07 mW of switched wire for the pipeline moved west, so the
derivative keeps it in the band beside the accumulator, and its plan says
so. In the grade the pipeline's wires cost 0.13 mW more in the east.

Runs C19 and C20 shortened the wire but drew more. At a density of 0.55 and
no setup margin behind the tree (C19), the 1,219 LVT SDFHx1 flip-flops of
run C18 became 1,595 and drew 1.0 mW more, and two edges stayed over in the band at
x = 205 um. The accumulator spread over the band to x = 290 um (C20) made
its wires longer. Run C22 gave the lanes 3.24 um less for wider accumulator
channels, and setup fell to +8.1 ps, with 17,133 SLVT cells before the recovery
against 12,563 in run C21.

Where the power goes
--------------------

``make GRADE=compact power-classes`` on run C21 (mW):

=================================  =================  =================
Class                              Run C14            Run C21
=================================  =================  =================
Flip-flops (18,184)                29.94              28.16
Clock tree buffers                 10.60 (1,077)      8.82 (957)
Clock gates                        0.22               0.22
Inverters on a flip-flop's QN      2.28 (8,105)       2.45 (8,131)
Hold cells                         1.90 (5,126)       1.70 (4,670)
Repair buffers                     4.44 (3,218)       3.26 (3,185)
Other logic                        22.28              21.79
SRAM pins / estimates              1.92 / 58.50       1.93 / 58.50
All                                132.08             126.83
=================================  =================  =================

By unit the eight lanes draw 34.9 mW against 38.5 mW, the accumulator with
its banks' wrappers 16.65 against 16.67 mW and the clock tree 8.82 against
10.60 mW. Against run Qt of the 1.47 GHz grade (125.63 mW) the derivative
draws 1.2 mW more, and ``make unit-wire`` finds it in the switched wire:
11.19 mW against 10.01 mW, of which 0.74 mW on the accumulator's write side
(0.52 mW on the nets from the write registers to the SRAM pins, which stand
one to a row in the 2.16 um strips) and 0.37 mW in the accumulator's logic,
which the 32.64 um band spreads along the banks.

The inverters on a flip-flop's QN were left alone: the registers keep the
RTL's polarity, which synthesis is told to keep so that sign-off's
equivalence check pairs each register with the RTL, and an inverter that is
absorbed into the next gate leaves a register that holds the inverted
value. Most of their 2.45 mW is the switching of the nets that they drive,
which would stay.

The goal of 126.0 mW is not met, by 0.83 mW, after three placements of the
accumulator (C16, C20 and C18's pipeline) and two of the density and
channels (C19, C22). ``power_mw`` is listed under ``bislig_sce_compact`` in
``signoff/pending``.

Spare plan
----------

``make GRADE=compact layout-spare-plan`` derived the plan from run C15's
floorplan and global placement (``flow/spare_plan_compact.txt``): 61
clusters of the unchanged mix, two in each 2.16 um accumulator strip.

Where the wrappers' registers belong
------------------------------------

``make unit-spread UNIT_ARGS=--check`` on run Qt, the 1.47 GHz grade of
release 1.5, failed on the loader and 20 SRAM wrappers, because the plan
put every register of a wrapper in the channel on the macro's pin side. Split
by side, the write registers stand where the plan puts them: the
accumulator's are held in the channel, and the feature and map banks' stand
85 to 91% there. The read registers take the macro's output with 283 to
386 ps of setup slack at SS, while their own outputs start the block's worst
paths. The figures are run Qt's, setup slack at SS from the layout's
database, parasitics and constraints in the router's timer (equal to
sign-off's ``sta.tsv`` on the pins compared), and switched wire from ``make
unit-wire`` with the side moved into its channel:

=================  =====  ==========  ==============  ==============  ==============
Side               Regs   In channel  Macro to reg    Reg to logic    Moved in
=================  =====  ==========  ==============  ==============  ==============
Accumulator write  1,656  100%        11.1 ps         219 ps          +0.075 mW
Accumulator read   1,536  0%          296 ps          11.1 ps         -0.627 mW
Feature write      552    91%         15.1 ps         231 ps          +0.006 mW
Feature read       512    45%         283 ps          11.5 ps         0.000 mW
Weight write       1,056  17%         12.9 ps         185 ps          +0.002 mW
Weight read        1,024  82%         361 ps          400 ps          0.000 mW
=================  =====  ==========  ==============  ==============  ==============

Clamped into their channels, the accumulator banks' read registers would
move 34 um on average, and their worst path, read data through the adder to
the write registers, would lose about 290 ps in a placement estimate (the
router's timer on the moved cells' placement, without legalization or
repair), for 0.63 mW less switched wire. So the table was wrong: the plan and
the specification's placement table now hold each wrapper's write side in
its channel and its read side beside the logic that it feeds, the
accumulator's in the east band, the feature banks' in the feature channels
or the band between the feature rows, the weight banks' in the weight
channel, the map banks' and the coordinate list's in the west band. The
loader's previous beat (128 registers, median x = 121 um in run Qt) is the
low half of every weight word and feeds only the weight write registers, so
it has a unit of its own beside the weight column.

With the corrected plan, run Qt fails on 6 of 72 units, the write sides of
the four weight banks (10 to 22% in their channel), of the coordinate list
(25%) and of map bank 1 (73%). Their inputs have 12.9 to 15.9 ps of setup
slack, so holding them in their channels, about 30 ps worse in the estimate,
needs those paths from the configuration registers and the loader mended
first. They are listed for the grade's next rebuild. Run T fails on 19 units,
and run C21 on 6: the write sides of the coordinate list (62%), of feature
banks 0, 2 and 3 (30 to 73%), and of map bank 2 with its read side.

Sign-off of run C21
-------------------

``make GRADE=compact signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``
on a fresh clone of 9057fe1 rebuilt run C21's final DEF byte for byte and
failed one fault: with the derivative's own spare plan, the fault that drops
cluster 50 left every cell in reach, and the check passed where it must
fail.

::

   FAIL  faults       9 of 10 items passed, 90 s
   SIGNOFF FAIL bislig_sce_compact (not signed off): 27 passed; failed: faults; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

Dropping each cluster in turn with ``check-spare-reach
SPARE_REACH_ARGS=--drop-cluster N``, ten clusters put cells out of reach;
cluster 51, beside the coordinate list, leaves 278 flip-flops and 484 logic
cells out, and the derivative's fault and ``make checks-faults`` now drop it.
The run at eaab821, on the same build, ended:

::

   OPEN  goals        2 of 3 items passed, 0 s
   PASS  faults       10 of 10 items passed, 92 s
   SIGNOFF OPEN bislig_sce_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The release run beside it (``--release``) passed the 15 faults and the 22
recorded figures and failed the power goal alone, since the release bars
allow nothing open. The whole verdict lines are in
``signoff_final_compact.txt``, ``checks_final_compact.txt`` and
``release_final_compact.txt``.
