# Bislig-SCE

Bislig-SCE is the sparse 3D convolution engine of a lidar perception SoC. It
runs one 3x3x3 submanifold convolution over a tile of up to 1,024 occupied
voxels, with 16 INT8 channels in and 16 out, and returns the 16 partial sums
of 24 bits of every voxel. It is one flat block, `bislig_sce`, in ASAP7 at
1.47 GHz: eight MAC lanes, 25 SRAM macros and 79,341 standard cells as
placed, with full scan, clock gating and its own power grid under the SoC's
bumps.

![Routed layout: SRAM macros in light green, the clock tree in red](doc/images/bislig_sce_layout.png)

## Release 1.0

Release 1.0 is the layout of run K, which `make layout` builds from commit
0369f65 and every later commit up to the release (the RTL frozen at 548d82c,
with LANES = 8, and the write-back assertion, which synthesis does not read,
changed after it). On that layout, built by `make signoff` from a clean
checkout, the whole sign-off run with `--record` ends `SIGNOFF PASS
bislig_sce: 28 passed`, the release run `signoff run signoff/bislig_sce.toml
--release` ends `SIGNOFF PASS bislig_sce: 29 passed`, and every one of the
project's own checks passes. The verdict lines are in
[runs/signoff_final.txt](runs/signoff_final.txt),
[runs/release_final.txt](runs/release_final.txt) and
[runs/checks_final.txt](runs/checks_final.txt). No item is open in
[signoff/pending](signoff/pending).

## Targets and results

The figures come from the whole sign-off run on run K and from the project's
own checks on the same layout (`make signoff-checks`), unless the row names
another check.

| Target | Limit | Result | Status |
| --- | --- | --- | --- |
| Clock | 1.47 GHz (0.680 ns) core, 250 MHz register port, 200 MHz shift | met in func and scan_shift at SS, TT and FF | closed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | slack >= 0 | +11.0 ps | closed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.4 ps at FF, +20.7 ps at SS | closed |
| Port budgets | streams 300 ps, register port 1.6 ns, scan 20% | met; port registers within 16.2 ps of the mean arrival | closed |
| scan_en at the shift clock | 1.0 ns budget, 5.0 ns period | setup +1,975 ps, hold +20.4 ps (scan_shift, worst corner) | closed |
| Core clock insertion delay | at most 380 ps | 342.9 ps at SS, 257.3 ps at TT, 214.2 ps at FF | closed |
| Core clock skew | at most 60 ps | 27.8 ps at SS, 30.5 ps at FF | closed |
| SLVT share | at most 28% of cells | 13.2% (10,445 of 79,341) | closed |
| Static IR drop at peak workload | 2.4% per rail (3% at 1.25 times power) | 1.79% on VSS (12.5 mV), 1.48% on VDD (10.4 mV) at 130.4 mW, estimate | closed |
| Outline | 325.62 x 217.08 um (70,680 to 70,690 um2) | 70,685.6 um2, 67.7% utilization as routed | closed |
| Pair rate | cycles / (pairs x P) at most 1.05 | 1.006 (44,798 cycles, 22,264 pairs, P = 2) | closed |
| Routing | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, DRC and LVS pass | closed |
| Scan | full scan, 17 chains | 18,184 scan flip-flops, 16 chains of 1,131 to 1,132 on clk and 73 on reg_clk; shift simulation passes | closed |
| Testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 99.7% lines, 99.6% branches; 29 of 30 and 17 of 20 | closed |
| Equivalence and gate simulation | final netlist equal to the RTL | proved with scan_en at 0; the bench passes on both netlists | closed |
| Known state after reset | no control output unknown | passes on the RTL and on the final netlist | closed |

The IR map of the peak workload is [doc/images/bislig_sce_ir.png](doc/images/bislig_sce_ir.png),
drawn from the release run, and the grid is described in
[doc/power_grid.rst](doc/power_grid.rst).

## Hand-off

`make handoff`, run after `make signoff`, writes the views of the final
layout into `build/handoff/`: the GDS, the LEF abstract, Liberty at SS, TT
and FF, the routed scan-inserted netlist, the DEF, SPEF of each corner, the
standalone SDC of func and of scan_shift, the scan chain file, the bump table
and the IR drop of every supply pin. It reads every timing and abstract view
back, and times both SDC files, with the sign-off installation hidden,
against the sign-off run's slack on one input and one output path of each
interface. The integration notes in [doc/integration.rst](doc/integration.rst)
say what the SoC must do with them.

## What is open

Nothing stands in `signoff/pending`. These limits of the evidence remain:

- Power and IR drop rest on the specification's SRAM power estimates and on
  the typical-only SRAM views, so they are estimates, and paths through the
  SRAMs are timed on those views with a 10% derate.
- Hold has 6.4 ps of margin at FF, on a load-stream input path (load_data[65]).
- The rtl check rests 2,192 of 58,439 compare points (the lane sums) on
  20,000 random cycles, and the DRC deck ran on 146 of the die's 726 windows.
- The hand-off SPEF is the flow's extraction. Sign-off extracts its own,
  with via resistance: the stream ports differ by up to 6 ps between them,
  and the path from scan_en to one SRAM enable by 66 ps at SS (the flow's
  SPEF is the slower, with 1.6 ns of slack left).
- `make handoff` needs a sign-off run of the same layout, and its constraint
  check needs user namespaces (`unshare`). The hand-off views follow file
  dates, while synthesis and the layout stages follow content.
- The clock tree is the tree builder's own, with its first branch west of the
  die centre where the plan had a root at the centre.
- Four mutant survivors change nothing at the pins (see the run records).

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
| `make handoff` | after `make signoff`: writes and checks the hand-off views in `build/handoff/` |
| `make all` | `make signoff`, then `make handoff` |
| `make grid-doc` | prints the tables of the grid description and draws the IR map into `build/docs/` |
| `make model` | checks the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make cases` | writes the testbench's cases from the reference model |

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
