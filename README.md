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

![Routed layout of run Qt, the 1.47 GHz grade of release 1.5: SRAM macros in light green, the spare clusters as dark green squares, the clock and other non-signal nets drawn by layer](doc/images/bislig_sce_layout.png)

![Standard cells of run Qt coloured by unit, with the planned regions of the lanes, the issue pipeline, the drain and the drain's control outlined (make unit-picture)](doc/images/bislig_sce_units.png)

![Routed layout of run C21, the compact derivative of release 1.6, drawn the same way; the grey boxes are the regions of the weight SRAMs' registers](doc/images/bislig_sce_compact_layout.png)

![Standard cells of run C21 coloured by unit, with the regions of lane 0, the register port, the drain's control and the issue pipeline outlined (make GRADE=compact unit-picture)](doc/images/bislig_sce_compact_units.png)

## Release 1.6

Release 1.6 rebuilds the compact derivative (level `bislig_sce_compact`) on
the data-flow placement of the specification, with the 1.47 GHz grade's
power levers and a spare plan of its own: run C21 draws **126.83 mW** at
the peak workload at TT, against 132.08 mW in run C14 and the goal of
126.0 mW, now a `[[goal]]` on `power_mw` in
`signoff/bislig_sce_compact.toml`. **The goal is not met, by 0.83 mW**, and
`power_mw` of the derivative is the one row in `signoff/pending`, so its
sign-off run ends OPEN on that row, and its release run, whose bars allow
nothing open, FAIL on it alone. Every other target holds.
The RTL (frozen at 548d82c), outline, pins, bumps, grid straps and mesh,
spare mix, scan plan, modes, clocks, corners, derates, constraints, port
budgets, workload, SRAM estimates and power corner are unchanged. Run C21
is built by `make GRADE=compact layout` from commit 9057fe1 and every later
commit up to the release. The two grades stay as released: at 9057fe1 a
fresh clone rebuilt run Qt's final DEF (sha256 7c80f1a014599146) and run
T's (3f716dc7fafd8e13) byte for byte.

- `make GRADE=compact signoff THREADS=8 SIGNOFF_CORES=6
  SIGNOFF_ARGS=--record` on a fresh clone with an empty build folder built
  run C21's final DEF (sha256 53ff1dd9063db6a1, the same as the working
  build) from 9057fe1 and, signed off at eaab821, ended `SIGNOFF OPEN
  bislig_sce_compact (not signed off): 28 passed; open: goals; not
  applicable: frozen, antenna, rebuilt, levels, record`, with `goals 2 of 3
  items passed` (power_mw 126.83, pending) and `faults 10 of 10 items
  passed`, and every one of the project's own checks passed
  ([runs/signoff_final_compact.txt](runs/signoff_final_compact.txt),
  [runs/checks_final_compact.txt](runs/checks_final_compact.txt)). Its rows
  replace run C14's in `runs/signoff.csv` (commit eaab821). The first such
  run, at 9057fe1, failed one fault: with the new spare plan, dropping
  cluster 50 left every cell in reach, so the derivative's fault now drops
  cluster 51 (commit 8d6fe80).
- The release run, `signoff run signoff/bislig_sce_compact.toml -j 6
  --release` in that clone at eaab821, ended `SIGNOFF FAIL
  bislig_sce_compact (not signed off): 29 passed; failed: goals; not
  applicable: frozen, antenna, rebuilt, levels`, with `faults 15 of 15
  items passed` and `record 22 of 22 items passed`
  ([runs/release_final_compact.txt](runs/release_final_compact.txt)). The
  release bars allow nothing open, so the pending power row fails there
  instead of standing open; it is the only item that failed.
- `make GRADE=compact handoff` on that sign-off run wrote and read back
  every view into `build/compact/handoff/`, and its constraint check ended
  `68 paths agree with sign-off within 0.1 ps once the reference pin is
  counted`.
- `make compare-compact` on run Qt's abstract and run C21's: `PASS smaller
  outline; 385 pins with the same names, directions, uses and layers, the
  signal pins with the same shape sizes on the same edges in the same order`
  ([runs/compare_compact_1_6.txt](runs/compare_compact_1_6.txt)); the PINS
  section of run C21's final DEF equals run C14's byte for byte.
- `make GRADE=compact unit-spread UNIT_ARGS=--check` on run C21 passes for
  the lanes, the register port, the configuration registers, the reset
  synchronizers, the drain's control, the issue pipeline and the pair issue,
  and fails on six wrapper sides listed under What is open.

What changed in the derivative ([flow/grade_compact.mk](flow/grade_compact.mk),
the run record [runs/27_compact_rebuild.rst](runs/27_compact_rebuild.rst)):

- The eight lanes with the logic between their registers take about
  6,000 um2, which release 1.4's 24.73 um of rows between the weight channel
  and the accumulator could hold only at 120%. The accumulator's channels
  narrow from 6.48 to 4.32 um (`MACRO_CHANNEL_ACC`), a 2.16 um strip for
  each bank's write registers, and the lanes get 36.46 um of rows. The
  accumulator's twelve SRAMs move east, and the grid is laid and signed off
  again over them.
- The lanes, the register port with the configuration registers and reset
  synchronizers, the drain's control, the pair issue with the fetches, and
  the accumulator with its issue pipeline and its banks' read registers are
  held in regions in global placement and released before the tree. The
  issue pipeline stands beside the accumulator, east of the lanes, where the
  block draws 0.2 mW less than with it in the band west (runs C16 and C18);
  that is the derivative's one departure from the 1.47 GHz grade's table.
- The tree's leaves of release 1.5 (32 registers at 55 ps), the
  threshold-voltage recovery behind the ECO with 11 ps of setup kept, and
  the ECO's setup margin of 10 ps.
- The ECO counts the ports' budgets from each corner's own register
  (`ECO_PORT_CORNERS = slow fast`, J3 below), so the recovery judges the
  cells on the ports' paths too.
- The spare plan is derived from run C15's floorplan and placement:
  61 clusters of the unchanged mix.

| Power at the peak workload, TT (mW) | Run C14 | Run C21 |
| --- | --- | --- |
| Flip-flops (18,184) | 29.94 | 28.16 |
| Clock tree buffers | 10.60 (1,077 cells) | 8.82 (957) |
| Clock gates | 0.22 | 0.22 |
| Inverters on a flip-flop's QN | 2.28 (8,105) | 2.45 (8,131) |
| Hold cells | 1.90 (5,126) | 1.70 (4,670) |
| Repair buffers | 4.44 (3,218) | 3.26 (3,185) |
| Other logic | 22.28 | 21.79 |
| SRAM pins / SRAM estimates | 1.92 / 58.50 | 1.93 / 58.50 |
| All (internal, switching, leakage) | 132.08 (39.54, 33.83, 0.20) | 126.83 (35.95, 32.32, 0.07) |
| Eight lanes / accumulator with its banks' wrappers / clock tree | 38.5 / 16.7 / 10.6 | 34.9 / 16.7 / 8.8 |

The table comes from `make GRADE=compact power-classes` on each layout's
sign-off power check, and the run record holds the trials (C15 to C22,
failed ones too). Against run Qt of the 1.47 GHz grade (125.63 mW) the
derivative draws 1.2 mW more, nearly all of it switched wire (11.19 against
10.01 mW by `make unit-wire`), on the accumulator's write side and in its
logic, which the 4.32 um channels and the 32.64 um band spread out. The
inverters on the flip-flops' QN were not touched: the registers keep the
RTL's polarity so that sign-off's equivalence check pairs each with the RTL,
and most of their power is the switching of the nets that they drive.

### The three levels

| Figure (sign-off runs) | 1.47 GHz grade (run Qt, release 1.5) | 1.55 GHz grade (run T) | Compact derivative, release 1.6 (run C21) | Compact derivative, release 1.4 (run C14) |
| --- | --- | --- | --- | --- |
| Core clock in func | 0.680 ns | 0.645 ns | 0.680 ns | 0.680 ns |
| Outline | 325.62 x 217.08 um | 325.62 x 217.08 um | 309.42 x 206.28 um | 309.42 x 206.28 um |
| Die area | 70,685.6 um2 | 70,685.6 um2 | 63,827.2 um2 (limit 63,830) | 63,827.2 um2 |
| Utilization, starting / routed | 62.89% / 67.2% | 62.89% / 66.7% | 69.79% / 74.8% | 69.79% / 74.2% |
| Accumulator channels | 6.48 um | 6.48 um | 4.32 um | 6.48 um |
| Cells as placed | 73,012 | 73,362 | 74,500 | 74,280 |
| SLVT share | 4.3% (3,172 cells) | 21.1% (15,453 cells) | 4.7% (3,494 cells; limit 28%) | 19.1% (14,198 cells) |
| Standard-cell area | 12,327 um2 | 12,410 um2 | 12,458 um2 | 12,502 um2 |
| Hold cells | 4,436 (364.7 um2) | 3,752 (293.9 um2) | 4,670 (392.0 um2; limit 6,300) | 5,126 (423.3 um2) |
| Wire length | 879,410 um | 915,296 um | 950,976 um | 963,668 um |
| Nets across the weight column | | | 816 | 1,320 |
| Power at the peak workload (TT) | 125.63 mW | 139.0 mW | **126.83 mW (goal 126.0, open)** | 132.1 mW |
| Static IR drop, VDD | 1.76% (12.3 mV) | 1.55% (10.8 mV) | 1.78% (12.5 mV; 2.23% at 1.25 times) | 1.69% (11.8 mV) |
| Static IR drop, VSS | 1.38% (9.6 mV) | 1.72% (12.1 mV) | 1.37% (9.6 mV; 1.71% at 1.25 times) | 2.06% (14.4 mV) |
| Setup slack, SS / TT / FF | +11.0 / +124.2 / +177.7 ps | +18.2 / +120.1 / +159.3 ps | +10.0 / +102.7 / +153.3 ps (aim +10 at SS) | +23.5 / +140.3 / +186.7 ps |
| Hold slack, SS / TT / FF | +13.6 / +8.8 / +4.1 ps | +14.8 / +10.3 / +2.7 ps | +23.2 / +14.7 / +4.3 ps | +15.8 / +8.5 / +2.7 ps |
| clk insertion delay over every sink, SS / TT / FF | 360.3 / 269.8 / 225.1 ps | 343.9 / 263.0 / 217.9 ps | 335.1 / 257.4 / 214.7 ps (limit 380) | 333.9 / 253.4 / 209.1 ps |
| clk skew over every sink, SS / TT / FF | 41.2 / 30.2 / 30.6 ps | 27.5 / 27.2 / 27.0 ps | 38.3 / 37.0 / 37.0 ps (limit 60) | 30.3 / 30.0 / 29.8 ps |
| Mean reg_clk arrival, SS / FF | 58.6 / 34.6 ps | | 53.9 / 31.3 ps | 127.8 / 83.6 ps (reference pin) |
| Worst distance to a spare flip-flop / spare gate | 22.4 / 21.7 um | 22.5 / 21.7 um | 24.7 / 24.6 um (limits 40 / 30) | 21.5 / 22.3 um |
| Global-route usage, M4 / M5 / M6 / M7 | 22.6 / 16.4 / 22.3 / 22.1% | 23.2 / 16.8 / 23.5 / 20.2% | 26.5 / 19.3 / 28.5 / 23.3% | 29.0 / 19.0 / 29.4 / 22.4% |
| Gcell edges over capacity / die over what detailed routing can fill | 0 / 0.7% | 0 / 0.0% | 0 / 1.0% | 0 / 1.5% |
| Pair rate (cycles / pairs x 2) | 1.006 | 1.006 | 1.006 | 1.006 |

The slack is the worst of func and scan_shift at each corner, from each
level's `make signoff` on a fresh clone; the global-route figures are the
route stage's last global route, and the nets across the weight column
(x = 97.09 to 130.34 um) are those with cells on both sides of it in the
final DEF. The derivative's reg_clk tree is now the grades' small tree
beside the register port's pins, where run C14's reached it 175 um away.
Coverage, mutants, scan shift (17 chains), known state, equivalence, the rtl
check, the port budgets and signals on M1 to M7 pass in every level.

Where the units stand, by `make GRADE=compact unit-spread` on each final
DEF (cell centres; the last column against run C21's plan in
`flow/unit_regions.txt`). `UNIT_ARGS=--check` on run C21 passes for every
unit in this table and fails on six others, listed under What is open:

| Unit (cells) | Run C14, x p10 / median / p90 (um) | Run C21, x p10 / median / p90 (um) | Run C21, in its region |
| --- | --- | --- | --- |
| `lane_0` (872) | 11.8 / 69.3 / 149.0 | 144.2 / 150.7 / 159.2 | 100.0% |
| `lane_1` (872) | 144.2 / 155.7 / 165.5 | 161.0 / 167.7 / 177.2 | 99.9% |
| `lane_2` (872) | 11.0 / 35.6 / 81.0 | 146.6 / 163.1 / 175.7 | 100.0% |
| `lane_3` (872) | 144.2 / 151.7 / 163.9 | 144.7 / 155.5 / 171.1 | 100.0% |
| `lane_4` (872) | 144.5 / 158.0 / 170.3 | 146.2 / 163.5 / 175.4 | 100.0% |
| `lane_5` (872) | 12.4 / 41.7 / 76.2 | 145.5 / 160.3 / 173.9 | 99.9% |
| `lane_6` (872) | 146.5 / 157.3 / 165.6 | 162.2 / 168.8 / 177.6 | 99.7% |
| `lane_7` (872) | 71.4 / 95.2 / 153.0 | 144.3 / 150.6 / 159.6 | 100.0% |
| `reg_port` (137) | 177.4 / 179.5 / 183.4 | 4.8 / 7.6 / 13.6 | 100.0% |
| `csr` (112) | 181.4 / 184.7 / 188.9 | 9.1 / 18.1 / 24.6 | 100.0% |
| `reset_sync` (8) | 8.3 / 88.6 / 185.1 | 8.6 / 9.9 / 22.5 | 100.0% |
| `drain_control` (48) | 262.7 / 297.9 / 298.3 | 262.9 / 265.8 / 272.1 | 100.0% |
| `issue_pipeline` (135) | 20.3 / 167.4 / 186.0 | 182.1 / 184.5 / 187.4 | 100.0% |
| `pair_issue` (10) | 19.2 / 24.5 / 41.5 | 63.2 / 68.7 / 70.6 | 100.0% |
| `accumulator` (791) | 191.8 / 214.2 / 251.5 | 190.8 / 217.1 / 255.5 | 100.0% |

Findings of the review of release 1.5:

- J1: `make deps` runs `.ci/install --release`, which installs the Debian
  package rumur that `make model` and the release run's five tile-protocol
  faults need, and docutils; the landing checks run `.ci/install` for
  docutils alone. See Building.
- J2: the table was wrong. A wrapper's read registers take the SRAM's output
  with 283 to 386 ps of setup slack at SS in run Qt, while their paths into
  the accumulate loop and the lanes are the block's critical ones (11.1 and
  11.5 ps), and clamped into the channel the accumulator banks' read
  registers would lose about 290 ps. The plan (`flow/unit_regions.txt`,
  every level) and the specification's placement table now put each
  wrapper's write side in its channel and its read side beside the logic it
  feeds, and the loader's previous beat beside the weight column. Run Qt
  then fails `make unit-spread UNIT_ARGS=--check` on 6 of 72 units, the
  write sides of the four weight banks, the coordinate list and map bank 1,
  listed for its next rebuild; the derivative (run C21) on 6, listed below.
- J3: on run Qt the ECO's single reference register lies within 0.11 ps of
  the mean arrival at both corners for clk and reg_clk, so it is not what
  sets the ECO's port timing apart from sign-off's. The router's timer
  credits the reference register's clock path, and reads output ports up to
  35 ps worse than sign-off (safe) and input ports up to 1.6 ps better.
  `ECO_PORT_CORNERS`, which both grades leave off until their next rebuild,
  makes the ECO count each `-max` budget from the slow corner's register and
  each `-min` budget from the fast corner's, and the recovery then judges the
  ports' cells; setup at FF and hold at SS keep the other register's offset,
  since one session holds one delay a side for every corner. The
  derivative sets it. The grades keep the exclusion of their 1,143 port
  cells; with the setting on, a trial ECO on run Qt reached the same setup
  (+11.05 ps at sign-off) and 4.97 ps of hold at FF.

## Release 1.5

Release 1.5 recovers power in the 1.47 GHz grade (level `bislig_sce`): run
Qt draws **125.63 mW** at the peak workload at TT, against 131.83 mW in run
R and the goal of 126.0 mW, a `[[goal]]` on `power_mw` in
`signoff/bislig_sce.toml` that every sign-off run of the grade now holds. The
RTL (frozen at 548d82c), outline, pins, macros and their places, grid,
bumps, spare mix, scan plan, modes, clocks, corners, derates, constraints,
port budgets, workload, SRAM estimates and power corner are unchanged. Run
Qt is built by `make layout` from commit 9e33ccd and every later commit up
to the release; the documents and records are at the release commit.
Nothing stands in `signoff/pending`.

- `make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record` on a fresh
  clone of 9e33ccd with an empty build folder built run Qt's final DEF
  (sha256 7c80f1a014599146, the same as the working build) and ended
  `SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna,
  rebuilt, levels, record`, with `goals 4 of 4 items passed` and `faults 10
  of 10 items passed`, and every one of the project's own checks passed
  ([runs/signoff_final.txt](runs/signoff_final.txt),
  [runs/checks_final.txt](runs/checks_final.txt)). Its rows replace run R's
  in `runs/signoff.csv` (commit 3c9c119).
- The release run, `signoff run signoff/bislig_sce.toml -j 6 --release` in
  that clone at ab87143, with `signoff/pending` empty, ended `SIGNOFF PASS
  bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels`,
  with `faults 15 of 15 items passed` and `record 22 of 22 items passed`
  ([runs/release_final.txt](runs/release_final.txt)). An earlier attempt
  failed the five tile-protocol faults, whose clean run needs the Debian
  package rumur, which this machine lacked; it was installed and the run
  repeated.
- `make handoff` on that sign-off run wrote and read back every view into
  `build/handoff/`, and its constraint check ended `68 paths agree with
  sign-off within 0.1 ps once the reference pin is counted`.
- `make compare-grades` on run Qt's abstract and run T's: `PASS outline and
  385 pins equal; obstructions and other statements equal`
  ([runs/compare_grades_1_5.txt](runs/compare_grades_1_5.txt)).
- The other two levels stand: at commit 9e33ccd, `make GRADE=1550 layout`
  and `make GRADE=compact layout` on fresh clones with empty build folders
  rebuilt run T's final DEF (sha256 3f716dc7fafd8e13) and run C14's
  (6c241c1f1d8e3edf) byte for byte, and no input of their layout stages
  changed after it. Their sign-off and release runs, records, views,
  pictures and IR maps are release 1.3's and 1.4's.

The recovery's settings are the 1.47 GHz grade's alone, in
[flow/config.mk](flow/config.mk), and the 1.55 GHz grade and the compact
derivative reset them:

- The units are placed by the data flow (`UNIT_REGIONS`,
  [flow/macro_place_units.tcl](flow/macro_place_units.tcl)): the eight lanes
  with the logic between their registers in the centre, between the weight
  channel and the accumulator channel; the register port, configuration
  registers and reset synchronizers beside their pins on the west edge; the
  drain's control at the east edge beside the result port. Cells without a
  unit name join the region of most of their nets, and the regions are
  released before the clock tree. The accumulator's issue pipeline and the
  drain's other cells stay where placement puts them, since `make
  unit-wire` estimates 0.13 and 0.01 mW more switched wire if they moved
  east. The specification's placement table and `flow/unit_regions.txt`
  now give these places. The grade keeps run R's pins from
  `flow/pin_plan.txt`, as the 1.55 GHz grade does: without it (run Qs) the
  pins followed the new placement.
- The tree's leaves drive up to 32 registers at a slew of 55 ps: 1,107
  clock buffers against 1,294, and 9.0 mW in the tree against 11.3.
- The ECO repairs setup to the grade's aim of 10 ps, and then
  [flow/power_recovery.tcl](flow/power_recovery.tcl) swaps each cell off
  the clock tree to the next higher threshold voltage wherever every path
  through it keeps 11 ps of setup at SS, taking swaps back along paths under
  that margin and around hold paths under the ECO's margin. Flip-flops keep
  1 ps more hold than that, and the cells on the ports' paths, 1,143 of
  them, keep their flavour, because the ECO's session takes one reference
  pin for both corners (see the run record). 14,817 of the 18,184
  flip-flops are RVT, against 5,214 in run R, and SLVT fell to 4.3% of the
  cells.

| Power at the peak workload, TT (mW) | Run R | Run Qt |
| --- | --- | --- |
| Flip-flops (18,184) | 29.78 | 27.86 |
| Clock tree buffers | 11.34 (1,294 cells) | 8.96 (1,107) |
| Clock gates | 0.19 | 0.18 |
| Inverters on a flip-flop's QN | 2.15 (8,189) | 1.81 (8,110) |
| Hold cells | 1.78 (4,717) | 1.83 (4,436) |
| Repair buffers | 3.45 (2,795) | 3.26 (3,033) |
| Other logic | 22.61 | 21.25 |
| SRAM pins / SRAM estimates | 2.02 / 58.50 | 2.00 / 58.50 |
| All (internal, switching, leakage) | 131.83 (39.81, 33.34, 0.18) | 125.63 (35.91, 31.17, 0.06) |
| Eight lanes / accumulator with its banks' wrappers | 37.7 / 16.4 | 34.9 / 15.6 |

Both tables come from `make power-classes` on each layout's sign-off power
check; the run record
[runs/26_power_recovery.rst](runs/26_power_recovery.rst) holds the whole
breakdowns by class and by unit, the 22 trials that decided the levers
(failed ones too), and where each unit stands. Each lever was judged by
sign-off's power check, since the flow's own estimate read run R's cells 18%
low. A sizing pass (downsizing with the slack) broke timing and is not used.

| Figure (sign-off runs) | Run R (releases 1.3 and 1.4) | Run Qt (release 1.5) |
| --- | --- | --- |
| Power at the peak workload (TT) | 131.8 mW | 125.63 mW (goal 126.0) |
| Setup slack, SS / TT / FF | +21.8 / +119.7 / +172.3 ps | +11.0 / +124.2 / +177.7 ps (aim +10 at SS) |
| Hold slack, SS / TT / FF | +12.2 / +10.5 / +2.9 ps | +13.6 / +8.8 / +4.1 ps (ECO's aim 2.5) |
| clk insertion delay over every sink, SS / TT / FF | 345.7 / 259.9 / 212.0 ps | 360.3 / 269.8 / 225.1 ps (limit 380) |
| clk skew over every sink, SS / TT / FF | 30.1 / 26.2 / 25.1 ps | 41.2 / 30.2 / 30.6 ps (limit 60) |
| Static IR drop, VDD / VSS | 1.55% / 1.19% | 1.76% / 1.38% (limit 2.4%; 2.20% / 1.72% at 1.25 times, limit 3%) |
| SLVT share | 17.0% (12,413 cells) | 4.3% (3,172 of 73,012; limit 28%) |
| Hold cells | 4,717 | 4,436 (limit 6,300) |
| Cells as placed / standard-cell area | 73,182 / 12,452 um2 | 73,012 / 12,327 um2 |
| Wire length | 912,090 um | 879,410 um |
| Spare reach, flop / gate | 22.6 / 21.8 um | 22.4 / 21.7 um (limits 40 / 30) |
| Global-route usage, M4 / M5 / M6 / M7 | 23.4 / 16.7 / 23.8 / 22.4% | 22.6 / 16.4 / 22.3 / 22.1% |
| Die over what detailed routing can fill | 0.2% | 0.7% |
| Pair rate | 1.006 | 1.006 |

The port budgets, scan shift (17 chains), known state, equivalence, the rtl
check, coverage and mutants all pass as before, in the same run.

Findings of the review of release 1.4:

- H0: the compact derivative's final DEF is 6c241c1f1d8e3edf, which its
  record run lists; the hash first given was written by no build on record.
  Each level's hash is the first 16 hex digits of the sha256 of
  `eco/6_final.def`, the DEF that its sign-off run lists in `report.json`.
  A fresh clone of 9e33ccd built it byte for byte again.
- H1: `make unit-spread` prints each unit's spread against
  `flow/unit_regions.txt` for any level, and `make unit-picture` draws the
  cells by unit. In run Qt the lanes stand at x = 147 to 180 um (10th to
  90th percentile of each), the drain's control at 271 to 274 um and the
  register port at 5 to 15 um, as the plan gives. The pictures of the other
  two levels,
  [doc/images/bislig_sce_1550_units.png](doc/images/bislig_sce_1550_units.png) and
  [doc/images/bislig_sce_compact_units.png](doc/images/bislig_sce_compact_units.png),
  show their departures, listed under What is open.
- H2: the compact derivative's register port and configuration registers
  were not moved in release 1.5, which did not rebuild it; release 1.6
  holds them beside their pins.

### The three levels

| Figure (sign-off runs) | 1.47 GHz grade, release 1.5 (run Qt) | 1.47 GHz grade, release 1.4 (run R) | 1.55 GHz grade (run T) | Compact derivative (run C14) |
| --- | --- | --- | --- | --- |
| Core clock in func | 0.680 ns | 0.680 ns | 0.645 ns | 0.680 ns |
| Outline | 325.62 x 217.08 um | 325.62 x 217.08 um | 325.62 x 217.08 um | 309.42 x 206.28 um |
| Die area | 70,685.6 um2 | 70,685.6 um2 | 70,685.6 um2 | 63,827.2 um2 |
| Utilization, starting / routed | 62.89% / 67.2% | 62.89% / 66.8% | 62.89% / 66.7% | 69.79% / 74.2% |
| Bumps, VDD / VSS | 14 / 14 | 14 / 14 | 14 / 14 | 12 / 12 |
| Cells as placed | 73,012 | 73,182 | 73,362 | 74,280 |
| SLVT share | 4.3% (3,172 cells) | 17.0% (12,413 cells) | 21.1% (15,453 cells) | 19.1% (14,198 cells) |
| Standard-cell area | 12,327 um2 | 12,452 um2 | 12,410 um2 | 12,502 um2 |
| Hold cells | 4,436 (364.7 um2) | 4,717 (403.4 um2) | 3,752 (293.9 um2) | 5,126 (423.3 um2) |
| Wire length | 879,410 um | 912,090 um | 915,296 um | 963,668 um |
| Power at the peak workload (TT) | 125.63 mW | 131.8 mW | 139.0 mW | 132.1 mW |
| Static IR drop, VDD | 1.76% (12.3 mV) | 1.55% (10.9 mV) | 1.55% (10.8 mV) | 1.69% (11.8 mV) |
| Static IR drop, VSS | 1.38% (9.6 mV) | 1.19% (8.3 mV) | 1.72% (12.1 mV) | 2.06% (14.4 mV) |
| Setup slack, SS / TT / FF | +11.0 / +124.2 / +177.7 ps | +21.8 / +119.7 / +172.3 ps | +18.2 / +120.1 / +159.3 ps | +23.5 / +140.3 / +186.7 ps |
| Hold slack, SS / TT / FF | +13.6 / +8.8 / +4.1 ps | +12.2 / +10.5 / +2.9 ps | +14.8 / +10.3 / +2.7 ps | +15.8 / +8.5 / +2.7 ps |
| clk insertion delay over every sink, SS / TT / FF | 360.3 / 269.8 / 225.1 ps | 345.7 / 259.9 / 212.0 ps | 343.9 / 263.0 / 217.9 ps | 333.9 / 253.4 / 209.1 ps |
| clk skew over every sink, SS / TT / FF | 41.2 / 30.2 / 30.6 ps | 30.1 / 26.2 / 25.1 ps | 27.5 / 27.2 / 27.0 ps | 30.3 / 30.0 / 29.8 ps |
| Worst distance to a spare flip-flop / spare gate | 22.4 / 21.7 um | 22.6 / 21.8 um | 22.5 / 21.7 um | 21.5 / 22.3 um |
| Global-route usage, M4 / M5 / M6 / M7 | 22.6 / 16.4 / 22.3 / 22.1% | 23.4 / 16.7 / 23.8 / 22.4% | 23.2 / 16.8 / 23.5 / 20.2% | 29.0 / 19.0 / 29.4 / 22.4% |
| Die over what detailed routing can fill | 0.7% | 0.2% | 0.0% | 1.5% |
| Pair rate (cycles / pairs x 2) | 1.006 | 1.006 | 1.006 | 1.006 |

The slack is the worst of func and scan_shift at each corner. The figures
of runs R, T and C14 are release 1.3's and 1.4's, whose layouts were built
again byte for byte (run R at 83cf2b6, the commit before the release's
changes, runs T and C14 at 9e33ccd). The hold cells of run Qt are counted
by `make hold-report` ([runs/hold_cells_1_5.txt](runs/hold_cells_1_5.txt)).
The pictures of the units are drawn by `make unit-picture` from each
level's final DEF.

## Release 1.4

Release 1.4 adds the compact derivative (run C14, sign-off level
`bislig_sce_compact`): the 1.47 GHz block on a 309.42 x 206.28 um outline,
3:2 at 70% starting utilization, 63,827.2 um2 against 70,685.6 um2. The RTL
is unchanged (frozen at 548d82c), and so are the modes, clocks, corners,
derates, port budgets, the spare mix and its reach, and the scan plan. Its
settings are in [flow/grade_compact.mk](flow/grade_compact.mk) and
[flow/macro_place_compact.tcl](flow/macro_place_compact.tcl), and the
specification's section on the compact derivative derives its outline,
bumps, channels and routing demand. `make ... GRADE=compact` builds it into
`build/compact/`, and with no GRADE the 1.47 GHz grade is built as before.
Run C14 is built by `make GRADE=compact layout` from commit 18d4ddc and every
later commit up to the release. The documents and records are at the release
commit 51a3f9b.

- `make GRADE=compact signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`
  on a fresh clone of 18d4ddc with an empty build folder rebuilt run C14's
  final DEF (sha256 6c241c1f1d8e3edf, as in the working build; corrected from a hash that no build wrote, see the run record "Release 1.4") and ended
  `SIGNOFF PASS bislig_sce_compact: 29 passed` (not applicable: frozen,
  antenna, rebuilt, levels, and the record, which the run wrote), with
  `faults 10 of 10 items passed`, and every one of the project's own checks
  passed ([runs/signoff_final_compact.txt](runs/signoff_final_compact.txt),
  [runs/checks_final_compact.txt](runs/checks_final_compact.txt)). It took
  50 minutes.
- The release run, `signoff run signoff/bislig_sce_compact.toml -j 6
  --release` in that clone at 6cf3faf, with `signoff/pending` empty, ended
  `SIGNOFF PASS bislig_sce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, with `faults 15 of 15 items passed` and `record 22 of 22
  items passed` ([runs/release_final_compact.txt](runs/release_final_compact.txt)).
- `make GRADE=compact handoff` wrote and read back every view into
  `build/compact/handoff/`, and its constraint check ended `63 paths agree with sign-off within 0.1 ps once the reference pin is counted; 5 not compared, since sign-off lists no such path`.
- `make compare-compact` held its abstract to the 1.47 GHz grade's: `PASS
  smaller outline; 385 pins with the same names, directions, uses and
  layers, the signal pins with the same shape sizes on the same edges in the
  same order` ([runs/compare_compact_1_4.txt](runs/compare_compact_1_4.txt)).
- The two released grades stand: at commit 18d4ddc, and at every later
  commit up to the release, `make layout` and `make GRADE=1550 layout` on a
  fresh clone with an empty build folder rebuilt run R's final DEF (sha256
  f7bf8b48b1724411) and run T's (3f716dc7fafd8e13) byte for byte, and no
  input of their layout stages changed after 18d4ddc. Their sign-off and
  release runs of release 1.3 stand for them.

[runs/24_compact_derivative.rst](runs/24_compact_derivative.rst) gives the
derivative's thirteen deciding runs over three floorplans, and
[runs/25_release_1_4.rst](runs/25_release_1_4.rst) the rebuild, release and
hand-off runs. The floorplan keeps the 1.47 GHz grade's data flow, macro
columns and channels, and takes the 16.2 um of width from the west rows and
the lane region. Three placement constraints closed it: the weight SRAMs'
write and read registers in the channel on each SRAM's pin side (placed
freely, they went west of the weight column and about 1,000 wires to each
SRAM crossed it), the drain's control registers in the band at the east
edge, beside the result registers, and the gap between the weight stacks
kept free of cells. The grid keeps the base's straps and mesh, since the
drop at the 24 bumps stays within the limit (see
[doc/power_grid.rst](doc/power_grid.rst)).

The finding of the review of release 1.3 on the 1.55 GHz grade's VSS hotspot
is traced: run T's worst VSS pin stands at the west end of lane rows that
take VSS from one M5 strap 3.5 um away, because the next one would lie over
a weight SRAM, and run T placed lanes 0 and 6's clock gates and larger root
buffers on that edge (307 uA of clock buffers within 10 x 10 um, against
72 uA in run R). The compact derivative has the same kind of one-sided rows at the weight column, but there its VSS strap is 1.3 um from the row ends and its VDD strap 4.0 um, so that edge drops 6.3 mV on VSS and 9.4 mV on VDD. Its worst VSS pin is the clock root buffer in the SW corner (14.4 mV), where lane 0's registers and gated clock buffers were placed, and the four bumps that it lacks play no part in either.

### The three levels in release 1.4

| Figure (sign-off runs) | 1.47 GHz grade (run R) | 1.55 GHz grade (run T) | Compact derivative (run C14) |
| --- | --- | --- | --- |
| Core clock in func | 0.680 ns | 0.645 ns | 0.680 ns |
| Outline | 325.62 x 217.08 um | 325.62 x 217.08 um | 309.42 x 206.28 um |
| Die area | 70,685.6 um2 | 70,685.6 um2 | 63,827.2 um2 |
| Utilization, starting / routed | 62.89% / 66.8% | 62.89% / 66.7% | 69.79% / 74.2% |
| Bumps, VDD / VSS | 14 / 14 | 14 / 14 | 12 / 12 |
| Cells as placed | 73,182 | 73,362 | 74,280 |
| SLVT share | 17.0% (12,413 cells) | 21.1% (15,453 cells) | 19.1% (14,198 cells) |
| Standard-cell area | 12,452 um2 | 12,410 um2 | 12,502 um2 |
| Hold cells | 4,717 (403.4 um2) | 3,752 (293.9 um2) | 5,126 (423.3 um2) |
| Wire length | 912,090 um | 915,296 um | 963,668 um |
| Power at the peak workload (TT) | 131.8 mW | 139.0 mW | 132.1 mW |
| Static IR drop, VDD | 1.55% (10.9 mV) | 1.55% (10.8 mV) | 1.69% (11.8 mV) |
| Static IR drop, VSS | 1.19% (8.3 mV) | 1.72% (12.1 mV) | 2.06% (14.4 mV) |
| Setup slack, SS / TT / FF | +21.8 / +119.7 / +172.3 ps | +18.2 / +120.1 / +159.3 ps | +23.5 / +140.3 / +186.7 ps |
| Hold slack, SS / TT / FF | +12.2 / +10.5 / +2.9 ps | +14.8 / +10.3 / +2.7 ps | +15.8 / +8.5 / +2.7 ps |
| clk insertion delay over every sink, SS / TT / FF | 345.7 / 259.9 / 212.0 ps | 343.9 / 263.0 / 217.9 ps | 333.9 / 253.4 / 209.1 ps |
| clk skew over every sink, SS / TT / FF | 30.1 / 26.2 / 25.1 ps | 27.5 / 27.2 / 27.0 ps | 30.3 / 30.0 / 29.8 ps |
| Worst distance to a spare flip-flop / spare gate | 22.6 / 21.8 um | 22.5 / 21.7 um | 21.5 / 22.3 um |
| Global-route usage, M4 / M5 / M6 / M7 | 23.4 / 16.7 / 23.8 / 22.4% | 23.2 / 16.8 / 23.5 / 20.2% | 29.0 / 19.0 / 29.4 / 22.4% |
| Die over what detailed routing can fill | 0.2% | 0.0% | 1.5% |
| Pair rate (cycles / pairs x 2) | 1.006 | 1.006 | 1.006 |

The slack is the worst of func and scan_shift at each corner. Routed
utilization counts the standard cells as placed, hold cells and spares
included, and the macros. The global-route usage is each layer's share of
its tracks at the route stage's last global route, and the worst of M4 to M7
is M6 on every level, the only horizontal layer over the SRAMs. The
derivative keeps +23.5 ps of setup at SS, against the aim of +10 ps, and
+2.7 ps of hold at FF, where the ECO aims at 2.5 ps. The hold cells are
counted by `make hold-report` on each release run's netlist
([runs/hold_cells_1_3.txt](runs/hold_cells_1_3.txt),
[runs/hold_cells_1_3_1550.txt](runs/hold_cells_1_3_1550.txt),
[runs/hold_cells_1_4_compact.txt](runs/hold_cells_1_4_compact.txt)), under
the aim of 6,300. The figures of runs R and T come from release 1.3's runs,
whose layouts this release rebuilt byte for byte.

## Release 1.3

Release 1.3 adds the 1.55 GHz grade (run T) beside the 1.47 GHz grade (run
R). Run R is built by `make layout` from commit f16ac53 and every later
commit up to the release, and run T by `make layout GRADE=1550` from commit
dd86abb and every later one. The documents and records are at the release
commit 02bf5f3. The RTL is unchanged (frozen at 548d82c). The grade differs
from the base only in the period of clk in func, 0.645 ns for 0.680 ns, and
in what its implementation may choose: synthesis at its own clock, LVT clock
gates in place of the RTL's RVT ones, setup repaired to 5 ps beyond the
uncertainty, and a global-route adjustment of 0.22. Its pins are fixed where
run R has them, from a pin plan written from run R's final DEF. Its settings are in
[flow/grade_1550.mk](flow/grade_1550.mk), and the specification's section
on speed grades says what may change.

The 1.47 GHz grade's layout moved too, because the ECO now reads the
constraints again behind the routed trees (run R, see
[runs/21_final_checks_extraction.rst](runs/21_final_checks_extraction.rst)).
Its routed design is run N's, the ECO inserted a different set of 9 hold
buffers, and every recorded figure is run N's to six digits. Both grades were
signed off again:

- `make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record` on a fresh
  clone of commit f16ac53 with an empty build folder rebuilt run R's final
  DEF (sha256 f7bf8b48b1724411) and ended `SIGNOFF PASS bislig_sce: 29
  passed` (not applicable: frozen, antenna, rebuilt, levels, and the record,
  which the run wrote), with `faults 10 of 10 items passed`, and every one of
  the project's own checks passed ([runs/signoff_final.txt](runs/signoff_final.txt),
  [runs/checks_final.txt](runs/checks_final.txt)). It took 52 minutes. At
  commit dd86abb, after the grade's pin plan and the synthesis fix, `make
  layout` rebuilt run R's netlist and final DEF byte for byte.
- `make GRADE=1550 signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`
  on a fresh clone of commit dd86abb rebuilt run T's final DEF (sha256
  3f716dc7fafd8e13, as in the working build) and ended `SIGNOFF PASS bislig_sce_1550: 29 passed` (the same four not applicable and the record) with `faults 10 of 10 items passed`, and
  every one of the project's own checks passed
  ([runs/signoff_final_1550.txt](runs/signoff_final_1550.txt),
  [runs/checks_final_1550.txt](runs/checks_final_1550.txt)). It took
  53 minutes. `runs/signoff.csv` holds both grades' figures from
  these two runs.
- The release runs, `signoff run signoff/bislig_sce.toml -j 6 --release` on
  run R (clone at 204eeec) and `signoff run signoff/bislig_sce_1550.toml -j 6
  --release` on run T (clone at ece6001), with `signoff/pending`
  empty, ended `SIGNOFF PASS bislig_sce: 30 passed; not applicable: frozen,
  antenna, rebuilt, levels` and `SIGNOFF PASS bislig_sce_1550: 30 passed; not applicable: frozen, antenna, rebuilt, levels`, each with `faults 15 of 15 items
  passed` and `record 22 of 22 items passed`
  ([runs/release_final.txt](runs/release_final.txt),
  [runs/release_final_1550.txt](runs/release_final_1550.txt)).
- `make handoff` on run R's release run and `make GRADE=1550 handoff` on run
  T's wrote and read back every view into `build/handoff/` and
  `build/1550/handoff/`, and their constraint checks ended `68 paths agree
  with sign-off within 0.1 ps once the reference pin is counted` and
  `68 paths agree with sign-off within 0.1 ps once the reference pin is counted` as well.
- `make compare-grades` on the two abstracts: `PASS outline and 385 pins equal; obstructions and other statements equal`
  ([runs/compare_grades_1_3.txt](runs/compare_grades_1_3.txt)). The two
  abstracts are the same in class, size, every pin's direction, use, layer
  and shapes, and in the obstructions.

Run S, the grade's layout before it kept the base's pins, also passed its
`make signoff`, release and hand-off, but `make compare-grades` found 375
of its 383 signal pins elsewhere than run R's, and its synthesis had read
only the clock of its constraints, so run T replaces it (see
[runs/22_speed_grade_1550.rst](runs/22_speed_grade_1550.rst)).

The layout pictures, the IR maps and the tables of
[doc/power_grid.rst](doc/power_grid.rst) come from these runs. The records
[runs/22_speed_grade_1550.rst](runs/22_speed_grade_1550.rst) and
[runs/23_release_1_3.rst](runs/23_release_1_3.rst) give the grade's
deciding runs and the release runs.

| Figure (sign-off runs) | 1.47 GHz grade (run R) | 1.55 GHz grade (run T) |
| --- | --- | --- |
| Core clock in func | 0.680 ns | 0.645 ns |
| Cells as placed | 73,182 | 73,362 |
| SLVT share | 17.0% (12,413 cells) | 21.1% (15,453 cells) |
| Standard-cell area | 12,452 um2 | 12,410 um2 |
| Hold cells | 4,717 (403.4 um2) | 3,752 (293.9 um2) |
| Wire length | 912,090 um | 915,296 um |
| Power at the peak workload (TT) | 131.8 mW | 139.0 mW |
| Static IR drop, VDD | 1.55% (10.9 mV) | 1.55% (10.8 mV) |
| Static IR drop, VSS | 1.19% (8.3 mV) | 1.72% (12.1 mV) |
| Setup slack, SS / TT / FF | +21.8 / +119.7 / +172.3 ps | +18.2 / +120.1 / +159.3 ps |
| Hold slack, SS / TT / FF | +12.2 / +10.5 / +2.9 ps | +14.8 / +10.3 / +2.7 ps |
| clk insertion delay over every sink, SS / TT / FF | 345.7 / 259.9 / 212.0 ps | 343.9 / 263.0 / 217.9 ps |
| clk skew over every sink, SS / TT / FF | 30.1 / 26.2 / 25.1 ps | 27.5 / 27.2 / 27.0 ps |
| Worst distance to a spare flip-flop / spare gate | 22.6 / 21.8 um | 22.5 / 21.7 um |
| Pair rate (cycles / pairs x 2) | 1.006 | 1.006 |

The slack is the worst of func and scan_shift at each corner. The grade
keeps +18.2 ps of setup at SS beyond the 20 ps of uncertainty, against the
aim of +5 ps, and +2.7 ps of hold at FF, where the ECO aims at 2.5 ps. The
hold cells are counted by `make hold-report` on each release run's netlist
([runs/hold_cells_1_3.txt](runs/hold_cells_1_3.txt),
[runs/hold_cells_1_3_1550.txt](runs/hold_cells_1_3_1550.txt)), under the
aim of 6,300.

### The worst path classes at 0.645 ns

`make slack-classes` reads a sign-off run's setup slack of func at SS by
class. Before is release 1.2's layout (run N) read at 0.645 ns, which moves
every slack on clk by -35 ps. After is run T's sign-off run:

| Class | Paths | Before, worst (ends < 0) | After, worst (ends < 0) |
| --- | --- | --- | --- |
| F1 | lane stages: weight_now or feature_local to product, product to quad_sum, quad_sum to lane_sum | -13.2 ps (131) | +18.2 ps (0) |
| F2 | load_valid and result_ready into the beat and data gates' enables | -10.4 ps (1) | +46.7 ps (0) |
| F3 | bank and bypass selects into the banks' write data and the bypass sums | +0.4 ps (0) | +62.3 ps (0) |

Synthesis and repair at the grade's clock closed F1 and F3: the stock flow
at 0.645 ns (run O) already left F1 at +3.0 ps and F3 at +12.8 ps, with
only the beat gate's enable at -4.0 ps, and setup repaired to 5 ps beyond
the uncertainty took F1 to +18.2 ps. The LVT clock gates closed F2, since
their enable setup is shorter. The clock gates' places, copies and subtrees
are the tree builder's, as in the base, and the tree's insertion delay and
skew are about the base's, so the clock gating structure, which F1's launch
and capture paths part under, was not changed: a trial of gate copies and
skew on purpose (run P) stopped before the tree could be judged.

F4, the flow's own sign-off timing: the routed design's slack check, the
ECO and the final report now time the flow's extraction, which equals
sign-off's, and the ECO reads the constraints again behind the routed trees.
`make layout-correlation` on both layouts, in func and scan_shift, setup and
hold, at SS and FF, against a sign-off run of the same layout, reads no worst
hold end more than 0.81 ps (run R) or 0.11 ps (run T) better than sign-off,
under the ECO's margin of 2.5 ps, and passes. Before, on run N, it read the loader's input ends up to 2.65 ps
better and failed.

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
eco-trial` repeats all of it, and on run R it gave the same result (27
nets rerouted and no other, the same seven groups passing). The trial's RTL
is not merged.

### Earlier releases

Release 1.2 is the layout of run N (built from d772d84, documents and
records at a685586). It added the 60 clusters of spare cells and the
scripted metal-only ECO, and made the final views and the ECO extract as
sign-off does ([runs/20_release_1_2.rst](runs/20_release_1_2.rst)). Release
1.1 is the layout of run L (built from commit a5e68fa, documents and records
at afab712). It ordered the scan chains behind the clock tree, leaf by leaf,
clocked the 25 SRAMs as sinks of the register tree, and repaired hold only
where it missed, which took the hold cells from 12,591 to 5,160
([runs/15_release_1_1.rst](runs/15_release_1_1.rst)). Release 1.0 is the
layout of run K (commit 0369f65, documents and records at 0ea36e9). Judged
over every leaf sink of clk, as the project's clock check now does, release
1.0 misses the skew limit of 60 ps (90.0 ps at SS), which release 1.1
closed. `make layout` builds each of them from its own commit; release 1.2's
was not built again for release 1.3.

## Targets and results

The figures come from the sign-off run of run Qt and the release runs on run T and
run C14, and from the project's own checks on the same layouts (`make signoff-checks`), unless
the row names another check. The compact derivative's targets are the
1.47 GHz grade's but for its outline.

| Target | Limit | 1.47 GHz grade (run Qt) | 1.55 GHz grade (run T) | Compact derivative (run C14) | Status |
| --- | --- | --- | --- | --- | --- |
| Clock | core 0.680 ns (0.645 ns for the 1.55 GHz grade), 250 MHz register port, 200 MHz shift | met in func and scan_shift at SS, TT and FF | the same | the same | closed |
| Setup at SS, 0.63 V, 100 C, 5% OCV, 20 ps uncertainty | slack >= 0 | +11.05 ps (aim +10 ps) | +18.2 ps | +23.5 ps | closed |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | +4.1 ps at FF, +13.6 ps at SS | +2.7 ps at FF, +14.8 ps at SS | +2.7 ps at FF, +15.8 ps at SS | closed |
| Port budgets | streams 300 ps, register port 1.6 ns, scan 20% | met | met | met | closed |
| Core clock insertion delay, every sink | at most 380 ps | 360.3 / 269.8 / 225.1 ps at SS / TT / FF | 343.9 / 263.0 / 217.9 ps | 333.9 / 253.4 / 209.1 ps | closed |
| Core clock skew, every sink | at most 60 ps | 41.2 / 30.2 / 30.6 ps | 27.5 / 27.2 / 27.0 ps | 30.3 / 30.0 / 29.8 ps | closed |
| SLVT share | at most 28% of cells | 4.3% (3,172 of 73,012) | 21.1% (15,453 of 73,362) | 19.1% (14,198 of 74,280) | closed |
| Hold cells | at most 6,300 | 4,436 | 3,752 | 5,126 | closed |
| Static IR drop at peak workload | 2.4% per rail (3% at 1.25 times power) | 1.76% on VDD (12.3 mV), 1.38% on VSS (9.6 mV) at 125.63 mW, estimate | 1.55% on VDD (10.8 mV), 1.72% on VSS (12.1 mV) at 139.0 mW, estimate | 1.69% on VDD (11.8 mV), 2.06% on VSS (14.4 mV) at 132.1 mW, estimate | closed |
| Power at the peak workload, 1.47 GHz grade | goal at most 126.0 mW (TT, locked workload, SRAM estimates) | 125.63 mW | not a goal (139.0 mW) | not a goal (132.1 mW) | closed |
| Outline | 325.62 x 217.08 um (70,680 to 70,690 um2); the derivative at most 63,830 um2 | 70,685.6 um2 | 70,685.6 um2 | 63,827.2 um2 | closed |
| Spare cells | every flip-flop within 40 um of a spare flip-flop, every logic cell within 30 um of a spare gate | 22.4 um and 21.7 um | 22.5 um and 21.7 um | 21.5 um and 22.3 um | closed |
| Pair rate | cycles / (pairs x P) at most 1.05 | 1.006 (44,798 cycles, 22,264 pairs, P = 2) | 1.006 (44,797 cycles) | 1.006 (44,798 cycles) | closed |
| Routing | M1 to M7 signals, M8 and M9 power | no overflow, no router violation, DRC and LVS pass | the same | the same | closed |
| Scan | full scan, 17 chains | 18,184 scan flip-flops, 16 chains of 1,131 to 1,132 on clk and 73 on reg_clk; shift simulation passes | the same | the same | closed |
| Testbench, coverage, mutants | 90% lines and branches; 85% and 70% of mutants | passes (bench, coverage and mutants groups) | passes | passes | closed |
| Equivalence and gate simulation | final netlist equal to the RTL | proved with scan_en at 0; the bench passes on both netlists | the same | the same | closed |
| Known state after reset | no control output unknown | passes on the RTL and on the final netlist | the same | the same | closed |

The IR maps of the peak workload are
[doc/images/bislig_sce_ir.png](doc/images/bislig_sce_ir.png),
[doc/images/bislig_sce_1550_ir.png](doc/images/bislig_sce_1550_ir.png) and
[doc/images/bislig_sce_compact_ir.png](doc/images/bislig_sce_compact_ir.png),
drawn from the release runs, and the grid is described in
[doc/power_grid.rst](doc/power_grid.rst). The 1.55 GHz grade's layout is
[doc/images/bislig_sce_1550_layout.png](doc/images/bislig_sce_1550_layout.png).

## Hand-off

`make handoff`, run after `make signoff`, writes the views of the final
layout into `build/handoff/`, `make GRADE=1550 handoff` those of the
1.55 GHz grade into `build/1550/handoff/`, and `make GRADE=compact handoff`
those of the compact derivative into `build/compact/handoff/`: the GDS, the LEF abstract,
Liberty at SS, TT and FF, the routed scan-inserted netlist, the DEF, SPEF of
each corner, the standalone SDC of func and of scan_shift, the scan chain
file, the bump table and the IR drop of every supply pin. The SPEF files are
sign-off's own extraction from the sign-off run of the same layout, and
every view is keyed on the content of its inputs. It reads every timing and
abstract view back, and times both SDC files, with the sign-off installation
hidden, against the sign-off run's slack on one input and one output path of
each interface. `make compare-grades` holds the two grades' abstracts to the same
outline and pins, and `make compare-compact` holds the derivative's to a
smaller outline with the same pins on the same edges in the same order. The integration notes in
[doc/integration.rst](doc/integration.rst) say what the SoC must do with
them, and what it takes from each grade.

## What is open

`signoff/pending` holds one row, the compact derivative's power goal: run
C21 draws 126.83 mW at the peak workload against 126.0 mW. Its sign-off and
release runs end OPEN on that row alone. Release 1.6 replaces the
derivative's layout (run C21); the 1.47 GHz grade (run Qt, release 1.5) and
the 1.55 GHz grade (run T, release 1.3) stay as released. These limits of
the evidence remain:

- The derivative's power: against run Qt it draws 1.2 mW more, nearly all
  switched wire on the accumulator's write side and in its logic, which the
  4.32 um channels and the 32.64 um band spread out. Wider channels (run
  C22) left the lanes too dense, a wider accumulator region (C20), a higher
  density (C19) and the issue pipeline in the band west (C18) all drew
  more. Meeting the goal likely needs a floorplan that gives the band or the
  channels room without taking it from the lanes.
- `make unit-spread UNIT_ARGS=--check` fails on run C21 on six units: the
  write sides of the coordinate list (62% in its channel), of feature banks
  0, 2 and 3 (34%, 30% and 73%) and of map bank 2 (54%), and map bank 2's
  read side (55% in the west band). They are not held in regions. On run Qt
  it fails on the write sides of the four weight banks (10 to 22%), of the
  coordinate list (25%) and of map bank 1 (73%), whose inputs have 12.9 to
  15.9 ps of setup slack, so those paths need mending before the sides are
  held; on run T on 19 units (below).
- Run Qt meets the power goal by 0.37 mW (125.63 against 126.0 mW). Any
  change that moves its layout must be judged by sign-off's power check
  again; the flow's own power report read run R's cells 18% low.
- Run Qt's clock tree is slower than run R's: 360.3 ps of insertion delay
  and 41.2 ps of skew at SS over every sink (run R 345.7 and 30.1 ps), within
  380 and 60 ps. Its VDD drop is 1.76% (run R 1.55%), with both rails' worst
  pins leaf buffers in or beside the lane column, and 0.7% of the die is
  over what detailed routing can fill at the last global route (0.2%).
- Both grades' ECOs leave `ECO_PORT_CORNERS` off and keep the 1,143 port
  cells of run Qt out of the recovery, until their next rebuild. With the
  setting, the router's timer still reads output ports up to 35 ps worse
  than sign-off and input ports up to 1.6 ps better (run Qt), and setup at
  FF and hold at SS keep one corner's reference register for the other.
  `make layout-correlation` on run Qt passes: the flow reads no worst hold
  end more than 1.67 ps better than sign-off (run R: 0.81 ps), under the
  ECO's margin of 2.5 ps ([runs/correlation_1_5.txt](runs/correlation_1_5.txt)).
  It was not run on run C21.
- The 1.55 GHz grade (run T) against the corrected plan: 19 of 72 units
  flagged, the drain's control (x = 27.0 / 31.8 / 34.7 um, in the west band
  290 um from the result port), the issue pipeline (30.1), lanes 3, 4 and 5
  (lane 3 at 44.7 / 60.6 / 83.3), the fetches and the pair issue, and the
  write sides of the coordinate list, feature bank 3, map bank 0 and the
  four weight banks, with the weight banks' read sides spread west of their
  column. The release that next rebuilds it should hold these units as run
  Qt and run C21 do.
