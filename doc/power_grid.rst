Bislig-SCE power grid
=====================

``bislig_sce`` has one supply pair, VDD and VSS, and takes it only from the
SoC's bumps over its outline. An M8 and M9 mesh under the bumps spreads the
current over the block, straps on M7, M6 and M5 carry it down, and rails on
M1 and M2 along the cell rows feed the cells. Each SRAM has a grid of its own
on M5 that joins its M4 supply pins to the M6 straps above. Signals use M1 to
M7, and M8 and M9 carry only the mesh. ``flow/pdn.tcl`` builds the grid from
the settings in ``flow/config.mk``.

All coordinates are in um from the die's SW corner. The die is
325.62 x 217.08 um, and the core runs from (3.24, 2.16) to (322.38, 214.92).
Every measured figure below comes from run W, the 1.47 GHz grade of release
1.8, and its sign-off run, unless a table or sentence names another run, and
the drop budget under `Sizing`_ is a design estimate. `Regenerating the
tables`_ tells you how to print the tables again from a later layout.

Straps
------

Each layer carries VDD and VSS straps in turn, and the straps of one net lie
halfway between those of the other. The table gives the pitch between two
straps of one net and the centre of the first strap of each net.

.. Printed by flow/grid_tracks.py from the final layout of run W: straps

=====  ==========  ==========  ================  ==============  ==============
Layer  Direction   Width (um)  Pitch a net (um)  First VDD (um)  First VSS (um)
=====  ==========  ==========  ================  ==============  ==============
M1     horizontal  0.018       0.540             2.430           2.160
M2     horizontal  0.018       0.540             2.430           2.160
M5     vertical    0.120       5.400             5.880           8.580
M6     horizontal  0.288       5.400             4.716           7.416
M7     vertical    0.544       10.800            8.368           13.768
M8     horizontal  1.600       6.250             4.688           7.813
M9     vertical    1.600       6.250             4.687           7.812
=====  ==========  ==========  ================  ==============  ==============

The M1 and M2 rails follow the cell rows, with VSS on the core's south edge
and VDD one row (0.27 um) above it. M3 and M4 carry no straps, only the via
stacks from M2 to M5. The M5 straps stop short of each SRAM, where its own
grid takes over, while M6 to M9 run across the macros. The mesh centres on
M8 and M9 are 4.6875 and 7.8125 um, which the layout rounds to its 1 nm
grid.

Vias
----

Every strap is joined to each strap of its net that crosses it on the next
strap layer up, and the M1 and M2 rails are joined along their whole length.
M5 reaches M2 through stacks of small via arrays on M3 and M4, where it
crosses a rail of its net.

.. Printed by flow/grid_tracks.py from the final layout of run W: vias

========  ===  =============  ==============  ================  =====================  ======
Layers    Cut  Cut size (um)  Cut pitch (um)  Least pitch (um)  Cuts (rows x columns)  Count
========  ===  =============  ==============  ================  =====================  ======
M1 to M2  V1   0.018 x 0.018  0.036 x 0.036   0.036             1 x 118 to 1 x 8865    5,975
M2 to M3  V2   0.018 x 0.018  0.036 x -       0.036             1 x 3                  21,756
M3 to M4  V3   0.018 x 0.024  0.052 x -       0.052             1 x 2                  21,756
M4 to M5  V4   0.024 x 0.024  0.058 x -       0.058             1 x 2                  37,173
M5 to M6  V5   0.024 x 0.032  0.058 x -       0.058             1 x 2                  3
M5 to M6  V5   0.024 x 0.032  0.058 x 0.066   0.058             2 x 2                  7
M5 to M6  V5   0.024 x 0.288  0.058 x 0.322   0.058             1 x 2                  4,418
M6 to M7  V6   0.032 x 0.032  0.078 x 0.078   0.066             4 x 7                  2,301
M7 to M8  V7   0.032 x 0.032  0.078 x 0.078   0.078             21 x 7                 2,006
M8 to M9  V8   0.040 x 0.040  0.114 x 0.114   0.097             14 x 14                3,468
========  ===  =============  ==============  ================  =====================  ======

