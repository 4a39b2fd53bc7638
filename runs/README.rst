Runs
====

Each row is a run that decided something. The figures are the flow's own
unless the row says sign-off. WNS and hold are the worst setup and hold slack
at the stage's corners, overflow is global-route overflow in tracks, DRC the
router's violation count, and area the standard-cell area without macros.

=======================================  ===============  ==========  ===========  ==========  ========  =====  ============  ===========================
Run                                      Stage reached    WNS (ps)    TNS (ps)     Hold (ps)   Overflow  DRC    Area (um2)    Record
=======================================  ===============  ==========  ===========  ==========  ========  =====  ============  ===========================
synthesis, LANES 8 and 4                 synthesis        0.2, 1.3    0            n/a         n/a       n/a    9,792, 7,333  ``01_lanes.rst``
first placement                          placement        -62         -3,929       +20         25        n/a    10,279        ``02_first_placement.rst``
run A, tree skew bound 30 ps             detailed route   +9 (SO)     0            +4.9 (SO)   0         0      12,700        ``03_clock_tree.rst``
run C, tree skew bound 40 ps             detailed route   +11         0            +5          0         0      12,700        ``03_clock_tree.rst``
run E, SRAM clock buffers at the driver  final, ECO       +14.2 (SO)  0            +2.3 (SO)   0         0      12,694        ``04_final.rst``
run F, M5 and M6 straps at 5.4 um        sign-off PASS    +13.4 (SO)  0            +7.8 (SO)   0         0      12,728        ``05_power_grid.rst``
run G, scan outputs gated by scan_en     sign-off PASS    +11.1 (SO)  0            +6.9 (SO)   0         0      12,601        ``06_scan_outputs.rst``
run H, scan_en at the shift period       final, ECO       +6.8        0            +8.9        0         0      n/a           ``08_scan_en.rst``
run I, scan_en budget on both clocks     sign-off FAIL    +7.4 (SO)   0            +0.1 (SO)   1         0      12,734        ``10_accumulator_regions.rst``
trial 1, regions of write registers      final, ECO       -56.3       n/a          +5.5        31        0      n/a           ``10_accumulator_regions.rst``
trial 2, regions with their inverters    final, ECO       +15.9       0            +6.7        0         0      n/a           ``10_accumulator_regions.rst``
run J, clean run with trial 2            sign-off FAIL    +15.9       0            +6.7        0         0      n/a           ``10_accumulator_regions.rst``
run K, regions released before the tree  sign-off PASS    +11.0 (SO)  0            +6.4 (SO)   0         0      12,652        ``11_closing.rst``
release run on run K's layout            release PASS     +11.0 (SO)  0            +6.4 (SO)   0         0      12,652        ``13_release.rst``
trials e0 to e9, SRAM clock offsets      clock tree       n/a         n/a          n/a         n/a       n/a    n/a           ``14_scan_order_and_sram_clocks.rst``
L1, scan order behind the tree           final, ECO       n/a         n/a          n/a         n/a       0      n/a           ``14_scan_order_and_sram_clocks.rst``
L2, hold repair without padding          final, ECO       +16.3 (SO)  0            -0.9 (SO)   n/a       0      n/a           ``14_scan_order_and_sram_clocks.rst``
L5, ECO hold margin 10 ps                final, ECO       +16.3 (SO)  0            +5.4 (SO)   1         0      n/a           ``14_scan_order_and_sram_clocks.rst``
run L, last global route of all nets     sign-off PASS    +15.3 (SO)  0            +5.1 (SO)   0         0      12,211        ``14_scan_order_and_sram_clocks.rst``
run L rebuilt from a clean clone         sign-off PASS    +15.3 (SO)  0            +5.1 (SO)   0         0      12,211        ``15_release_1_1.rst``
release run on run L's layout            release PASS     +15.3 (SO)  0            +5.1 (SO)   0         0      12,211        ``15_release_1_1.rst``
run M, spare cells                       final, ECO       +21.8 (SO)  0            +6.4 (SO)   0         0      12,457        ``16_spare_cells.rst``
fault cases on run L's layout            faults PASS      n/a         n/a          n/a         n/a       n/a    n/a           ``19_fault_cases.rst``
L6, ECO margin 2.5 ps on sign-off's RC   final, ECO       +15.3 (SO)  0            +2.5 (SO)   n/a       0      12,203        ``17_flow_extraction.rst``
trial of the metal-only ECO              ECO, sign-off    +21.8 (SO)  0            +3.0 (SO)   n/a       0      n/a           ``18_metal_eco_trial.rst``
run N, spares, ECO on sign-off's RC      sign-off PASS    +21.8 (SO)  0            +2.9 (SO)   0         0      12,452        ``20_release_1_2.rst``
run N rebuilt from a clean clone         sign-off PASS    +21.8 (SO)  0            +2.9 (SO)   0         0      12,452        ``20_release_1_2.rst``
release run on run N's layout            release PASS     +21.8 (SO)  0            +2.9 (SO)   0         0      12,452        ``20_release_1_2.rst``
run N, final checks on the flow's RC     final, ECO       +21.8       0            +2.9        0         0      12,452        ``21_final_checks_extraction.rst``
run R, ECO constraints behind the trees  sign-off PASS    +21.8 (SO)  0            +2.9 (SO)   0         0      12,452        ``21_final_checks_extraction.rst``
run O, 1.55 GHz with the 1.47 GHz flow   sign-off slack   -4.0 (SO)   -4.0 (SO)    +2.5 (SO)   0         0      n/a           ``22_speed_grade_1550.rst``
run P, clock gate copies, useful skew    clock tree       n/a         n/a          n/a         n/a       n/a    n/a           ``22_speed_grade_1550.rst``
run Q, LVT clock gates, +5 ps aim        final, ECO       +20.2       0            +2.8        1         0      n/a           ``22_speed_grade_1550.rst``
run S, route adjustment 0.22             release PASS     +20.5 (SO)  0            +2.8 (SO)   0         0      12,445        ``22_speed_grade_1550.rst``
run T, base's pins, whole constraints    sign-off PASS    +18.2 (SO)  0            +2.7 (SO)   0         0      12,410        ``22_speed_grade_1550.rst``
run R rebuilt from a clean clone         sign-off PASS    +21.8 (SO)  0            +2.9 (SO)   0         0      12,452        ``23_release_1_3.rst``
run T rebuilt from a clean clone         sign-off PASS    +18.2 (SO)  0            +2.7 (SO)   0         0      12,410        ``23_release_1_3.rst``
release run on run R's layout            release PASS     +21.8 (SO)  0            +2.9 (SO)   0         0      12,452        ``23_release_1_3.rst``
release run on run T's layout            release PASS     +18.2 (SO)  0            +2.7 (SO)   0         0      12,410        ``23_release_1_3.rst``
run C1, compact floorplan A               final, ECO       -64.1       n/a          +2.7        10        0      n/a           ``24_compact_derivative.rst``
run C2, LVT clock gates                  final, ECO       -8.5        n/a          +3.1        1         0      n/a           ``24_compact_derivative.rst``
run C3, drain control at the east edge   final, ECO       +4.2        0            +2.7        2         0      n/a           ``24_compact_derivative.rst``
run C4, floorplan B, weight stacks       final, ECO       +13.6       0            +2.9        1         870    n/a           ``24_compact_derivative.rst``
run C5, 1.08 um between macro backs      final, ECO       +8.8        0            +2.4        4         0      n/a           ``24_compact_derivative.rst``
run C6, setup to +5 ps, adjustment 0.22  final, ECO       +21.7       0            +2.6        7         0      n/a           ``24_compact_derivative.rst``
run C7, floorplan C, weight gap free     final, ECO       +20.7       0            +2.8        1         0      n/a           ``24_compact_derivative.rst``
run C8, M4 adjustment 0.10               final, ECO       +14.1       0            +2.8        2         0      n/a           ``24_compact_derivative.rst``
run C9, target density 0.50              final, ECO       +18.4       0            +2.8        1         0      n/a           ``24_compact_derivative.rst``
run C10, hard blockage in the gap        placement        n/a         n/a          n/a         n/a       n/a    n/a           ``24_compact_derivative.rst``
run C11, gap and both mouths free        final, ECO       +14.1       0            +3.1        2         0      n/a           ``24_compact_derivative.rst``
run C12, M6 adjustment 0.05              route            n/a         n/a          n/a         2         n/a    n/a           ``24_compact_derivative.rst``
run C13, weight registers in channels    final, ECO       +23.2       0            +2.7        0         0      n/a           ``24_compact_derivative.rst``
run C14, input port buffers in the ECO   sign-off PASS    +23.5 (SO)  0            +2.7 (SO)   0         0      12,502        ``25_release_1_4.rst``
release run on run C14's layout          release PASS     +23.5 (SO)  0            +2.7 (SO)   0         0      12,502        ``25_release_1_4.rst``
P3, leaves of 32 at 55 ps, 129.40 mW     power (SO)       n/a         n/a          n/a         n/a       n/a    n/a           ``26_power_recovery.rst``
Qa, P3 and VT recovery, 127.60 mW        power (SO)       +0.5        0            n/a         n/a       n/a    n/a           ``26_power_recovery.rst``
Qc, Qa and lanes held, 126.82 mW         power (SO)       +4.4        0            +1.8        n/a       n/a    n/a           ``26_power_recovery.rst``
Qo, lanes at 145.46 um, 126.60 mW        power (SO)       +10.3       0            +4.0        n/a       n/a    n/a           ``26_power_recovery.rst``
Qp, register port held                   final, ECO       -65.9       n/a          n/a         n/a       n/a    n/a           ``26_power_recovery.rst``
Qq, drain's control held, 127.79 mW      power (SO)       +10.5       0            +0.2        n/a       n/a    n/a           ``26_power_recovery.rst``
Qs, regions released, 125.85 mW          sign-off (pins)  +11.0 (SO)  0            +2.5 (SO)   0         0      12,318        ``26_power_recovery.rst``
run Qt, run R's pins, 125.63 mW          sign-off PASS    +11.0 (SO)  0            +4.1 (SO)   0         0      12,327        ``26_power_recovery.rst``
C15, lanes held, 128.81 mW               final, ECO       -1.3        n/a          +2.0        2         0      n/a           ``27_compact_rebuild.rst``
C16, accumulator held, 126.84 mW         final, ECO       +10.1       0            +4.2        0         0      n/a           ``27_compact_rebuild.rst``
C17, ports at each corner, 126.83 mW     final, ECO       +10.1       0            +4.2        0         0      n/a           ``27_compact_rebuild.rst``
C18, issue pipeline west, 127.03 mW      final, ECO       +7.3        0            +3.4        0         0      n/a           ``27_compact_rebuild.rst``
C19, density 0.55, 127.27 mW             final, ECO       +10.7       0            +4.1        2         0      n/a           ``27_compact_rebuild.rst``
C20, accumulator to 290 um, 127.09 mW    final, ECO       +11.0       0            +3.9        1         0      n/a           ``27_compact_rebuild.rst``
C22, 4.86 um channels, 127.39 mW         final, ECO       +8.1        0            +2.3        0         0      n/a           ``27_compact_rebuild.rst``
run C21, released, 126.83 mW             sign-off OPEN    +10.0 (SO)  0            +4.3 (SO)   0         0      12,458        ``27_compact_rebuild.rst``
U1, mended RTL, release 1.6's settings   sign-off FAIL    +11.1 (SO)  0            +2.9 (SO)   0         0      12,500        ``28_register_port_reset.rst``
U2, flip-flops sized down in the ECO     final, ECO       n/a         n/a          -2.7        0         0      n/a           ``28_register_port_reset.rst``
U3, flip-flops sized down at GR          final, ECO       +10.8       0            +3.0        0         0      n/a           ``28_register_port_reset.rst``
U4, logic sized down at GR too           global route     n/a         n/a          n/a         n/a       n/a    n/a           ``28_register_port_reset.rst``
run U, released, 126.42 mW               sign-off OPEN    +11.0 (SO)  0            +1.9 (SO)   0         0      12,440        ``28_register_port_reset.rst``
V1, mended RTL, SLVT 28.26%              sign-off FAIL    +16.9 (SO)  0            +2.9 (SO)   0         0      n/a           ``28_register_port_reset.rst``
run V, released, recovery at 6 ps        sign-off PASS    +6.0 (SO)   0            +2.9 (SO)   0         0      12,581        ``28_register_port_reset.rst``
run C23, released, 126.68 mW             sign-off OPEN    +11.0 (SO)  0            +4.4 (SO)   0         0      12,429        ``28_register_port_reset.rst``
C24, C23 with flip-flops sized down      sign-off FAIL    +11.0 (SO)  0            +4.0 (SO)   0         0      12,389        ``28_register_port_reset.rst``
W1, repair of failing ends, 126.25 mW    power (SO)       +10.3       0            +3.6        0         0      n/a           ``29_power_pricing.rst``
W2, W1 with setup aim 5 ps, 126.14 mW    power (SO)       +5.5        0            +3.3        0         0      n/a           ``29_power_pricing.rst``
W3, power priced, 124.97 mW              sign-off slack   +11.0 (SO)  0            +4.9 (SO)   0         0      n/a           ``29_power_pricing.rst``
W4, tree repair of failing ends          clock tree       -210.9      -20,388      n/a         n/a       n/a    n/a           ``29_power_pricing.rst``
C25, derivative priced, 126.39 mW        power (SO)       +10.9       0            +3.4        0         0      n/a           ``29_power_pricing.rst``
run W, released, 124.97 mW               sign-off PASS    +11.0 (SO)  0            +4.9 (SO)   0         0      12,304        ``29_power_pricing.rst``
release run on run W's layout            release PASS     +11.0 (SO)  0            +4.9 (SO)   0         0      12,304        ``29_power_pricing.rst``
=======================================  ===============  ==========  ===========  ==========  ========  =====  ============  ===========================

