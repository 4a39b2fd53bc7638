# Bislig-SCE

Bislig-SCE is the sparse 3D convolution engine of a lidar perception SoC. It
runs one 3x3x3 submanifold convolution over a tile of up to 1,024 occupied
voxels, with 16 INT8 channels in and 16 out, and returns the 16 partial sums
of 24 bits of every voxel. It is one flat block, `bislig_sce`, in ASAP7 at
1.47 GHz: eight MAC lanes, 25 SRAM macros and 71,751 standard cells as
placed, with full scan, clock gating and its own power grid under the SoC's
bumps.

![Routed layout of run L: SRAM macros in light green, the clock and other non-signal nets drawn by layer](doc/images/bislig_sce_layout.png)

## Release 1.1

Release 1.1 is the layout of run L, built by `make layout` from commit
a5e68fa and every later commit up to the release, with its documents and
records at the release commit afab712. It orders the scan
chains behind the clock tree, leaf by leaf, clocks the 25 SRAMs as sinks of
the register tree, and repairs hold only where it misses, which takes the
hold cells from 12,591 to 5,160. The RTL is unchanged (frozen at 548d82c).

- `make signoff THREADS=8` on a fresh clone of commit 16b256e with an empty
  build folder rebuilt run L's final DEF byte for byte (sha256
  f87cfc95814c8086) and ended `SIGNOFF PASS bislig_sce: 29 passed` with
  `record 22 of 22 items passed`, and every one of the project's own checks
  passed ([runs/make_signoff_1_1.txt](runs/make_signoff_1_1.txt),
  [runs/checks_final.txt](runs/checks_final.txt)); it took 62 minutes.
- The figures of `runs/signoff.csv` come from the whole sign-off run with
  `--record` on run L's first clean build
  ([runs/signoff_final.txt](runs/signoff_final.txt)), which ended
  `SIGNOFF PASS bislig_sce: 28 passed`.