The least pitch is the cut width plus the cut spacing of the technology LEF,
and the grid generator packs its via arrays at that pitch unless it is told
otherwise. Two cut layers are spaced wider. V6 is set to 0.078 um, because
the sign-off DRC deck wants 45 nm between V6 cuts where the LEF allows
34 nm. V8 is set to 0.114 um, because sign-off's wire check rejects the
dense V8 arrays. An M6 and M7 crossing then holds 4 x 7 cuts in place of
4 x 8, and an M8 and M9 crossing 14 x 14 in place of 16 x 17.

SRAM grids
----------

Each SRAM has its supply pins on M4, as rails 0.096 um wide across the
macro, with VDD and VSS alternating every 0.384 um. Its M5 grid crosses those
rails with V4 vias and meets the core's M6 straps with the V5 bar vias of the
table above. The offsets are counted from the macro's west edge and are the
same in both orientations (R0 and MY).

.. Printed by flow/grid_tracks.py from the final layout of run W: SRAM grids

=====  ===============  =====  ==========  ================  ==============  ==============
Layer  Macro            Count  Width (um)  Pitch a net (um)  First VDD (um)  First VSS (um)
=====  ===============  =====  ==========  ================  ==============  ==============
M5     fakeram7_64x256  4      0.120       5.400             3.900           1.200
M5     fakeram_256x128  17     0.120       5.400             3.900           1.200
M5     fakeram_256x64   4      0.120       5.400             3.900           1.200
=====  ===============  =====  ==========  ================  ==============  ==============

Mesh and bumps
--------------

The bumps sit at (25 + 50i, 25 + 50j) um, and a bump is VDD where i + j is
even. The bump pitch of 50 um is eight mesh pitches of 6.25 um, so every
bump sees the mesh in the same phase. ``flow/pdn.tcl`` puts the VDD straps
at 25 - 1.5625 + 6.25k um and the VSS straps at 25 + 1.5625 + 6.25k um, in
x on M9 and in y on M8, and stops with an error if the bump pitch is not a
multiple of the mesh pitch. Seen from a bump's centre, the VDD straps then
lie at -7.81, -1.56 and +4.69 um and the VSS straps at -4.69, +1.56 and
+7.81 um. A pad of 16 um therefore covers three M9 and three M8 straps of its
own net, whichever net it carries.

Only the bumps whose centre lies inside the die feed the block, 14 a rail.
The east column (x = 325 um) lies 0.62 um inside the east edge, so only one
M9 strap of each net under those pads lies inside the die.

.. Printed by flow/grid_tracks.py from the final layout of run W: bumps

====  ============  ===  ======================  ======================  ===========
Bump  Centre (um)   Net  M9 straps, x (um)       M8 straps, y (um)       Feed points
====  ============  ===  ======================  ======================  ===========
B0_0  25.0, 25.0    VDD  17.19, 23.44, 29.69     17.19, 23.44, 29.69     9
B0_1  25.0, 75.0    VSS  20.31, 26.56, 32.81     70.31, 76.56, 82.81     9
B0_2  25.0, 125.0   VDD  17.19, 23.44, 29.69     117.19, 123.44, 129.69  9
B0_3  25.0, 175.0   VSS  20.31, 26.56, 32.81     170.31, 176.56, 182.81  9
B1_0  75.0, 25.0    VSS  70.31, 76.56, 82.81     20.31, 26.56, 32.81     9
B1_1  75.0, 75.0    VDD  67.19, 73.44, 79.69     67.19, 73.44, 79.69     9
B1_2  75.0, 125.0   VSS  70.31, 76.56, 82.81     120.31, 126.56, 132.81  9
B1_3  75.0, 175.0   VDD  67.19, 73.44, 79.69     167.19, 173.44, 179.69  9
B2_0  125.0, 25.0   VDD  117.19, 123.44, 129.69  17.19, 23.44, 29.69     9
B2_1  125.0, 75.0   VSS  120.31, 126.56, 132.81  70.31, 76.56, 82.81     9
B2_2  125.0, 125.0  VDD  117.19, 123.44, 129.69  117.19, 123.44, 129.69  9
B2_3  125.0, 175.0  VSS  120.31, 126.56, 132.81  170.31, 176.56, 182.81  9
B3_0  175.0, 25.0   VSS  170.31, 176.56, 182.81  20.31, 26.56, 32.81     9
B3_1  175.0, 75.0   VDD  167.19, 173.44, 179.69  67.19, 73.44, 79.69     9
B3_2  175.0, 125.0  VSS  170.31, 176.56, 182.81  120.31, 126.56, 132.81  9
B3_3  175.0, 175.0  VDD  167.19, 173.44, 179.69  167.19, 173.44, 179.69  9
B4_0  225.0, 25.0   VDD  217.19, 223.44, 229.69  17.19, 23.44, 29.69     9
B4_1  225.0, 75.0   VSS  220.31, 226.56, 232.81  70.31, 76.56, 82.81     9
B4_2  225.0, 125.0  VDD  217.19, 223.44, 229.69  117.19, 123.44, 129.69  9
B4_3  225.0, 175.0  VSS  220.31, 226.56, 232.81  170.31, 176.56, 182.81  9
B5_0  275.0, 25.0   VSS  270.31, 276.56, 282.81  20.31, 26.56, 32.81     9
B5_1  275.0, 75.0   VDD  267.19, 273.44, 279.69  67.19, 73.44, 79.69     9
B5_2  275.0, 125.0  VSS  270.31, 276.56, 282.81  120.31, 126.56, 132.81  9
B5_3  275.0, 175.0  VDD  267.19, 273.44, 279.69  167.19, 173.44, 179.69  9
B6_0  325.0, 25.0   VDD  317.19                  17.19, 23.44, 29.69     3
B6_1  325.0, 75.0   VSS  320.31                  70.31, 76.56, 82.81     3
B6_2  325.0, 125.0  VDD  317.19                  117.19, 123.44, 129.69  3
B6_3  325.0, 175.0  VSS  320.31                  170.31, 176.56, 182.81  3
====  ============  ===  ======================  ======================  ===========

