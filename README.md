# Bislig-SCE

Bislig-SCE is the sparse 3D convolution engine of a lidar perception SoC. It
runs one 3x3x3 submanifold convolution over a tile of up to 1,024 occupied
voxels, with 16 INT8 channels in and 16 out, and returns the 16 partial sums
of 24 bits of every voxel. It is one flat block, `bislig_sce`, in ASAP7 at
1.47 GHz: eight MAC lanes, 25 SRAM macros and 78,328 standard cells as
placed, with full scan, clock gating and its own power grid under the SoC's
bumps.

![Routed layout: SRAM macros in light green, the clock tree in red](doc/images/bislig_sce_layout.png)

## Targets and results

The figures come from the whole sign-off run on run G, the layout that `make
layout` builds from commit fc0ff91, and from the project's own checks on that
layout (`make checks`), unless the row names another check.

| Target | Limit | Result | Status |
| --- | --- | --- | --- |
| Clock | 1.47 GHz (0.680 ns) core, 250 MHz register port | met in func and scan_shift at SS, TT and FF | closed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | slack >= 0 | +11.1 ps | closed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +6.9 ps (worst corner) | closed |
| Port budgets | streams 300 ps, register port 1.6 ns | met; port registers within 10.6 ps of the mean arrival | closed |
| Core clock insertion delay | at most 380 ps | 354.7 ps at SS, 220.1 ps at FF | closed |
| Core clock skew | at most 60 ps | 31.7 ps at SS, 29.2 ps at FF | closed |
| SLVT share | at most 28% of cells | 19.3% (15,086 of 78,328) | closed |
| Static IR drop at peak workload | 2.4% per rail (3% at 1.25 times power) | 2.06% (14.4 mV on VDD, 8.6 mV on VSS) at 130.6 mW, estimate; 2.06% also without the east bump column | closed |
| Outline | 3:2 at 63% starting utilization | 325.62 x 217.08 um at 62.89% | closed |
| Pair rate | cycles / (pairs x P) at most 1.05 | 1.006 (44,798 cycles, 22,264 pairs, P = 2) | closed |
| Routing | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, DRC and LVS pass | closed |
| Scan | full scan, 17 chains | 18,184 scan flip-flops, 16 chains of 1,131 to 1,132 on clk and 73 on reg_clk; shift simulation passes | closed |
| Testbench, coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 mutants | 99.7% lines, 99.6% branches; 29 of 30 and 17 of 20 | closed |
| Equivalence and gate simulation | final netlist equal to the RTL | proved with scan_en at 0; the bench passes on both netlists | closed |
| Known state after reset | no control output unknown | passes on the RTL and on the final netlist | closed |

The IR map of the peak workload is [doc/images/bislig_sce_ir.png](doc/images/bislig_sce_ir.png)
(VDD left, VSS right, full red at the 16.8 mV limit).

## Status

The whole sign-off run on run G ends `SIGNOFF PASS bislig_sce: 28 passed`
(lines in [runs/signoff_final.txt](runs/signoff_final.txt)), and every one of
the project's own checks passes on the same layout
([runs/checks_final.txt](runs/checks_final.txt)). No item is open in
[signoff/pending](signoff/pending). The block is signed off at the
specification's targets, with these caveats:

- Power and IR drop rest on the specification's SRAM power estimates and on
  the typical-only SRAM views, so they are estimates, and paths through the
  SRAMs are timed on those views with a 10% derate.
- Hold at FF has 6.9 ps of margin.
- The clock tree is the tree builder's own, with its first branch west of the
  die centre where the plan had a root at the centre (see the run records).

The RTL is frozen at commit 548d82c with LANES = 8, and the outline of
325.62 x 217.08 um is fixed with it. The run records in
[runs/](runs/README.rst) give the deciding runs, and the specification in
[doc/](doc/specification.rst) derives the main sizes and margins.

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
| `make checks` | the project's own checks: scan shift, four-state reset, clock tree, SLVT share |
| `make handoff` | writes the hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode) into `build/handoff/` |
| `make model` | checks the two Murphi protocol models (outside CI; needs the Debian package rumur) |
| `make cases` | writes the testbench's cases from the reference model |

`build/` may be a link to a folder of your own. Every result is rebuilt from
the committed files.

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
