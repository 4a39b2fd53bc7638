# Bislig-SCE

Bislig-SCE is the sparse 3D convolution engine of a lidar perception SoC. It
runs one 3x3x3 submanifold convolution over a tile of up to 1,024 occupied
voxels, with 16 INT8 channels in and 16 out, and returns the 16 partial sums
of 24 bits of every voxel. It is one flat block, `bislig_sce`, in ASAP7 at
1.47 GHz: eight MAC lanes, 25 SRAM macros and 73,182 standard cells as
placed, 1,860 of them spare cells for a metal-only fix, with full scan, clock
gating and its own power grid under the SoC's bumps.

![Routed layout of run N: SRAM macros in light green, the spare clusters as dark green squares, the clock and other non-signal nets drawn by layer](doc/images/bislig_sce_layout.png)

## Release 1.2

Release 1.2 is the layout of run N, built by `make layout` from commit
d772d84 and every later commit up to the release, with its documents and
records at the release commit a685586. It adds 60 clusters of spare
cells to the base layout and a scripted metal-only ECO stage that wires
them in, proved on a trial change that is not released. The flow's final
views and ECO now extract their wires as sign-off does, and the ECO's hold
margin comes from the measured correlation with sign-off. The RTL is
unchanged (frozen at 548d82c), and so is the function.

- `make signoff THREADS=8` on a fresh clone of commit 4744a8f with an empty
  build folder rebuilt run N's final DEF byte for byte (sha256
  a90a898d5ef2afaa) and ended `SIGNOFF PASS bislig_sce: 30 passed; not
  applicable: frozen, antenna, rebuilt, levels`, with `record 22 of 22 items
  passed` and `faults 10 of 10 items passed`, and every one of the project's
  own checks passed ([runs/make_signoff_1_2.txt](runs/make_signoff_1_2.txt),
  [runs/checks_final.txt](runs/checks_final.txt)); it took 53 minutes.
- The figures of `runs/signoff.csv` come from the whole sign-off run with
  `--record` on run N in the working build
  ([runs/signoff_final.txt](runs/signoff_final.txt)), which ended
  `SIGNOFF PASS bislig_sce: 29 passed`. It ran before `make signoff`,
  because the record check of that run compares with the committed file.
- The release run, `signoff run signoff/bislig_sce.toml -j 6 --release`, on
  run N's layout with `signoff/pending` empty, ended `SIGNOFF PASS
  bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels`
  ([runs/release_final.txt](runs/release_final.txt)). Its faults check
  planted all fifteen fault cases, the five of the tile protocol model among
  them, and each failed as it must.
- `make handoff` on the release run wrote and read back every view, and its
  constraint check ended `68 paths agree with sign-off within 0.1 ps once the reference pin is counted`.

The layout picture above is drawn from run N's final DEF by `make layout`,
and the IR map and the tables of [doc/power_grid.rst](doc/power_grid.rst)
come from the release run on it.
The record [runs/20_release_1_2.rst](runs/20_release_1_2.rst) gives the
release runs, and the records 16 to 19 in [runs/](runs/README.rst) give the
spare cells, the extraction, the ECO trial and the fault cases.

| Figure (sign-off runs) | Release 1.1 (run L) | Release 1.2 (run N) |
| --- | --- | --- |
| Cells as placed | 71,751 | 73,182 |
| Spare cells | none | 1,860 in 60 clusters (242.3 um2) |
| Hold cells | 5,160 (423.2 um2) | 4,717 (403.4 um2) |
| Standard-cell area | 12,211 um2 | 12,452 um2 |
| Wire length | 911,676 um | 912,090 um |
| Power at the peak workload (TT) | 131.8 mW | 131.8 mW |
| Static IR drop, VDD | 1.60% (11.2 mV) | 1.55% (10.9 mV) |
| Static IR drop, VSS | 1.32% (9.2 mV) | 1.19% (8.3 mV) |
| Setup slack at SS | +15.3 ps | +21.8 ps |
| Hold slack at FF / SS | +5.1 / +13.2 ps | +2.9 / +12.2 ps |
| clk insertion delay over every sink, SS / TT / FF | 333.9 / 256.3 / 214.2 ps | 345.7 / 259.9 / 212.0 ps |
| clk skew over every sink, SS / TT / FF | 28.8 / 26.9 / 28.8 ps | 30.1 / 26.2 / 25.1 ps |
| SLVT share | 17.8% | 17.0% |
| Worst distance to a spare flip-flop / spare gate | none | 22.6 / 21.8 um (limits 40 / 30 um) |

Hold margin at FF fell by 2.2 ps, to +2.9 ps, because the ECO now aims at
2.5 ps on sign-off's own extraction in place of 10 ps on the layout tool's,
which read the worst hold ends up to 6.1 ps better than sign-off (see
[runs/17_flow_extraction.rst](runs/17_flow_extraction.rst)). It therefore
inserted 9 hold buffers on run N where release 1.1's ECO inserted 167.
Setup gained 6.5 ps, because resizing, detailed placement and repair work
around the fixed clusters and the worst path moved to a lane sum register.
Insertion delay at SS rose by 11.8 ps and stays 34 ps under the limit. The
hold cells are counted by `make hold-report` on the netlist that each
sign-off run read ([runs/hold_cells_1_1.txt](runs/hold_cells_1_1.txt),
[runs/hold_cells_1_2.txt](runs/hold_cells_1_2.txt)), and stay under the aim
of 6,300.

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
eco-trial` repeats all of it. The trial's RTL is not merged.