.. feed points: VDD 114, VSS 114

You must connect every bump in the table to the M9 straps of its net under
its pad. Sign-off feeds each rail as ideal sources at the feed points that
``flow/bumps.py`` writes into ``signoff/bumps.toml``: on each M9 strap of the
bump's net under its pad, at the bump's y and 16/3 um above and below it.
That gives 9 points a bump, 3 in the east column, and 114 a rail. The drop is
thus counted from the bump, and the resistance of the bumps and the package
belongs to the SoC's share of the IR budget.

Sizing
------

The specification's limit is 3% per rail at 1.25 times the peak workload's
power. Static drop scales with the load current, so at the workload's own
power the limit is 2.4%, or 16.8 mV at the typical corner's 0.70 V.

The block draws about 2 W/mm2 (estimate), a current density J of
2.9 uA/um2. A level whose straps each feed a strip of width w, with r ohm/um
along the strap and a feed every L um from the level above, drops about
J w r L\ :sup:`2` / 8 midway between two feeds. The resistances are the
kit's sheet resistances over the strap width, with the M1 and M2 rails in
parallel. ``flow/pdn.tcl`` carries this budget:

===============  =============  =========  ======  ==========  ======  =========
Level            Straps (um)    Fed by     w (um)  r (ohm/um)  L (um)  Drop (mV)
===============  =============  =========  ======  ==========  ======  =========
M1 and M2 rails  0.018 at 0.54  M5         0.54    27.9        5.4     0.2
M5               0.120 at 5.4   M6         5.4     3.8         5.4     0.2
M6               0.288 at 5.4   M7         5.4     1.3         10.8    0.3
M7               0.544 at 10.8  M8         10.8    0.74        6.25    0.1
M8 and M9        1.6 at 6.25    bump pads                              2.3
All                                                                    3.1
===============  =============  =========  ======  ==========  ======  =========

The mesh row spreads about 14 mA from each pad over its 50 x 50 um. The sum
is what an even load drops, and it is close to the mean drop over every
supply pin of run W (4.5 mV on VDD and 3.9 mV on VSS, from its hand-off drop
files).

The worst pins are set by row ends instead. A cell row that ends at a
macro's halo is fed from one side only, by the last M5 strap before the
macro, and the rails have 27.9 ohm/um. A clock buffer of about 47 uA at the
end of 8.6 um of rail drops 11 mV on the rail alone. With M5 and M6 at
10.8 um a net and M7 at 21.6 um (run E), such row ends in the channels
beside the macros dropped well over the limit, while the open rows stayed
low. M5 and M6 at 5.4 um a net, the density of the platform's own grid, halve
the longest one-sided rail, and M7 went to 10.8 um with them.

