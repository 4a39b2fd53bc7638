The compact derivative
======================

The compact derivative is the 1.47 GHz block on a 309.42 x 206.28 um
outline at 70% starting utilization, with its own floorplan, pins, bumps
and grid. Every run below starts from the frozen RTL and the 1.47 GHz
grade's synthesis, constraints and flow, with the derivative's outline, the
24 bumps, the pins of run R fitted to the new edges (``flow/pin_plan_compact.txt``)
and its own spare plan. The figures are the flow's own: setup and hold from
the ECO's per-mode report on the flow's extraction, which equals sign-off's,
and the global-route figures from the route stage's last global route. An
edge over is a gcell edge over its adjusted capacity (GRT-9010), and the
share is the part of the die over what detailed routing can fill (GRT-9011),
0.2% in run R.

Runs
----

=====  ==========================================================  ============  ========  =======  =====  ======  =====
Run    Change                                                      Stage         Setup SS  Hold FF  Edges  Share   DRC
=====  ==========================================================  ============  ========  =======  =====  ======  =====
C1     floorplan A: the base's columns, west rows 10.80 um         final, ECO    -64.1     +2.7     10     3.0%    0
C2     LVT clock gates                                             final, ECO    -8.5      +3.1     1      3.1%    0
C3     the drain's control in a region at the east edge            final, ECO    +4.2      +2.7     2      1.4%    0
C4     floorplan B: weight stacks without a gap (11.52 um)         final, ECO    +13.6     +2.9     1      0.8%    870
C5     macros back to back keep 1.08 um                            final, ECO    +8.8      +2.4     4      0.9%    0
C6     setup repaired to +5 ps, route adjustment 0.22              final, ECO    +21.7     +2.6     7      2.3%    0
C7     floorplan C: the weight gap and its east mouth kept free    final, ECO    +20.7     +2.8     1      3.8%    0
C8     M4 adjustment 0.10                                          final, ECO    +14.1     +2.8     2      3.9%    0
C9     target density 0.50                                         final, ECO    +18.4     +2.8     1      3.8%    0
C10    hard blockage over the gap's rows                           placement     n/a       n/a      n/a    n/a     n/a
C11    soft blockage over the gap and both mouths                  final, ECO    +14.1     +3.1     2      4.3%    0
C12    M6 adjustment 0.05                                          route         n/a       n/a      2      4.3%    n/a
C13    the weight SRAMs' registers in their channels               final, ECO    +23.2     +2.7     0      1.5%    0
=====  ==========================================================  ============  ========  =======  =====  ======  =====

Each run adds its change to the one before, except C10, which was taken
back, and C12, whose setting had no effect and was taken back.

Floorplan A
-----------

Run C1 kept the 1.47 GHz grade's columns and took the 16.2 um of width out of
the west rows (14.04 to 10.80 um, two channels back to back) and the lane
region (49.57 to 36.61 um). The weight stacks kept the base's gap of
1.08 um between stacked macros, which the pin grid rounds to 2.88 um, so the
gap between the two weight stacks came to 7.2 um. Timing missed by 64 ps:
the repair behind the tree stopped early on one path it took to be out of
reach and left 672 ends failing, most of them lane stages within reach.

::

   [INFO RSZ-9960] The target was taken to be out of reach: at the pace of the first steps over 10 % of the period would stay missed.
   [INFO LPN-0116] The worst path runs from result_ready to u_drain.u_data_gate.u_cell/ENA, with slack -102.383.

The enable of the drain's data gate is an OR of the core reset and a
function of ``result_ready`` and the drain's control registers
(``active``, ``wait_count``, ``voxels_left``). Global placement had put those
registers near the register port, at x = 23 to 39 um, while the result
registers and the gate stand at x = 300 um, so the enable ran from the east
pin to x = 112 um and back. Run C2 swapped in the LVT clock gates, as the
1.55 GHz grade does, and the repair converged, but the enable still missed by
8.5 ps after the ECO. Run C3 keeps the drain's 60 control cells in a region
of the band at the east edge (x = 262 to 299 um), and met timing with
+4.2 ps. Its global routes kept two edges over, at x = 118 to 130 um in the
7.2 um gap between the weight stacks.

Floorplan B
-----------

Run C4 stacks the weight macros without a gap, which leaves 11.52 um between
the stacks. It met +13.6 ps, but the map and feature macros, back to back,
then touched, and the router left 870 M4 spacing violations along their
shared edge at x = 49.6 um. Run C5 keeps 1.08 um between macros back to back
(``MACRO_BACK_GAP``) and routed clean, with four edges a track over in the
band and at the gap's east mouth, and +8.8 ps against the aim of +10 ps.
Run C6 repairs setup to 5 ps beyond the uncertainty and takes the 1.55 GHz
grade's route adjustment of 0.22, and met +21.7 ps, but its new placement
left seven edges over, all at the east mouth of the gap.

Floorplan C
-----------

Runs C7 to C12 kept the gap for routing and moved the last edges about
without removing them. A soft blockage over the gap and its east mouth (C7)
left one M4 edge in the band, a cut of 0.10 on M4 (C8) left one M2 and one
M6 edge, a target density of 0.50 (C9) left one edge at the gap's west
mouth, and the share of the die over capacity rose to 3.8 to 3.9%. A hard
blockage over the gap's rows (C10) stopped detailed placement, because the
rows' fixed taps stood in it:

::

   [WARNING DPL-9532] 36 of them are fixed and lie under a placement blockage, first TAP_TAPCELL_ROW_354_12052.
   [ERROR DPL-0033] detailed placement checks failed during check placement.

Run C11 took a soft blockage over the gap and both its mouths, with the
spare plan moving its cluster points out of placement blockages, and left
two M6 edges at the west edge of ``u_weight_2``, on gcells that the macro
covers in part. A cut of 0.05 on M6 (C12) changed nothing, since the M6
straps already take 13.2% of its tracks, more than either cut.

The nets on those edges showed the cause. Global placement had put 250 of
the 256 write registers of each weight SRAM, and up to two thirds of its read
registers, west of the weight column, beside the loader, while the SRAMs'
pins face east. In run R the same registers stand east of the column, at a
median x of 139 um. So about 1,000 wires to each SRAM crossed the column on
M6, and 1,879 nets crossed it in run C9's placement against 1,085 in run R.
Run C13 keeps each weight SRAM's write and read registers, and the inverters
and buffers between them and its pins, in a region of the weight channel on
the pin side (783 cells a macro). 1,574 nets then cross the column, the last
global route ends with no edge over, the share falls to 1.5%, and the ECO
ends at +23.2 ps of setup at SS and +2.7 ps of hold at FF, with every flow
check passed:

::

   [INFO GRT-9011] Tightest area (127.7, 109.4) (130.0, 111.7) um: 119% of what detailed routing can fill; 1.5% of the die is above 100%.
   check_flow: all checks passed
   check_spares: ok    all 1829 spares are in the DEF and the netlist as the spare stage placed them, fixed, inputs on their tie nets and outputs open

The target density of 0.50 from run C9 stays in run C13's settings, since
run C13 was built with it, although on its own it did not lower the share.
The weight registers' regions were found last. Had they come first,
floorplan B might have closed without the soft blockage and the density
change, which was not tried.