### Earlier releases

Release 1.1 is the layout of run L (built from commit a5e68fa, documents and
records at afab712). It ordered the scan chains behind the clock tree, leaf
by leaf, clocked the 25 SRAMs as sinks of the register tree, and repaired
hold only where it missed, which took the hold cells from 12,591 to 5,160
([runs/15_release_1_1.rst](runs/15_release_1_1.rst)). Release 1.0 is the
layout of run K (commit 0369f65, documents and records at 0ea36e9). Judged
over every leaf sink of clk, as the project's clock check now does, release
1.0 misses the skew limit of 60 ps (90.0 ps at SS), which release 1.1
closed. `make layout` still builds each of them from its own commit.

## Targets and results

The figures come from the whole sign-off run on run N and from the project's
own checks on the same layout (`make signoff-checks`), unless the row names
another check.

| Target | Limit | Result | Status |
| --- | --- | --- | --- |
| Clock | 1.47 GHz (0.680 ns) core, 250 MHz register port, 200 MHz shift | met in func and scan_shift at SS, TT and FF | closed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | slack >= 0 | +21.8 ps | closed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +2.9 ps at FF, +12.2 ps at SS | closed |
| Port budgets | streams 300 ps, register port 1.6 ns, scan 20% | met; port registers within 12.1 ps of the mean arrival | closed |
| scan_en at the shift clock | 1.0 ns budget, 5.0 ns period | met in scan_shift at every corner | closed |
| Core clock insertion delay, every sink | at most 380 ps | 345.7 ps at SS, 259.9 ps at TT, 212.0 ps at FF | closed |
| Core clock skew, every sink | at most 60 ps | 30.1 ps at SS, 26.2 ps at TT, 25.1 ps at FF | closed |
| SLVT share | at most 28% of cells | 17.0% (12,413 of 73,182) | closed |
| Static IR drop at peak workload | 2.4% per rail (3% at 1.25 times power) | 1.55% on VDD (10.9 mV), 1.19% on VSS (8.3 mV) at 131.8 mW, estimate | closed |
| Outline | 325.62 x 217.08 um (70,680 to 70,690 um2) | 70,685.6 um2, 67.4% utilization as routed | closed |
| Spare cells | every flip-flop within 40 um of a spare flip-flop, every logic cell within 30 um of a spare gate | 22.6 um and 21.8 um; 1,860 spares, 1.98% of the cell area | closed |
| Pair rate | cycles / (pairs x P) at most 1.05 | 1.006 (44,798 cycles, 22,264 pairs, P = 2) | closed |
| Routing | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, DRC and LVS pass | closed |
| Scan | full scan, 17 chains | 18,184 scan flip-flops, 16 chains of 1,131 to 1,132 on clk and 73 on reg_clk, ordered by leaf; shift simulation passes | closed |
| Testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.6% branches; 29 of 30 and 17 of 20 | closed |
| Equivalence and gate simulation | final netlist equal to the RTL | proved with scan_en at 0; the bench passes on both netlists | closed |
| Known state after reset | no control output unknown | passes on the RTL and on the final netlist | closed |

The IR map of the peak workload is [doc/images/bislig_sce_ir.png](doc/images/bislig_sce_ir.png),
drawn from the release run on run N (1.94% on VDD and 1.49% on VSS at 1.25 times the power,
against 3%), and the grid is described in
[doc/power_grid.rst](doc/power_grid.rst).

## Hand-off

`make handoff`, run after `make signoff`, writes the views of the final
layout into `build/handoff/`: the GDS, the LEF abstract, Liberty at SS, TT
and FF, the routed scan-inserted netlist, the DEF, SPEF of each corner, the
standalone SDC of func and of scan_shift, the scan chain file, the bump table
and the IR drop of every supply pin. The SPEF files are sign-off's own
extraction from the sign-off run of the same layout, and every view is keyed
on the content of its inputs. It reads every timing and abstract view back,
and times both SDC files, with the sign-off installation hidden, against the
sign-off run's slack on one input and one output path of each interface. The integration notes in [doc/integration.rst](doc/integration.rst)
say what the SoC must do with them.

## What is open

Nothing stands in `signoff/pending`, and release 1.2 is released. These
limits of the evidence remain:

- Power and IR drop rest on the specification's SRAM power estimates and on
  the typical-only SRAM views, so they are estimates, and paths through the
  SRAMs are timed on those views with a 10% derate.