=====  ======================  ==========  ========  ========  ==============
Run    M5, M6, M7 pitch (um)   Power (mW)  VDD (mV)  VSS (mV)  Worst rail (%)
=====  ======================  ==========  ========  ========  ==============
E      10.8, 10.8, 21.6        129.8       28.1      24.2      4.01
F      5.4, 5.4, 10.8          130.5       11.8      15.8      2.26
G      5.4, 5.4, 10.8          130.6       14.4      8.6       2.06
K      5.4, 5.4, 10.8          130.4       10.4      12.5      1.79
L      5.4, 5.4, 10.8          131.8       11.2      9.2       1.60
N      5.4, 5.4, 10.8          131.8       10.9      8.3       1.55
=====  ======================  ==========  ========  ========  ==============

In run G both worst pins were row ends beside SRAMs. In runs K, L and N both
worst pins are clock buffers, which draw the largest currents, at row ends
beside SRAMs. In run K the VDD worst, ``sram_clock_buffer_11`` at
(159.14, 52.65), drove SRAM clock pins from the lane region, and the VSS
worst, the leaf buffer ``clkbuf_leaf_4_clk`` at (34.34, 165.24), stood at
the east end of the short rows in the channel between ``u_coord`` and
``u_map_2``. Run L clocks the SRAMs from the register tree and has no SRAM
clock buffers. Its VDD worst, the leaf buffer ``clkbuf_leaf_271_clk`` at
(72.68, 213.03), stands at the north end of the 6.4 um channel between
``u_feature_1`` and ``u_feature_3``, and its VSS worst, the branch buffer
``clkbuf_7_2__f_clk`` at (135.27, 35.10), at the row ends beside the east
edge of ``u_weight_0``. In run N and run R, which add the spare clusters, the VDD
worst is the clock buffer ``clkbuf_6_17_0_clk`` at (257.58, 186.57), in an
accumulator channel of the north bank, and the VSS worst the leaf buffer
``clkbuf_leaf_347_clk`` at (211.03, 212.22), at the north end of another.
The run record "Power grid: strap
density against local drop" gives the run E and run F figures in full.

Routing resources
-----------------

The 128-bit feature broadcast, the 2,048-bit weight reload and the 384-bit
read-modify-write of the accumulator compete with the straps for M4 to M7.
The table gives the share of each layer's track length that the grid takes.
A track counts as taken where a supply wire or via metal, widened by the
spacing that the technology LEF asks of a wire beside it (0.072 um beside a
strap on M4 to M7) and by half a minimum-width wire, covers it.

The core is cut into the floorplan's bands at the macros' edges: the west
band up to the feature macros, the feature and weight columns up to the east
edge of the weight macros, the lane region up to the accumulator macros, and
the accumulator columns up to the east edge. Within a band, a channel is
every place between macros, or between a macro and the core edge, where the
free run in x or in y is shorter than 15 um. The rest are rows, which
include the centre corridor between the south and north macros. Over the
SRAMs, M4 belongs to the macro's own obstruction.

.. Printed by flow/grid_tracks.py from the final layout of run W: tracks, bands at x = 3.24, 53.95, 133.58, 189.65, 322.38 um

======================================  ==========  ======  ======  ======  ======
Region                                  Area (um2)  M4 (%)  M5 (%)  M6 (%)  M7 (%)
======================================  ==========  ======  ======  ======  ======
West band, over SRAMs                   4,208       macro   10.3    15.9    12.7
West band, channels                     246         0.0     0.2     17.6    2.5
West band, rows                         6,332       1.1     9.3     15.7    12.7
Feature and weight columns, over SRAMs  11,844      macro   10.3    17.0    12.7
Feature and weight columns, channels    2,429       0.9     7.8     16.3    14.4
Feature and weight columns, rows        2,672       1.2     10.0    17.0    13.4
Lane region                             11,925      1.2     10.1    16.9    12.5
Accumulator columns, over SRAMs         16,850      macro   10.1    16.6    12.8
Accumulator columns, channels           5,582       1.0     10.2    16.6    14.1
Accumulator columns, rows               5,810       1.2     9.9     16.8    13.4
Whole core                              67,899      1.0     10.0    16.6    12.9
======================================  ==========  ======  ======  ======  ======

