# Bislig-SCE

Bislig-SCE is the sparse 3D convolution engine of a lidar perception SoC. It
runs one 3x3x3 submanifold convolution over a tile of up to 1,024 occupied
voxels, with 16 INT8 channels in and 16 out, and returns the 16 partial sums
of 24 bits of every voxel. It is one flat block, `bislig_sce`, in ASAP7:
eight MAC lanes, 25 SRAM macros and about 73,000 standard cells as placed,
about 1,850 of them spare cells for a metal-only fix, with full scan, clock
gating and its own power grid under the SoC's bumps. It comes in three
levels of the same RTL: the base at 1.47 GHz, a faster grade at 1.55 GHz on
the same outline, pins, grid and bumps, and a compact derivative of the
1.47 GHz block on an outline 9.7% smaller, with its own floorplan, pin
places, bumps and grid.

![Routed layout of run W, the 1.47 GHz grade of release 1.8: SRAM macros in light green, the spare clusters as dark green squares, the clock and other non-signal nets drawn by layer](doc/images/bislig_sce_layout.png)

![Standard cells of run W coloured by unit, with the planned regions of the lanes, the west band and the drain's control outlined (make unit-picture)](doc/images/bislig_sce_units.png)

![Routed layout of run C23, the compact derivative of release 1.7, drawn the same way; the grey boxes are the regions of the weight SRAMs' registers](doc/images/bislig_sce_compact_layout.png)

![Standard cells of run C23 coloured by unit, with the regions of lane 0, the register port, the drain's control and the issue pipeline outlined (make GRADE=compact unit-picture)](doc/images/bislig_sce_compact_units.png)

## Release 1.8

Release 1.8 lays out the 1.47 GHz grade again, as run W, so that it meets
its power goal, which release 1.7's run U missed (126.42 mW against
126.0 mW). Placement and every repair now price power from the floorplan on
(`POWER_PRICING` in [flow/config.mk](flow/config.mk), with the layout
tool's setting in `tools/`): the slack beyond each repair's target goes to
area and power, and placement lines the registers up for their clock leaves.
From the same netlist, run W draws 124.97 mW at the peak workload, with
0.53 mW less in the clock tree and 0.60 mW less in the other logic than run
U, and keeps every other target. The RTL, outline, pins, bumps, grid, spare
plan, modes, constraints, budgets, workload and SRAM estimates are release
1.7's. The run record
[runs/29_power_pricing.rst](runs/29_power_pricing.rst) gives the cause, the
trials and the sign-off runs.

The 1.55 GHz grade (run V) and the compact derivative (run C23) keep their
release 1.7 layouts and leave the pricing off: `make GRADE=1550 layout` and
`make GRADE=compact layout` at commit 267828c wrote their final DEFs again
byte for byte (73fa6aee45b8925c and dc07662a07f58969). Priced in a trial
(C25), the derivative drew 126.39 mW, still over the goal.

In that RTL, `reg_rst_n` reaches the register port's `reg_clk` side alone and holds `reg_ack` low; an access in flight is performed once
and acknowledged after the reset, and `rst_n` clears the handshake on both
sides. The interface (Resets) states what a request in flight does across
each reset. The testbench's `reg_reset` run writes CONTROL.start with
`reg_rst_n` falling in each cycle of the access, with the drain free and
stalled, and the tile-protocol model checks the same rule
([runs/28_register_port_reset.rst](runs/28_register_port_reset.rst)).

**The 1.47 GHz grade and the 1.55 GHz grade are signed off; the compact
derivative is not.** Run C23 draws 126.68 mW at the peak workload against
the goal of 126.0 mW, which stands in `signoff/pending`, so its sign-off run
ends OPEN on that goal alone, and a release run, whose bars allow nothing
open, fails on it. Every other target holds at every level. Two of the
project's checks outside `make signoff`, the layout correlation and the unit
spread, fail on run W and stand in `signoff/pending` too (see What is
open).

- `make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record` on a
  fresh clone of 267828c with an empty build folder built run W's final DEF
  (sha256 db8069832e1c451c, the same as trial W3's) and ended `SIGNOFF PASS
  bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  record`, with `goals 4 of 4 items passed` and `faults 10 of 10 items
  passed`, and every one of the project's own checks passed
  ([runs/signoff_final.txt](runs/signoff_final.txt),
  [runs/checks_final.txt](runs/checks_final.txt)).
- The release run, `signoff run signoff/bislig_sce.toml -j 6 --release` in
  that clone at d960979 with the records of this run, ended `SIGNOFF PASS
  bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with `faults 16 of 16 items passed` (the six tile-protocol faults among
  them, searched on one thread) and `record 22 of 22 items passed`
  ([runs/release_final.txt](runs/release_final.txt)). The run record gives
  the earlier release runs, one of which failed a model fault on two search
  threads.
- Runs V and C23 are release 1.7's sign-off runs, each a `make signoff` of
  the same kind: `SIGNOFF PASS bislig_sce_1550: 29 passed` on run V
  (73fa6aee45b8925c), and `SIGNOFF OPEN bislig_sce_compact (not signed
  off): 28 passed; open: goals` on run C23 (dc07662a07f58969), with `goals 2
  of 3 items passed` (power_mw 126.68, pending); each with `faults 10 of 10
  items passed` and every one of the project's own checks passed
  ([runs/signoff_final_1550.txt](runs/signoff_final_1550.txt),
  [runs/checks_final_1550.txt](runs/checks_final_1550.txt),
  [runs/signoff_final_compact.txt](runs/signoff_final_compact.txt),
  [runs/checks_final_compact.txt](runs/checks_final_compact.txt)). Their
  release runs, `signoff run signoff/NAME.toml -j 6 --release`, ended
  `SIGNOFF PASS bislig_sce_1550: 30 passed` on run V and `SIGNOFF FAIL
  bislig_sce_compact (not signed off): 29 passed; failed: goals` on run
  C23, the pending power row failing alone, each with `faults 16 of 16
  items passed` and `record 22 of 22 items passed`
  ([runs/release_final_1550.txt](runs/release_final_1550.txt),
  [runs/release_final_compact.txt](runs/release_final_compact.txt)).
- `make handoff` on run W's sign-off run wrote and read back every view,
  and its constraint check ended `68 paths agree with sign-off within
  0.1 ps once the reference pin is counted`, and `make GRADE=1550
  handoff` and `make GRADE=compact handoff` on runs V and C23 ended with the
  same line. Each hand-off SDC's reference pins are chosen with SS, TT and
  FF loaded.
- `make compare-grades` on run W's abstract and run V's: `PASS outline and
  385 pins equal; obstructions and other statements equal`
  ([runs/compare_grades_1_8.txt](runs/compare_grades_1_8.txt)), and `make
  compare-compact` on run W's and run C23's: `PASS smaller outline; 385
  pins with the same names, directions, uses and layers, the signal pins
  with the same shape sizes on the same edges in the same order`
  ([runs/compare_compact_1_8.txt](runs/compare_compact_1_8.txt)).

### The three levels

| Figure (sign-off runs) | 1.47 GHz grade (run W) | 1.55 GHz grade (run V) | Compact derivative (run C23) |
| --- | --- | --- | --- |
| Core clock in func | 0.680 ns | 0.645 ns | 0.680 ns |
| Outline | 325.62 x 217.08 um | 325.62 x 217.08 um | 309.42 x 206.28 um |
| Die area | 70,685.6 um2 | 70,685.6 um2 | 63,827.2 um2 (limit 63,830) |
| Utilization, routed | 67.2% | 67.6% | 74.7% |
| Bumps, VDD / VSS | 14 / 14 | 14 / 14 | 12 / 12 |
| Cells as placed | 73,211 | 73,226 | 74,331 |
| SLVT share | 4.1% (3,015 cells) | 4.7% (3,447 cells) | 4.1% (3,081 cells) |
| Standard-cell area | 12,304 um2 | 12,581 um2 | 12,429 um2 |
| Hold cells | 4,389 (369.9 um2) | 3,969 (308.0 um2) | 4,140 (347.6 um2) |
| Wire length | 868,836 um | 918,724 um | 944,088 um |
| Power at the peak workload (TT) | 124.97 mW (goal 126.0, met) | 138.91 mW | **126.68 mW (goal 126.0, open)** |
| Static IR drop, VDD | 1.75% (12.3 mV) | 1.54% (10.8 mV) | 1.67% (11.7 mV) |
| Static IR drop, VSS | 1.83% (12.8 mV) | 1.33% (9.3 mV) | 1.35% (9.4 mV) |
| Setup slack, SS / TT / FF | +11.0 / +128.6 / +183.1 ps | +6.0 / +119.4 / +161.8 ps | +11.0 / +106.4 / +156.2 ps |
| Hold slack, SS / TT / FF | +24.6 / +16.0 / +4.9 ps | +21.8 / +13.5 / +2.9 ps | +24.5 / +15.5 / +4.4 ps |
| clk insertion delay over every sink, SS / TT / FF | 339.6 / 255.8 / 213.0 ps | 340.0 / 258.7 / 216.5 ps | 321.9 / 242.5 / 204.2 ps |
| clk skew over every sink, SS / TT / FF | 43.5 / 32.7 / 31.2 ps | 29.6 / 26.0 / 27.3 ps | 35.5 / 28.5 / 30.0 ps |
| Worst distance to a spare flip-flop / spare gate | 22.1 / 21.5 um | 22.3 / 21.8 um | 24.8 / 24.4 um |
| Global-route usage, M4 / M5 / M6 / M7 | 22.0 / 15.8 / 22.3 / 22.7% | 23.5 / 16.9 / 23.6 / 19.9% | 26.4 / 19.3 / 28.5 / 22.6% |
| Die over what detailed routing can fill | 0.7% | 0.2% | 0.5% |
| Pair rate (cycles / pairs x 2) | 1.006 | 1.006 | 1.006 |

The slack is the worst of func and scan_shift at each corner, from each
level's `make signoff` on a fresh clone. Routed utilization counts the
standard cells as placed, hold cells and spares included, and the macros.
The global-route figures are the route stage's last global route, with no
gcell edge over capacity in any level. The hold cells are counted by `make
hold-report` on each sign-off run's netlist
([runs/hold_cells_1_8.txt](runs/hold_cells_1_8.txt),
[runs/hold_cells_1_7_1550.txt](runs/hold_cells_1_7_1550.txt),
[runs/hold_cells_1_7_compact.txt](runs/hold_cells_1_7_compact.txt)).
Coverage (99.7% of lines, 99.6% of branches), mutants (96.7%), scan shift
(17 chains), known state, equivalence, the rtl check, gate simulation, the
port budgets and signals on M1 to M7 pass in every level.

## How the levels are built

Every level is the same RTL, synthesized at its own clock, placed, given a
clock tree, routed, and closed by an ECO on the extracted wires of the
routed design (setup to the level's aim at SS, hold to 2.5 ps at FF), with
the spare clusters of its plan and full scan stitched by location.

- The 1.47 GHz grade ([flow/config.mk](flow/config.mk)) places its units by
  the data flow (`UNIT_REGIONS`,
  [flow/macro_place_units.tcl](flow/macro_place_units.tcl)): the eight lanes
  with the logic between their registers in the centre, between the weight
  channel and the accumulator channel, the register port, configuration
  registers and reset synchronizers beside their pins on the west edge, and
  the drain's control at the east edge beside the result port. The regions
  are released before the clock tree. From the floorplan on, placement and
  every repair price power (`POWER_PRICING`). The tree's leaves drive up to
  32 registers at a slew of 55 ps. Before detailed routing each flip-flop above
  size 1 goes down to it wherever its paths keep 11 ps of setup. The ECO
  repairs setup to 10 ps, and then
  [flow/power_recovery.tcl](flow/power_recovery.tcl) swaps each cell off the
  clock tree to the next higher threshold voltage wherever every path
  through it keeps 11 ps, leaving the 1,180 cells on the ports' paths as
  they are. The pins come from `flow/pin_plan.txt`, written from run R's
  final DEF.
- The 1.55 GHz grade ([flow/grade_1550.mk](flow/grade_1550.mk)) differs only
  in the period of clk in func, 0.645 ns, and in what its implementation
  chooses: synthesis at its own clock, LVT clock gates in place of the RTL's
  RVT ones, setup repaired to 5 ps, a global-route adjustment of 0.22, no
  unit regions, and threshold-voltage recovery behind the ECO with 6 ps
  kept. It keeps the base's outline, pins, bumps and grid, so `make
  compare-grades` finds the two abstracts equal.
- The compact derivative ([flow/grade_compact.mk](flow/grade_compact.mk),
  [flow/macro_place_compact.tcl](flow/macro_place_compact.tcl)) is the
  1.47 GHz block on a 309.42 x 206.28 um outline, 3:2 at 70% starting
  utilization, with 24 bumps. Its accumulator channels are 4.32 um wide
  (`MACRO_CHANNEL_ACC`) so that the lanes get 36.46 um of rows; the lanes,
  the register port, the drain's control, the pair issue and the accumulator
  with its issue pipeline and its banks' read registers are held in regions
  in global placement; it takes the 1.47 GHz grade's tree leaves and
  threshold-voltage recovery but keeps its flip-flop sizes; the ECO counts
  the ports' budgets from each corner's own register (`ECO_PORT_CORNERS`);
  and its spare plan is its own
  (61 clusters of the same mix). The specification's section on the compact
  derivative derives the outline, bumps, channels and routing demand.

### Spare cells

The plan is the section on spare cells of the specification. Each of the 60
clusters holds 31 cells: four LVT scan flip-flops with an AND2 each for a
synchronous clear, NAND2, NOR2, inverters, AOI21, AOI22, OAI21, OAI22, XOR2,
XNOR2, an AO22 with an inverter as the 2:1 select, BUFx2 and BUFx4, and its
own tie-high and tie-low cells. The clusters are spread over the row regions
of the floorplan and weighted to the logic: 15 in the band between the macro
banks (csr, the register port, pair issue and drain), 12 in the lane region,
5 around the compactor and probe, and two in each SRAM channel. They cost
1.98% of the standard-cell area and 0.81 uW of leakage at TT. A stage of its
own places them after global placement, fixed and dont_touch, with inputs
tied, outputs open and the flip-flops' clock, scan enable and scan input
tied low. `make layout` fails unless every spare reaches the final DEF and
netlist unchanged, and `make check-spare-reach`, one of the project's
checks, measures every flip-flop's distance to a spare flip-flop and every
logic cell's to a spare gate.

### Metal-only ECO

`make layout-metal-eco ECO_CHANGE=FILE` reads the routed base, takes spares
into service as a committed change file says (pins joined to nets and
connections cut, in the design's names), refuses a change that would add,
remove, move or resize a cell, routes only the changed nets, and writes the
final views into a folder of their own. The integration notes describe what
a fix must bring, the steps and the checks. The trial in `tests/eco/` adds a
sticky status bit (STATUS bit 10, set while a result beat waits and cleared
with the error bits), with its flip-flop by the result port and its read
path by the register file 277 um to the west. On run N it used 14 spares in
4 clusters, one flip-flop among them on the clock leaf
`clknet_leaf_279_clk`, and rerouted the 27 changed nets and no other. Its
own sign-off configuration, frozen to run N's DEF, passed frozen, equiv,
routing, lvs, drc, electrical and slack in both modes at every corner
(`SIGNOFF PARTIAL`, as every run with `--only` ends), and the clock check
counted the new sink among 18,137 (see
[runs/18_metal_eco_trial.rst](runs/18_metal_eco_trial.rst)). `make
eco-trial` repeats all of it. Its change file is written in the net names
of run R, on which it last ran, at commit 02bf5f3 (release 1.3), with the
same result (27 nets rerouted and no other, the same seven groups
passing); it was not run on the layouts of release 1.7, whose net names it
may not match. The trial's RTL is not merged.


## Targets and results

The figures come from the sign-off runs of runs W, V and C23 and from the
project's own checks on the same layouts (`make signoff-checks`), unless
the row names another check. The compact derivative's targets are the
1.47 GHz grade's but for its outline.

| Target | Limit | 1.47 GHz grade (run W) | 1.55 GHz grade (run V) | Compact derivative (run C23) | Status |
| --- | --- | --- | --- | --- | --- |
| Clock | core 0.680 ns (0.645 ns for the 1.55 GHz grade), 250 MHz register port, 200 MHz shift | met in func and scan_shift at SS, TT and FF | the same | the same | closed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | slack >= 0 | +11.0 ps (aim +10 ps) | +6.0 ps (aim +5 ps) | +11.0 ps (aim +10 ps) | closed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.9 ps at FF, +24.6 ps at SS | +2.9 ps at FF, +21.8 ps at SS | +4.4 ps at FF, +24.5 ps at SS | closed |
| Port budgets | streams 300 ps, register port 1.6 ns, scan 20% | met | met | met | closed |
| Core clock insertion delay, every sink | at most 380 ps | 339.6 / 255.8 / 213.0 ps at SS / TT / FF | 340.0 / 258.7 / 216.5 ps | 321.9 / 242.5 / 204.2 ps | closed |
| Core clock skew, every sink | at most 60 ps | 43.5 / 32.7 / 31.2 ps | 29.6 / 26.0 / 27.3 ps | 35.5 / 28.5 / 30.0 ps | closed |
| SLVT share | at most 28% of cells | 4.1% (3,015 of 73,211) | 4.7% (3,447 of 73,226) | 4.1% (3,081 of 74,331) | closed |
| Hold cells | at most 6,300 | 4,389 | 3,969 | 4,140 | closed |
| Static IR drop at peak workload | 2.4% per rail (3% at 1.25 times power) | 1.75% on VDD (12.3 mV), 1.83% on VSS (12.8 mV) at 124.97 mW, estimate | 1.54% on VDD (10.8 mV), 1.33% on VSS (9.3 mV) at 138.91 mW, estimate | 1.67% on VDD (11.7 mV), 1.35% on VSS (9.4 mV) at 126.68 mW, estimate | closed |
| Power at the peak workload, 1.47 GHz grade and derivative | goal at most 126.0 mW (TT, locked workload, SRAM estimates) | 124.97 mW | not a goal (138.91 mW) | 126.68 mW | met in run W, **open** in run C23 |
| Outline | 325.62 x 217.08 um (70,680 to 70,690 um2); the derivative at most 63,830 um2 | 70,685.6 um2 | 70,685.6 um2 | 63,827.2 um2 | closed |
| Spare cells | every flip-flop within 40 um of a spare flip-flop, every logic cell within 30 um of a spare gate | 22.1 um and 21.5 um | 22.3 um and 21.8 um | 24.8 um and 24.4 um | closed |
| Pair rate | cycles / (pairs x P) at most 1.05 | 1.006 (44,798 cycles, 22,264 pairs, P = 2) | 1.006 (44,797 cycles) | 1.006 (44,798 cycles) | closed |
| Routing | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, DRC and LVS pass | the same | the same | closed |
| Scan | full scan, 17 chains | 18,183 scan flip-flops, 16 chains on clk and one of 73 on reg_clk; shift simulation passes | the same | the same | closed |
| Testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passes (bench, coverage and mutants groups) | passes | passes | closed |
| Equivalence and gate simulation | final netlist equal to the RTL | proved with scan_en at 0; the bench passes on both netlists | the same | the same | closed |
| Known state after reset | no control output unknown | passes on the RTL and on the final netlist | the same | the same | closed |

The IR maps of the peak workload are
[doc/images/bislig_sce_ir.png](doc/images/bislig_sce_ir.png),
[doc/images/bislig_sce_1550_ir.png](doc/images/bislig_sce_1550_ir.png) and
[doc/images/bislig_sce_compact_ir.png](doc/images/bislig_sce_compact_ir.png),
drawn from the sign-off runs, and the grid is described in
[doc/power_grid.rst](doc/power_grid.rst). The 1.55 GHz grade's layout is
[doc/images/bislig_sce_1550_layout.png](doc/images/bislig_sce_1550_layout.png),
and its cells by unit
[doc/images/bislig_sce_1550_units.png](doc/images/bislig_sce_1550_units.png).

## Hand-off

`make handoff`, run after `make signoff`, writes the views of the final
layout into `build/handoff/`, `make GRADE=1550 handoff` those of the
1.55 GHz grade into `build/1550/handoff/`, and `make GRADE=compact handoff`
those of the compact derivative into `build/compact/handoff/`: the GDS, the
LEF abstract, Liberty at SS, TT and FF, the routed scan-inserted netlist, the
DEF, SPEF of each corner, the standalone SDC of func and of scan_shift, the
scan chain file, the bump table and the IR drop of every supply pin. The
SPEF files are sign-off's own extraction from the sign-off run of the same
layout, and every view is keyed on the content of its inputs. Each timing
view is written in a session of its own corner. The hand-off reads every
timing and abstract view back, and times both SDC files, with the sign-off
installation hidden, against the sign-off run's slack on one input and one
output path of each interface. `make compare-grades` holds the two grades'
abstracts to the same outline and pins, and `make compare-compact` holds the
derivative's to a smaller outline with the same pins on the same edges in
the same order. The integration notes in
[doc/integration.rst](doc/integration.rst) say what the SoC must do with
them, and what it takes from each grade.

## What is open

`signoff/pending` holds the compact derivative's power goal, so that level
is not signed off, and two of the project's own checks that fail on run W,
the layout correlation and the unit spread (below). These limits of the
evidence remain:

- Power. Run C23 draws 126.68 mW at the peak workload against the goal of
  126.0 mW. Sized down before detailed routing (run C24) it drew 126.23 mW
  but left 18 pins over the slew limit at SS, which the size check does not
  read, and priced as the 1.47 GHz grade (trial C25) it drew 126.39 mW, so
  the derivative keeps run C23. Its channels and band spread the
  accumulator's write side and logic out, as in release 1.6. Run W meets
  the 1.47 GHz grade's goal by 1.03 mW. Power and IR drop rest on the
  specification's SRAM power estimates (scaled by 1.55 / 1.47 for the fast
  grade) and on the typical-only SRAM views, so they are estimates, and
  paths through the SRAMs are timed on those views with a 10% derate.
- Priced placement lines the registers up for their leaves, and run W's
  clock skew at SS is 43.5 ps against run U's 33.2 ps (limit 60 ps); its
  VSS drop is 1.83% against 1.38%, at a buffer of the tree's upper levels
  (limit 2.4%).
- Run Qt (release 1.5), run T (release 1.3) and run C21 (release 1.6) are no
  longer delivered: they carry the register port that performs an access
  twice across `reg_rst_n` alone. Run U (release 1.7) is replaced by run W.
  Their records stay in `runs/`.
- The testbench runs at the rated clocks only. Its register transfers fail
  an access of more than 12 cycles (16 after a reset), which the interface
  allows with clk at 5.000 ns (up to 13 and 19 edges); the access bounds at
  other clock periods were measured in a simulation outside the tree.
- The tile-protocol model explores a host that drops `reg_req` in a reset
  with one reset pin pulsed at a time; with both pulsed the search had not
  ended after 15 million states, so that combination is checked only in
  the power-up reset and in the testbench.
- `make unit-spread UNIT_ARGS=--check` on run W fails on 6 of 72 units,
  the write sides of the coordinate list, map bank 0 and the four weight
  banks, of whose registers 1% to 70% stand in the channel that the plan
  gives them. It was not run on runs V and C23; on release 1.6's layouts it
  failed on six wrapper sides of run C21 and on 19 units of run T, whose
  plan the 1.55 GHz grade still does not hold.
- `make layout-correlation` on run W fails: with each mode's own
  constraints the flow reads one worst hold end at SS 2.93 ps better than
  sign-off, over the ECO's hold margin of 2.5 ps
  (`u_probe.g_skid[1].slot_key[73]` SI from `scan_in[13]`, a port path,
  30.39 ps at sign-off, where SS hold binds at 24.57 ps), and with the
  layout's constraints, which
  the ECO reads, 0.60 ps. At FF, where hold binds, it reads no worst end
  more than 0.10 ps better. It was not run on runs V and C23.
- Hold has 4.9 ps of margin at FF in the 1.47 GHz grade, 2.9 ps in the
  1.55 GHz grade and 4.4 ps in the derivative. In run W the flow's per-mode
  report read 4.89 ps where sign-off reads 4.94 ps. The ECO keeps 2.5 ps on
  an extraction that equals sign-off's apart from the date line, and 2 ps
  of that is a choice, not a measurement.
- The 1.55 GHz grade keeps 1 ps of setup beyond its aim of 5 ps in the
  threshold-voltage recovery; run V ends at +6.0 ps at SS.
- The grades' ECOs leave `ECO_PORT_CORNERS` off and keep the cells on the
  ports' paths out of the recovery (1,180 in run W). The ECO loads both
  corners in one session, so each clock's reference pin is chosen once for
  both, where sign-off chooses one a corner.
- The clock gates' places, copies and subtrees are the tree builder's, and
  the tree's first branch stands west of the die centre where the plan had
  a root at the centre.
- Most remaining hold cells sit on the SRAM write data, about one an input,
  because the SRAM's hold outlasts its flip-flop's clock to output at FF.
- The spare flip-flops stand outside the scan chains, so a spare taken into
  service is not shifted. The metal-only ECO's trial last ran on run R
  (above); the levels of this release have no trial of their own.
- The rtl check rests the lane sums on 20,000 random cycles, and the DRC
  deck runs on a sample of the die's windows.
- `make handoff` needs a sign-off run of the same layout, and its
  constraint check needs user namespaces (`unshare`). The reference pin of
  the hand-off SDC files is one pin for all corners.
- The clock skew fault reads the flow's parasitics, since a copy of the
  project holds no sign-off run's. The bad inputs of the hand-off constraint
  check and of the slack correlation, and the two faulty configurations of
  the accumulate loop model, are not listed as faults
  ([checks/README.rst](checks/README.rst) gives the reasons).
- Four mutant survivors change nothing at the pins (see the run records).
- The six model faults of every level now run the search on one thread, so
  that each reports the same property in every run; the release runs of
  runs V and C23 (release 1.7) ran them on two threads, and were not run
  again with the new commands.
- The ID register's revision field still reads 0x01, as the interface
  gives it, so software cannot tell the mended register port from the
  previous one by ID.

The run records in [runs/](runs/README.rst) give the deciding runs, and the
specification in [doc/](doc/specification.rst) derives the main sizes and
margins.

## Building

The test command, which CI runs, is

    make ci

It runs the testbench, coverage and mutants through the sign-off command,
synthesis, the layout from the netlist through detailed routing to the final
views with the floorplan and flow checks, the equivalence of the final
netlist to the RTL, and the early sign-off run on the placed design, all of
the 1.47 GHz grade. It ends with a line that counts the passed and failed
steps. The landing checks (`.ci/run`) on a clean clone of commit 97c3b24
with an empty home folder printed `6 passed, 0 failed` in 35 minutes, with
a sign-off run sharing the machine, and rebuilt run W's final DEF (sha256
db8069832e1c451c) on the way; later commits change documents, records,
log excerpts and `signoff/pending`'s rows of the project's own checks only.
Other targets:

Every target builds the 1.47 GHz grade in `build/`, with `GRADE=1550`
the 1.55 GHz grade in `build/1550/`, from its settings in
`flow/grade_1550.mk`, and with `GRADE=compact` the compact derivative in
`build/compact/`, from `flow/grade_compact.mk`; `make GRADE=1550 signoff`
and `make GRADE=compact signoff` sign them off with
`signoff/bislig_sce_1550.toml` and `signoff/bislig_sce_compact.toml`.

| Command | What it does |
| --- | --- |
| `make synth` | synthesizes the RTL into `build/synth/bislig_sce.v` |
| `make layout` | places, builds the clock tree, routes and writes the final views into `build/layout/results/asap7/bislig_sce/eco/` |
| `make signoff` | rebuilds everything and runs the whole sign-off and the project's own checks |
| `make signoff-checks` | the project's own checks alone, on the built layout and its sign-off run |
| `make checks` | the project's own checks: scan shift, four-state reset, clock tree, SLVT share, spare reach |
| `make checks-faults` | shows each of those checks failing on a bad input |
| `make handoff` | after `make signoff`: writes and checks the hand-off views in `build/handoff/` |
| `make all` | `make signoff`, then `make handoff` |
| `make grid-doc` | prints the tables of the grid description and draws the IR map into `build/docs/`, naming the run from `runs/` |
| `make grid-doc-bad` | shows both generators of `make grid-doc` refusing another level's name and another level's verdict lines |
| `make compare-grades` | compares the hand-off abstracts of the two speed grades (`COMPARE_FIRST`, `COMPARE_SECOND`): it fails where the outline, the pin list or a pin's direction, use, layer or shapes differ, and reports obstructions by layer and other statements |
| `make compare-grades-bad` | shows the comparison failing on copies of the first abstract with one pin shape moved by a track and one pin removed |
| `make layout-correlation` | times sign-off's worst setup and hold ends of func and scan_shift in the flow, with each mode's own constraints and with the layout's, and compares the slack end by end with a sign-off run of the same layout |
| `make slack-classes` | prints the setup slack of the lane, stream-enable and accumulator path classes at SS from the sign-off run |
| `make power-classes` | breaks a sign-off run's power down by cell class and by unit (`POWER_RUN`, by default the level's run) and checks the sums against its `report.json` |
| `make power-classes-bad` | shows the power breakdown failing on a missing, empty or garbled table, a row that the netlist lacks, a garbled netlist and a total that does not reconcile |
| `make compare-compact` | compares the compact derivative's hand-off abstract with the 1.47 GHz grade's: it fails unless the outline is smaller and the pins have the same names, directions, uses, layers and shape sizes, on the same edges in the same order |
| `make compare-compact-bad` | shows that comparison failing on a copy of the derivative's abstract with two west pins exchanged and on an outline that is not smaller |
| `make pin-plan` | writes `flow/pin_plan.txt`, the 1.47 GHz grade's signal pins, which the 1.55 GHz grade keeps; with `GRADE=compact`, `flow/pin_plan_compact.txt`, the same pins fitted to the derivative's edges |
| `make unit-spread` | reports where each unit's cells stand in the final layout against its region in `flow/unit_regions.txt`, into `build/layout/unit_spread.txt`; `UNIT_ARGS=--check` fails on a flagged unit |
| `make unit-picture` | draws the final layout's standard cells coloured by unit into `build/docs/unit_placement.png` |
| `make unit-spread-bad` | shows that report failing on a missing DEF, a garbled component, plans that do not fit the DEF, and `--check` on a unit outside its region |
| `make unit-wire` | reports each unit's switched wire (half-perimeter times toggle rate) in the final layout at the peak workload's activity from sign-off, and estimates its change when units are moved rigidly into their regions (`UNIT_MOVES`, `UNIT_OVERRIDE`), into `build/layout/unit_wire.txt`. The estimate is not a placement |
| `make unit-wire-bad` | shows that report failing on missing, garbled or sparse inputs, a pin of a missing component and a move of no unit |
| `make bumps` | writes the bump table and sign-off's feed points from the outline (with `GRADE=compact`, the derivative's) |
| `make layout-spare-plan` | derives the spare clusters from a floorplan and a placement (`SPARE_PLAN_PLACED`, `SPARE_PLAN_SOURCE`) |
| `make hold-report` | counts the hold cells of the sign-off run's netlist by the pin where each string ends, and the scan hops |
| `make synth-eco` | applies an ECO's RTL patch (`ECO_PATCH`, by default the trial's) to a copy of the RTL and synthesizes it as the ECO's reference |
| `make layout-metal-eco` | wires a change file (`ECO_CHANGE`) into the spare cells of a routed base (`METAL_ECO_BASE`) with metal and vias alone, see the integration notes |
| `make layout-metal-eco-bad` | shows the metal-only ECO refusing the bad change files of `tests/cases/` |
| `make eco-trial` | runs the trial's patched synthesis and metal-only ECO on the final layout, its sign-off groups and the clock check with its new sink |
| `make layout-check-spares` | holds the final layout to the spare plan (it ends `make layout`); `make layout-check-spares-bad` shows it failing |
| `make deps` | installs the packages that the landing checks, `make model` and the release run use beyond the machine's tools (`.ci/install --release`) |
| `make model` | checks the two Murphi protocol models (outside CI; needs the Debian package rumur, which `make deps` installs), or the configurations that `MODEL_CONFIGS` names |
| `make cases` | writes the testbench's cases from the reference model |

The sign-off configuration lists the bad inputs of the project's own checks
as faults, so the faults check of every sign-off run plants each one in a
copy of the project and its build and sees its check fail. Ten of them run
in every sign-off run and the six of the tile-protocol model only with
`--release`. The list and the line that each check must print are in
[checks/README.rst](checks/README.rst), and the run in
[runs/19_fault_cases.rst](runs/19_fault_cases.rst).

On a new machine, run `make deps` once before a release run or
`make model`. It runs `.ci/install --release`, which installs the Python
package docutils, if it is missing, and the Debian package rumur with
`apt-get` (through `sudo` unless you are root). The landing checks run
`.ci/install` without `--release`, which installs docutils alone.

`build/` may be a link to a folder of your own. Every result is rebuilt from
the committed files. Each synthesis and layout stage runs only when the
content of its inputs or settings changed, so a checkout with new dates
rebuilds nothing.

## Tools

The project needs the installed `signoff` command, which is its sign-off
(configuration in `signoff/`), OpenROAD-flow-scripts with the ASAP7 platform,
OpenROAD, Verilator and KLayout, Python 3.11, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
which also gives their versions and the step that each one runs.

## Contents

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file; `sim/` holds the models of the three SRAM shapes |
| `tb/`, `model/`, `tests/` | the testbench, the Python reference model and the cases it writes, the benches and bad inputs of the project's own checks, and the metal-only ECO's trial (`tests/eco/`) |
| `murphi/` | the protocol models of the accumulate loop and the tile protocol |
| `constraints/` | the SDC of each mode (func, scan_shift) and of the flow and hand-off, and in `constraints/1550/` those of the 1.55 GHz grade; the compact derivative uses the 1.47 GHz grade's |
| `flow/` | the layout's settings and scripts: floorplan, macros, pins, power grid, bumps, spare cells, scan, clock tree, routing, extraction, ECO, metal-only ECO and checks; `grade_1550.mk` holds the 1.55 GHz grade's settings and `pin_plan.txt` its pins, and `grade_compact.mk`, `macro_place_compact.tcl`, `outline_compact.mk`, `bumps_compact.csv`, `pin_plan_compact.txt` and `spare_plan_compact.txt` the compact derivative's |
| `checks/` | the project's own checks beside sign-off |
| `signoff/`, `designs/` | the sign-off configuration and locked limits of each level, their feed points, the list of open items, and the 1.55 GHz grade's design file |
| `doc/` | the specification, the interface, the design review, the protocol models and the integration notes |
| `runs/` | the table of deciding runs, their records, and the figures of the last whole sign-off run |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