- Hold has 2.9 ps of margin at FF. The ECO keeps 2.5 ps on an extraction
  that equals sign-off's byte for byte apart from the date line, and 2 ps of
  that is a choice, not a measurement. The flow's slack checks and its final
  report time the same extraction, and the final report's worst slack of
  func and scan_shift is within 0.16 ps of sign-off's. But the ECO reads the
  layout's own constraints, whose port budgets keep the reference pin of the
  clock tree stage, and these read the loader's input hold ends up to
  1.06 ps better than sign-off at FF and 2.65 ps at SS.
  `make layout-correlation` therefore fails on run N by 0.15 ps, and an end
  that the ECO left at 2.5 ps could keep 1.32 ps at sign-off rather than
  2 ps (see
  [runs/21_final_checks_extraction.rst](runs/21_final_checks_extraction.rst)).
- Most remaining hold cells sit on the SRAM write data, about one an input,
  because the SRAM's hold outlasts its flip-flop's clock to output at FF. An
  earlier SRAM clock would spare them only at about 50 ps at SS, over the
  skew limit (see the run record of release 1.1).
- The spare flip-flops stand outside the scan chains, so a spare taken into
  service is not shifted. If one of clusters 0, 40, 50 or 58 were lost,
  cells would lie 41 to 52 um from a spare; every other single cluster is
  covered by its neighbours. The trial's change file is written in run N's
  net names (such as `clknet_leaf_279_clk`) and holds only for this base.
  Its function is proved by equivalence alone: the frozen testbench has no
  test of the trial's STATUS bit, and coverage, mutants, the rtl check,
  crossings, power and IR were not run on it.
- The rtl check rests 2,192 of 58,439 compare points (the lane sums) on
  20,000 random cycles, and the DRC deck ran on 146 of the die's 726 windows.
- `make handoff` needs a sign-off run of the same layout, and its constraint
  check needs user namespaces (`unshare`). The reference pin of the hand-off
  SDC files is one pin for all corners, up to 0.8 ps from sign-off's mean at
  a corner. A new sign-off run of the same layout writes the same parasitics
  with a new date line, so `make handoff` then writes the SPEF files and the
  views timed on them again.
- The clock tree is the tree builder's own, with its first branch west of the
  die centre where the plan had a root at the centre.
- Four mutant survivors change nothing at the pins (see the run records).
- The clock skew fault reads the flow's parasitics, since a copy of the
  project holds no sign-off run's. The bad inputs of the hand-off constraint
  check and of the slack correlation, and the two faulty configurations of
  the accumulate loop model, are not listed as faults
  ([checks/README.rst](checks/README.rst) gives the reasons).

The run records in [runs/](runs/README.rst) give the deciding runs, and the
specification in [doc/](doc/specification.rst) derives the main sizes and
margins.

## Building

The test command, which CI runs, is

    make ci

It runs the testbench, coverage and mutants through the sign-off command,
synthesis, the layout from the netlist through detailed routing to the final
views with the floorplan and flow checks, the equivalence of the final
netlist to the RTL, and the early sign-off run on the placed design. It ends
with a line that counts the passed and failed steps. Other targets:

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
| `make hold-report` | counts the hold cells of the sign-off run's netlist by the pin where each string ends, and the scan hops |
| `make synth-eco` | applies an ECO's RTL patch (`ECO_PATCH`, by default the trial's) to a copy of the RTL and synthesizes it as the ECO's reference |
| `make layout-metal-eco` | wires a change file (`ECO_CHANGE`) into the spare cells of a routed base (`METAL_ECO_BASE`) with metal and vias alone, see the integration notes |
| `make layout-metal-eco-bad` | shows the metal-only ECO refusing the bad change files of `tests/cases/` |
| `make eco-trial` | runs the trial's patched synthesis and metal-only ECO on the final layout, its sign-off groups and the clock check with its new sink |
| `make layout-check-spares` | holds the final layout to the spare plan (it ends `make layout`); `make layout-check-spares-bad` shows it failing |
| `make model` | checks the two Murphi protocol models (outside CI; needs the Debian package rumur), or the configurations that `MODEL_CONFIGS` names |
| `make cases` | writes the testbench's cases from the reference model |

The sign-off configuration lists the bad inputs of the project's own checks
as faults, so the faults check of every sign-off run plants each one in a
copy of the project and its build and sees its check fail. On run N's
layout the fifteen cases failed as they must in the release run, ten of
them in every run and the five of the tile protocol model only with
`--release`. The list and the line that
each check must print are in [checks/README.rst](checks/README.rst), and the
run in [runs/19_fault_cases.rst](runs/19_fault_cases.rst).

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
| `constraints/` | the SDC of each mode (func, scan_shift) and of the flow and hand-off |
| `flow/` | the layout's settings and scripts: floorplan, macros, pins, power grid, bumps, spare cells, scan, clock tree, routing, extraction, ECO, metal-only ECO and checks |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface, the design review, the protocol models and the integration notes |
| `runs/` | the table of deciding runs, their records, and the figures of the last whole sign-off run |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