- The derivative's band is still full: 1.0% of the die is over what
  detailed routing can fill at its last global route (run Qt 0.7%), with M4
  and M6 at 26.5% and 28.5%. Trials C15, C19 and C20 ended with one or two
  edges over, so a small change to its placement may bring one back.
- The derivative's VDD drop, 1.78% (12.5 mV) at a clock leaf buffer at
  the band's south edge by the weight column's gap, is now its least margin
  against 2.4%; the VSS drop fell from 2.06% to 1.37%. Its spare reach was
  measured on run C21 (24.7 and 24.6 um against 40 and 30 um). It has no
  metal-only ECO trial of its own.
- `make layout-correlation` was not run on run C21; its ECO's port timing
  with `ECO_PORT_CORNERS` was compared with sign-off only on run Qt.

- Power and IR drop rest on the specification's SRAM power estimates (scaled
  by 1.55 / 1.47 for the fast grade) and on the typical-only SRAM views, so
  they are estimates, and paths through the SRAMs are timed on those views
  with a 10% derate.
- Hold has 4.1 ps of margin at FF in the 1.47 GHz grade and 2.7 ps in
  the 1.55 GHz grade. The ECO keeps 2.5 ps on an extraction that equals
  sign-off's apart from the date line, and 2 ps of that is a choice, not a
  measurement. `make layout-correlation` reads no worst hold end more than
  0.81 ps (run R) or 0.11 ps (run T) better than sign-off. The ECO loads both
  corners in one session, so each clock's reference pin is chosen once for
  both, where sign-off chooses one a corner.