SO marks a figure from the sign-off command's timing group on extracted
parasitics. Run I failed on the crossings and record checks, and run J on
clock slew and IR drop, as their records say. Run M and run N share every
stage up to the routed design, and differ in the ECO's extraction and hold
margin, and run R shares them with run N and differs in the ECO's
constraints. Runs O to T are the 1.55 GHz grade, runs C1 to C22 the
compact derivative, and the others the 1.47 GHz grade. Rows P3 to Qs give
sign-off's power_mw beside the flow's setup and hold after the ECO; the
whole list of trials is in ``26_power_recovery.rst``, and run Qt is release
1.5's layout of the 1.47 GHz grade. Rows C15 to C22 give sign-off's
power_mw beside the flow's setup and hold after the ECO, and run C21, built
from C17's settings, is release 1.6's layout of the compact derivative; its
sign-off ends OPEN on the power goal alone, which ``signoff/pending``
lists. Run Qs passed its sign-off run, but its
pins had followed the new placement, so ``make compare-grades`` failed. For runs C1 to C13
overflow counts gcell edges a track over capacity at the route stage's last
global route. Run S was signed off and released too, but its pins differed
from run R's, so run T replaces it. ``signoff.csv`` holds the figures of the last whole sign-off
run with ``--record`` of each level, which the command's record check
compares against, and ``signoff_final.txt``, ``signoff_final_1550.txt`` and
``signoff_final_compact.txt`` their verdict lines (run W of release 1.8
and runs V and C23 of release 1.7, each a ``make signoff`` on a fresh clone
with an empty build folder). ``checks_final*.txt`` hold the project's own
checks of those runs, ``release_final*.txt`` the verdict lines of the
release runs on the same layouts, and ``hold_cells_1_8.txt`` and
``hold_cells_1_7_1550.txt`` and ``hold_cells_1_7_compact.txt`` their hold
cells. Rows U1 to C24 are release 1.7's layouts of the mended RTL, and rows
W1 to C25 release 1.8's trials of the 1.47 GHz grade's power; setup and
hold without (SO) are the flow's after the ECO, and rows W1, W2 and C25
give sign-off's power_mw. ``compare_grades_1_7.txt`` and
``compare_compact_1_7.txt`` compare the abstracts of release 1.7; the
files of earlier releases (``compare_*_1_3`` to ``_1_6``,
``hold_cells_1_0`` to ``_1_7``) stay as their runs left them. ``make_signoff_1_2.txt``
and ``release_final_1_2.txt`` are release 1.2's ``make signoff`` and release
run on run N, ``make_signoff_1_1.txt`` release 1.1's ``make signoff`` and
``closing_make_signoff.txt`` release 1.0's. ``hold_cells_1_0.txt`` to
``hold_cells_1_3.txt`` count the hold cells of run K, run L, run N and
run R, and ``hold_cells_1_3_1550.txt`` those of run T. ``faults_1_1.txt``
holds the verdict lines of the faults check on run L's layout. The row of
the final checks gives the flow's own slack check of run N's final views on
the flow's extraction, within 0.01 ps of sign-off's figures.