M4 loses only the landing pads of the M2 to M5 stacks, about 1%. The grid
takes about a tenth of M5, a sixth of M6 and an eighth of M7 everywhere,
because the straps run at one density over rows, channels and macros. The
west band's channels are thin strips along the core edge and between stacked
macros, and their figures rest on little area.

Static IR drop
--------------

Sign-off solves the static drop of each rail at the power of the peak
workload's activity. In its sign-off run, run W drew 124.97 mW at TT, with
each SRAM at the specification's estimate and only typical SRAM views, so its
drop figures are estimates too.

.. Printed by flow/ir_map.py from the sign-off run of run W

====  ================  ================  =======================  ================
Rail  Worst drop        At 1.25x power    Worst pin                Place (um)
====  ================  ================  =======================  ================
VDD   12.26 mV (1.75%)  15.33 mV (2.19%)  ``clkbuf_leaf_247_clk``  187.920, 213.030
VSS   12.82 mV (1.83%)  16.02 mV (2.29%)  ``clkbuf_4_0__f_clk``    98.442, 84.240
====  ================  ================  =======================  ================

Both rails meet the specification's 3% at 1.25 times the power. The lane
region, between the weight column and the accumulator column, is the broad
maximum of both maps. The VDD worst is the leaf buffer
``clkbuf_leaf_247_clk`` (BUFx8) in it, on the rail at y = 213.03 um near the
north edge, 1.7 um west of ``u_acc_2_0``. The VSS worst lies west of the
weight column, at the south edge of the band between the macro rows: the
buffer ``clkbuf_4_0__f_clk`` (BUFx12f) of the clock tree's upper levels,
which drives a branch of the tree in every cycle. The map shows the worst
pin of each 1 um bin, VDD on the left and VSS on the right, with full red at
16.8 mV. The rings mark the bumps, white for the rail's own, the dots its
feed points, the grey boxes the SRAMs and the magenta ring the worst pin.

.. image:: images/bislig_sce_ir.png
   :width: 100%

The 1.55 GHz grade has the same grid: ``make GRADE=1550 grid-doc`` on run V
prints every table above but the drop's with run V's name and otherwise the
same. Run V drew 138.91 mW at TT in its sign-off run, at the SRAM estimates
scaled by 1.55 / 1.47 (2.64, 2.64 and 1.59 mW):

.. Printed by flow/ir_map.py from the sign-off run of run V

====  ================  ================  =======================  ===============
Rail  Worst drop        At 1.25x power    Worst pin                Place (um)
====  ================  ================  =======================  ===============
VDD   10.77 mV (1.54%)  13.47 mV (1.92%)  ``clkbuf_leaf_348_clk``  72.576, 213.030
VSS   9.31 mV (1.33%)   11.63 mV (1.66%)  ``FILLER_200_1769``      98.928, 56.160
====  ================  ================  =======================  ===============

Both rails meet 3% at 1.25 times the power. The VDD worst, the leaf buffer
``clkbuf_leaf_348_clk``, stands at the north end of the 6.4 um channel
between ``u_feature_1`` and ``u_feature_3``. The VSS worst is a decap cell
in the channel between ``u_feature_2`` and ``u_weight_1``, and sign-off's
own check names the clock buffer ``clkbuf_0__021733_`` beside it, at
(98.82, 56.16), with the same 9.31 mV.

.. image:: images/bislig_sce_1550_ir.png
   :width: 100%

The compact derivative
----------------------

The compact derivative (run C23) has the same grid as the 1.47 GHz grade:
the same straps, widths and pitches from M1 to M9, the same via rules and
SRAM grids, and the mesh in the same phase to the bumps, since
``flow/pdn.tcl`` lays it out from the core's corner and the bump pitch.
``make GRADE=compact grid-doc`` on run C23 prints the strap and SRAM grid
tables above with run C23's name and otherwise the same. Its accumulator
channels are about 4.3 um wide, against 6.4 um in the grades, and the SRAM
grids lie where its macros stand. Its die is 309.42 x 206.28 um and its core
runs from (3.24, 2.16) to (306.18, 204.12). The bump rule leaves 6 columns
of 4, 24 bumps, 12 a rail. The column at x = 325 um, which feeds the east
edge of the 1.47 GHz grade through the one M9 strap of each net inside its
die, lies outside, and the accumulator banks and the drain take their supply
from the column at x = 275 um.