- The 1.55 GHz grade closed the worst path classes by repair at its clock
  and LVT clock gates. The clock gates' places, copies and subtrees are the
  tree builder's, as in the base: a trial of gate copies and skew on purpose
  stopped before the tree could be judged, and the builder declined skew on
  purpose because hold at a clock gate is not checked. The grade's SLVT share
  is 21.1% of the cells against the limit of 28%.
- The grade's pins are fixed from a pin plan written from run R's final DEF
  (`make pin-plan`). A later change of the base's pins needs the plan written
  again, and the grade rebuilt.
- Most remaining hold cells sit on the SRAM write data, about one an input,
  because the SRAM's hold outlasts its flip-flop's clock to output at FF.
- The spare flip-flops stand outside the scan chains, so a spare taken into
  service is not shifted. If one of clusters 0, 40, 50 or 58 were lost,
  cells would lie 41 to 52 um from a spare. The trial's change file is
  written in the 1.47 GHz grade's net names and was run again on run R; the
  1.55 GHz grade has no trial of its own. The trial's function is proved by
  equivalence alone.
- The rtl check rests 2,192 of 58,439 compare points (the lane sums) on
  20,000 random cycles, and the DRC deck ran on 146 of the die's 726 windows.
- `make handoff` needs a sign-off run of the same layout, and its constraint
  check needs user namespaces (`unshare`). The reference pin of the hand-off
  SDC files is one pin for all corners. A new sign-off run of the same layout
  writes the same parasitics with a new date line, so `make handoff` then
  writes the SPEF files and the views timed on them again.
- The clock tree is the tree builder's own, with its first branch west of the
  die centre where the plan had a root at the centre.
- Four mutant survivors change nothing at the pins (see the run records).
- The clock skew fault reads the flow's parasitics, since a copy of the
  project holds no sign-off run's. The bad inputs of the hand-off constraint
  check and of the slack correlation, and the two faulty configurations of
  the accumulate loop model, are not listed as faults
  ([checks/README.rst](checks/README.rst) gives the reasons).
- The commits of releases 1.2 to 1.5 were not built again for this
  release; runs Qt and T were rebuilt at 9057fe1, and run C14 at 9e33ccd in
  release 1.5.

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
steps. The landing checks (`.ci/run`) on a clean clone of commit fed7939
with an empty home folder printed `6 passed, 0 failed` in 25 minutes, and
rebuilt run Qt's final DEF (sha256 7c80f1a014599146) on the way. Other
targets:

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
copy of the project and its build and sees its check fail. On the layouts of runs R, T and C14 the fifteen cases failed as they must
in the release runs, ten of them in every run and the five of the tile
protocol model only with `--release`. The list and the line that
each check must print are in [checks/README.rst](checks/README.rst), and the
run in [runs/19_fault_cases.rst](runs/19_fault_cases.rst).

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