- The release run, `signoff run signoff/bislig_sce.toml -j 8 --release`, on
  run L's layout with `signoff/pending` empty, ended `SIGNOFF PASS
  bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
  faults` ([runs/release_final.txt](runs/release_final.txt)).
- `make handoff` on the release run wrote and read back every view, and its
  constraint check ended `68 paths agree with sign-off within 0.1 ps once
  the reference pin is counted`.

The layout picture above, the IR map and the tables of
[doc/power_grid.rst](doc/power_grid.rst) are run L's, from the release run.
The run records [runs/14_scan_order_and_sram_clocks.rst](runs/14_scan_order_and_sram_clocks.rst)
and [runs/15_release_1_1.rst](runs/15_release_1_1.rst) give the causes, the
trials and the release runs.

Release 1.0 is the layout of run K (commit 0369f65, documents and records at
0ea36e9), and `make layout` still builds it from that commit. Judged over
every leaf sink of clk, as the project's clock check now does, release 1.0
misses the skew limit of 60 ps: 90.0 ps at SS and 65.9 ps at TT, because its
SRAM clock pins arrived 24.5 to 72.9 ps before the register mean at SS.
Release 1.1 closes that.

| Figure (sign-off runs) | Release 1.0 (run K) | Release 1.1 (run L) |
| --- | --- | --- |
| Hold cells | 12,591 (893.2 um2) | 5,160 (423.2 um2) |
| ending on scan-in pins | 6,237 | 327 |
| ending on SRAM write data | 4,687 | 4,134 |
| ending on SRAM address | 265 | 202 |
| ending on SRAM write and chip enables | 48 | 36 |
| ending on flip-flop data pins | 1,021 | 420 |
| ending on other logic, or on several kinds | 333 | 41 |
| Scan hops across leaf buffers | 9,341 (7,014 cells on them) | 879 (318 cells on them) |
| Cells as placed | 79,341 | 71,751 |
| Standard-cell area | 12,652 um2 | 12,211 um2 |
| Wire length | 883,362 um | 911,676 um |
| Power at the peak workload (TT) | 130.4 mW | 131.8 mW |
| Static IR drop, VDD | 1.48% (10.4 mV) | 1.60% (11.2 mV) |
| Static IR drop, VSS | 1.79% (12.5 mV) | 1.32% (9.2 mV) |
| Setup slack at SS | +11.0 ps | +15.3 ps |
| Hold slack at FF | +6.4 ps | +5.1 ps |
| clk insertion delay over every sink, SS / TT / FF | 342.9 / 257.3 / 214.2 ps | 333.9 / 256.3 / 214.2 ps |
| clk skew over every sink, SS / TT / FF | 90.0 / 65.9 / 56.8 ps (limit missed) | 28.8 / 26.9 / 28.8 ps |
| SRAM clock pins from the register mean at SS | -72.9 to -24.5 ps | -13.5 to +6.9 ps |
| SLVT share | 13.2% | 17.8% |

The hold cells are counted by `make hold-report` on the netlist that each
sign-off run read ([runs/hold_cells_1_0.txt](runs/hold_cells_1_0.txt),
[runs/hold_cells_1_1.txt](runs/hold_cells_1_1.txt)). The aim of at most
6,300 hold cells is met. Hold margin at FF fell by 1.3 ps, since hold repair
no longer pads ends beyond its margin, and release 1.1's ECO kept 10 ps on
the layout tool's own extraction, which read the worst hold ends up to 6.1 ps
better than sign-off. Wire
length grew by 3.2%, because the chains now follow the leaves, and power
by 1.0% with it and with the SLVT cells that repair chose.

## Targets and results

The figures come from the whole sign-off run on run L and from the project's
own checks on the same layout (`make signoff-checks`), unless the row names
another check.

| Target | Limit | Result | Status |
| --- | --- | --- | --- |
| Clock | 1.47 GHz (0.680 ns) core, 250 MHz register port, 200 MHz shift | met in func and scan_shift at SS, TT and FF | closed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | slack >= 0 | +15.3 ps | closed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +5.1 ps at FF, +13.2 ps at SS | closed |
| Port budgets | streams 300 ps, register port 1.6 ns, scan 20% | met; port registers within 13.7 ps of the mean arrival | closed |
| scan_en at the shift clock | 1.0 ns budget, 5.0 ns period | met in scan_shift at every corner | closed |
| Core clock insertion delay, every sink | at most 380 ps | 333.9 ps at SS, 256.3 ps at TT, 214.2 ps at FF | closed |
| Core clock skew, every sink | at most 60 ps | 28.8 ps at SS, 26.9 ps at TT, 28.8 ps at FF | closed |
| SLVT share | at most 28% of cells | 17.8% (12,773 of 71,751) | closed |
| Static IR drop at peak workload | 2.4% per rail (3% at 1.25 times power) | 1.60% on VDD (11.2 mV), 1.32% on VSS (9.2 mV) at 131.8 mW, estimate | closed |
| Outline | 325.62 x 217.08 um (70,680 to 70,690 um2) | 70,685.6 um2, 67.0% utilization as routed | closed |
| Pair rate | cycles / (pairs x P) at most 1.05 | 1.006 (44,798 cycles, 22,264 pairs, P = 2) | closed |
| Routing | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, DRC and LVS pass | closed |
| Scan | full scan, 17 chains | 18,184 scan flip-flops, 16 chains of 1,131 to 1,132 on clk and 73 on reg_clk, ordered by leaf; shift simulation passes | closed |
| Testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.6% branches; 29 of 30 and 17 of 20 | closed |
| Equivalence and gate simulation | final netlist equal to the RTL | proved with scan_en at 0; the bench passes on both netlists | closed |
| Known state after reset | no control output unknown | passes on the RTL and on the final netlist | closed |

The IR map of the peak workload is [doc/images/bislig_sce_ir.png](doc/images/bislig_sce_ir.png),
drawn from the release run on run L (1.99% on VDD and 1.65% on VSS at 1.25
times the power, against 3%), and the grid is described in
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

Nothing stands in `signoff/pending`, and release 1.1 is released. These
limits of the evidence remain:

- Power and IR drop rest on the specification's SRAM power estimates and on
  the typical-only SRAM views, so they are estimates, and paths through the
  SRAMs are timed on those views with a 10% derate.
- Hold has 5.1 ps of margin at FF on release 1.1. The flow now extracts the
  wires of its final views and ECO as sign-off does, and reads sign-off's 200
  worst hold ends within 0.16 ps, so the ECO keeps 2.5 ps in place of 10 ps
  (`make layout-correlation`). Run again on run L's routed design, that ECO
  added 26 hold cells in place of 167, and sign-off read +2.5 ps of hold at
  FF and +15.3 ps of setup at SS (run L6, timing groups only, not released;
  see [runs/17_flow_extraction.rst](runs/17_flow_extraction.rst)).
- Most remaining hold cells sit on the SRAM write data, one or two an input,
  because the SRAM's 55 ps of hold outlasts its flip-flop's clock to output
  at FF. An earlier SRAM clock would spare them only at about 50 ps at SS,
  over the skew limit, and the tree builder's ways of building an offset
  raised insertion delay toward or past 380 ps (see the run record).
- The rtl check rests 2,192 of 58,439 compare points (the lane sums) on
  20,000 random cycles, and the DRC deck ran on 146 of the die's 726 windows.
- `make handoff` needs a sign-off run of the same layout, and its constraint
  check needs user namespaces (`unshare`). The reference pin of the hand-off
  SDC files is one pin for all corners, up to 1.2 ps from sign-off's mean at
  a corner on run L. A new sign-off run of the same layout writes the same
  parasitics with a new date line, so `make handoff` then writes the SPEF
  files and the views timed on them again.
- The clock tree is the tree builder's own, with its first branch west of the
  die centre where the plan had a root at the centre.
- Four mutant survivors change nothing at the pins (see the run records).
- The clock skew fault of the project's checks makes a tree of 228.5 ps skew
  on run L; on release 1.0's layout the unchanged check fails without it.
- The five faults of the tile protocol model are planted only by a release
  run, and none has run since they were listed. They failed as they must in
  a run of the faults check alone, with their release flags taken out. The
  clock skew fault reads the flow's parasitics, since a copy holds no
  sign-off run's. The hand-off check's bad inputs and the two faulty
  configurations of the accumulate loop model are not listed as faults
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
| `make checks` | the project's own checks: scan shift, four-state reset, clock tree, SLVT share |
| `make checks-faults` | shows each of those checks failing on a bad input |
| `make handoff` | after `make signoff`: writes and checks the hand-off views in `build/handoff/` |
| `make all` | `make signoff`, then `make handoff` |
| `make grid-doc` | prints the tables of the grid description and draws the IR map into `build/docs/`, naming the run from `runs/` |
| `make layout-correlation` | times sign-off's worst setup and hold ends as the ECO does and compares the slack end by end with a sign-off run of the same layout |
| `make hold-report` | counts the hold cells of the sign-off run's netlist by the pin where each string ends, and the scan hops |
| `make synth-eco` | applies an ECO's RTL patch (`ECO_PATCH`, by default the trial's) to a copy of the RTL and synthesizes it as the ECO's reference |
| `make layout-metal-eco` | wires a change file (`ECO_CHANGE`) into the spare cells of a routed base (`METAL_ECO_BASE`) with metal and vias alone, see the integration notes |
| `make layout-metal-eco-bad` | shows the metal-only ECO refusing the bad change files of `tests/cases/` |
| `make model` | checks the two Murphi protocol models (outside CI; needs the Debian package rumur), or the configurations that `MODEL_CONFIGS` names |
| `make cases` | writes the testbench's cases from the reference model |

The sign-off configuration lists the bad inputs of the project's own checks
as faults, so the faults check of every sign-off run plants each one in a
copy of the project and its build and sees its check fail. On run L's layout
the thirteen cases failed as they must, eight in every run and the five of
the tile protocol model only with `--release`. The list and the line that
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
| `tb/`, `model/`, `tests/` | the testbench, the Python reference model and the cases it writes, and the benches of the project's own checks |
| `murphi/` | the protocol models of the accumulate loop and the tile protocol |
| `constraints/` | the SDC of each mode (func, scan_shift) and of the flow and hand-off |
| `flow/` | the layout's settings and scripts: floorplan, macros, pins, power grid, bumps, scan, clock tree, routing, ECO and checks |
| `checks/` | the project's own checks beside sign-off |
| `signoff/` | the sign-off configuration, the locked limits and the list of open items |
| `doc/` | the specification, the interface, the design review, the protocol models and the integration notes |
| `runs/` | the table of deciding runs, their records, and the figures of the last whole sign-off run |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