.. Printed by flow/grid_tracks.py from the final layout of run C23: bumps

====  ============  ===  ======================  ======================  ===========
Bump  Centre (um)   Net  M9 straps, x (um)       M8 straps, y (um)       Feed points
====  ============  ===  ======================  ======================  ===========
B0_0  25.0, 25.0    VDD  17.19, 23.44, 29.69     17.19, 23.44, 29.69     9
B0_1  25.0, 75.0    VSS  20.31, 26.56, 32.81     70.31, 76.56, 82.81     9
B0_2  25.0, 125.0   VDD  17.19, 23.44, 29.69     117.19, 123.44, 129.69  9
B0_3  25.0, 175.0   VSS  20.31, 26.56, 32.81     170.31, 176.56, 182.81  9
B1_0  75.0, 25.0    VSS  70.31, 76.56, 82.81     20.31, 26.56, 32.81     9
B1_1  75.0, 75.0    VDD  67.19, 73.44, 79.69     67.19, 73.44, 79.69     9
B1_2  75.0, 125.0   VSS  70.31, 76.56, 82.81     120.31, 126.56, 132.81  9
B1_3  75.0, 175.0   VDD  67.19, 73.44, 79.69     167.19, 173.44, 179.69  9
B2_0  125.0, 25.0   VDD  117.19, 123.44, 129.69  17.19, 23.44, 29.69     9
B2_1  125.0, 75.0   VSS  120.31, 126.56, 132.81  70.31, 76.56, 82.81     9
B2_2  125.0, 125.0  VDD  117.19, 123.44, 129.69  117.19, 123.44, 129.69  9
B2_3  125.0, 175.0  VSS  120.31, 126.56, 132.81  170.31, 176.56, 182.81  9
B3_0  175.0, 25.0   VSS  170.31, 176.56, 182.81  20.31, 26.56, 32.81     9
B3_1  175.0, 75.0   VDD  167.19, 173.44, 179.69  67.19, 73.44, 79.69     9
B3_2  175.0, 125.0  VSS  170.31, 176.56, 182.81  120.31, 126.56, 132.81  9
B3_3  175.0, 175.0  VDD  167.19, 173.44, 179.69  167.19, 173.44, 179.69  9
B4_0  225.0, 25.0   VDD  217.19, 223.44, 229.69  17.19, 23.44, 29.69     9
B4_1  225.0, 75.0   VSS  220.31, 226.56, 232.81  70.31, 76.56, 82.81     9
B4_2  225.0, 125.0  VDD  217.19, 223.44, 229.69  117.19, 123.44, 129.69  9
B4_3  225.0, 175.0  VSS  220.31, 226.56, 232.81  170.31, 176.56, 182.81  9
B5_0  275.0, 25.0   VSS  270.31, 276.56, 282.81  20.31, 26.56, 32.81     9
B5_1  275.0, 75.0   VDD  267.19, 273.44, 279.69  67.19, 73.44, 79.69     9
B5_2  275.0, 125.0  VSS  270.31, 276.56, 282.81  120.31, 126.56, 132.81  9
B5_3  275.0, 175.0  VDD  267.19, 273.44, 279.69  167.19, 173.44, 179.69  9
====  ============  ===  ======================  ======================  ===========

.. feed points: VDD 108, VSS 108

At the peak workload's power, 126.68 mW at TT or about 15 mA a bump against
14 mA, the sign-off run of run C23 measured the drop below:

.. Printed by flow/ir_map.py from the sign-off run of run C23

====  ================  ================  ======================  ================
Rail  Worst drop        At 1.25x power    Worst pin               Place (um)
====  ================  ================  ======================  ================
VDD   11.72 mV (1.67%)  14.65 mV (2.09%)  ``FILLER_98_3323``      182.790, 28.890
VSS   9.42 mV (1.35%)   11.78 mV (1.68%)  ``clkbuf_leaf_28_clk``  167.076, 193.320
====  ================  ================  ======================  ================

Both rails meet 3% at 1.25 times the power. The lane region, between the
weight column and the accumulator column, is the broad maximum of both maps,
and both worst pins lie in it. The VSS worst is the leaf buffer
``clkbuf_leaf_28_clk`` near its north end. The VDD worst is a decap cell on
the rail at y = 28.89 um, 1.5 um west of ``u_acc_0_0``, and sign-off's own
check names the leaf buffer ``clkbuf_leaf_254_clk`` on the same rail,
0.05 um from it, with the same 11.7 mV.

.. image:: images/bislig_sce_compact_ir.png
   :width: 100%

The share of each layer's tracks that the grid takes is close to the
1.47 GHz grade's, since the straps are the same: 10.1% of M5, 16.6% of M6
and 12.8% of M7 over the whole core, against 10.0%, 16.6% and 12.9%. The
accumulator's narrower channels give M5 a larger share there, 13.0% against
10.2%, since each holds as many straps of the SRAM grids over less width.
The west band's channels cover 1,318 um2 here against 246 um2 in the grade,
so their figures differ most:

.. Printed by flow/grid_tracks.py from the final layout of run C23: tracks, bands at x = 3.24, 50.71, 130.34, 184.25, 306.18 um

======================================  ==========  ======  ======  ======  ======
Region                                  Area (um2)  M4 (%)  M5 (%)  M6 (%)  M7 (%)
======================================  ==========  ======  ======  ======  ======
West band, over SRAMs                   4,208       macro   10.3    15.9    12.3
West band, channels                     1,318       0.9     7.0     16.9    9.1
West band, rows                         4,056       1.2     9.5     15.2    11.7
Feature and weight columns, over SRAMs  11,852      macro   10.1    17.0    12.4
Feature and weight columns, channels    2,689       1.0     8.5     16.3    15.2
Feature and weight columns, rows        1,544       1.2     9.9     16.5    13.7
Lane region                             10,885      1.2     10.0    16.9    12.9
Accumulator columns, over SRAMs         16,850      macro   10.1    16.8    12.4
Accumulator columns, channels           3,768       1.5     13.0    16.4    15.5
Accumulator columns, rows               4,010       1.2     9.8     16.5    13.3
Whole core                              61,181      1.0     10.1    16.6    12.8
======================================  ==========  ======  ======  ======  ======

Regenerating the tables
-----------------------

Both scripts read a layout's final DEF and print their tables in this
document's form. ``flow/grid_tracks.py`` prints the strap, via, SRAM grid,
bump and track tables, and ``flow/ir_map.py`` prints the drop table and
draws the map from sign-off's voltage files. With the layout and sign-off of
``make signoff`` in ``build/``, ``make grid-doc`` writes both into
``build/docs/``, or you run them from the repository's top:

::

   LEF=$FLOW_HOME/platforms/asap7/lef
   MACROS="$LEF/fakeram_256x128.lef $LEF/fakeram_256x64.lef $LEF/fakeram7_64x256.lef"
   RECORDS="--records runs --level bislig_sce --verdicts runs/signoff_final.txt"
   python3 flow/grid_tracks.py $RECORDS --signoff build/signoff/bislig_sce \
     --layout build/layout/results/asap7/bislig_sce/eco \
     --lef $LEF/asap7_tech_1x_201209.lef $MACROS \
     --bumps flow/bumps.csv --sources signoff/bumps.toml
   python3 flow/ir_map.py $RECORDS --signoff build/signoff/bislig_sce \
     --layout build/layout/results/asap7/bislig_sce/eco --lef $MACROS \
     --bumps flow/bumps.csv --sources signoff/bumps.toml --out doc/images/bislig_sce_ir.png

Both scripts take the run's name, which goes into each table's comment and
into the picture's PNG comment, from the run records: the sign-off run in ``--signoff``
must be of the level ``--level``, must have read the layout's DEF and must hold
that level's figures of ``runs/signoff.csv``, and the title of the level's
verdict lines (``--verdicts``) names the level's configuration and that
layout's run. The verdict lines of the 1.47 GHz grade are
``runs/signoff_final.txt``, those of the 1.55 GHz grade
``runs/signoff_final_1550.txt`` and those of the compact derivative
``runs/signoff_final_compact.txt``. ``make GRADE=1550 grid-doc`` and ``make
GRADE=compact grid-doc`` pass the level's name, verdict lines, bumps and
sign-off run, and write into ``build/1550/docs/`` and
``build/compact/docs/``. Both scripts stop with an error on a file that they
cannot read in full, and when the sign-off run is not the recorded one.
``make grid-doc-bad`` shows them refusing another level's name and another
level's verdict lines.
