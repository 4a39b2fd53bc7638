Bislig-SCE specification
========================

Bislig-SCE runs one 3x3x3 submanifold convolution over a tile of up to 1,024
occupied voxels, with 16 INT8 input channels and 16 output channels, and
returns 16 partial sums of 24 bits for every voxel of the tile. It is one flat
level, ``bislig_sce``, in ASAP7, with 25 single-port SRAM macros and about
73,000 standard cells as placed, 1,860 of them spare cells. The core clock runs at 1.47 GHz (0.680 ns).
What you see at the ports and registers is specified in the Bislig-SCE
interface.

Operation
---------

A tile passes through a load, a compute and a drain phase. In the load phase
you fill the coordinate list, the voxel map, the input features and the
weights over the load stream. An accepted start enters the compute phase, in
which the accumulator first clears the rows of the tile's voxels. The engine
then walks the 27 kernel offsets in order, and within each offset the windows
of 32 output voxels in voxel order. For every output voxel of a window the
probe forms the neighbour's key at that offset and looks it up in the voxel
map. Each match becomes a pair (input index, output index, offset) in the pair
queue. For each pair the lanes multiply the input voxel's 16 features by the
offset's 16 x 16 weights, and the accumulator adds the 16 results to the
output voxel's partial sums. When the last pair has been written back,
STATUS.done is set and the drain sends every voxel's sums in voxel order,
three beats per voxel. After the last beat has been taken the engine is back
in the load phase and STATUS.idle is set.

Output voxels are the input voxels, so every output has at least its centre
pair (k = 13). A product of two INT8 values is at most 2^14 in magnitude, and
a sum has at most 27 x 16 products, so it stays below
27 x 16 x 2^14 = 7,077,888 < 2^23 and never overflows 24 bits.

The bucket of a key is made of the low bits of each axis (x[3:0], y[2:0],
z[2:0]). A dense box of 16 x 8 x 8 voxels therefore fills each of the 1,024
buckets once, and the fully occupied tile loads without a collision. The bank
is x[1:0], so four neighbouring voxels along x are probed in four different
banks.

Sizing parameter
----------------

LANES, the number of MAC lanes, is the sizing parameter. It is planned at 8
and accepted from 4 to 8. All lanes share one pair, and lane l computes output
channels l, l + LANES and so on, one channel a cycle. A pair thus takes
P = ceil(16/LANES) cycles, and pairs leave the queue at most once every P
cycles, on fixed issue slots.

=======  ===
LANES    P
=======  ===
4, 5     4
6, 7     3
8        2
=======  ===

You set LANES at the first synthesis to the legal value that comes nearest to
the planned size as placed. The count as placed is the synthesized count plus
the hold cells (see `Hold repair at the SRAM inputs`_), the clock tree and the
buffers that placement and repair add. Four lanes in place of eight remove
about a third of the cells (estimate). The ID register reports LANES.

The block was first planned at about 78,000 cells as placed. That estimate
took the 60,790 cells of the synthesized netlist at LANES = 8, one to two hold
cells on each of the 3,698 SRAM inputs, and about 10,000 cells of tree and
repair. Release 1.0 came close to it, because hold repair padded ends beyond
its margin and the scan chains crossed between clock-tree leaves, so that
half of its hold cells sat on scan inputs. Release 1.1 orders the chains
leaf by leaf behind the tree and repairs only the ends that miss, which took
7,431 hold cells out. The planned size is therefore about 72,000 cells as
placed, at LANES = 8, the largest legal value, and about 73,000 with the
1,860 spare cells that release 1.2 adds (see `Spare cells`_). The function is the same in
every release, and no cell is added or removed to reach a size.

=======  ===  ===============  ==============  ==========  ===========  ===========  ===========
Release  Run  Cells as placed  From synthesis  Hold cells  Clock tree   Repair       Spare cells
=======  ===  ===============  ==============  ==========  ===========  ===========  ===========
1.0      K    79,341           not counted     12,591      not counted  not counted  0
1.1      L    71,751           59,331          5,160       1,205        6,055        0
1.2      N    73,182           59,347          4,717       1,294        5,964        1,860
=======  ===  ===============  ==============  ==========  ===========  ===========  ===========

Cells as placed count every standard cell but the taps and fill. Repair
counts the buffers and remapped gates that placement and timing repair add,
with the port buffers and the scan-out gates. Of the 60,790 synthesized
cells, 1,459 were removed or merged by placement and repair.

Memories
--------

==================  ======================  =================================  ==========================================
Memory              Macros                  Word                               Placement of data
==================  ======================  =================================  ==========================================
Coordinate list     1 x fakeram_256x128     four coordinates                   voxel i in row i[9:2], field i[1:0]
Voxel map           4 x fakeram_256x64      one bucket of two ways             bank b[1:0], row b[9:2]
Input features      4 x fakeram_256x128     16 features of one voxel           bank i[1:0], row i[9:2]
Weights             4 x fakeram7_64x256     output channels 2j and 2j + 1 of   word j (0 to 7) of offset k in bank j[1:0],
                                            one offset, 16 weights each        row 2k + j[2]
Accumulator         12 x fakeram_256x128    three macros form one 384-bit      bank i[1:0], row i[9:2], macro m holding
                                            row of 16 sums                     bits 128m + 127:128m
==================  ======================  =================================  ==========================================

The weight memory holds 27 x 2 = 54 of its 64 rows. An offset's weights are
8 words of 256 bits, 2,048 bits read in two cycles of four banks.

Wrappers and models
~~~~~~~~~~~~~~~~~~~

Every macro sits behind a wrapper named for its shape (``sram_256x128``,
``sram_256x64``, ``sram_64x256``). The wrapper registers each request in
flip-flops beside the macro, so every macro input comes straight from a
flip-flop, with only the scan gate on the chip enable in between. The chip
enable is held low while ``scan_en`` is high, so a shift never reads or writes
a memory. Read data is valid only in the cycle after the access, and the read
register beside the macro loads only in that cycle and then holds the word
until the next read. A request that you drive in cycle t is thus performed by
the macro in cycle t + 1, and its data is in the read register from cycle
t + 3.

The project has its own simulation model of each of the three shapes, used
for RTL and netlist simulation, and a write in it replaces the whole word. The
kit's models of the two ``fakeram_`` shapes OR a write into the old word, and
fakeram7_64x256 comes with none.

The fakeram views are typical only, so sign-off derates them by 10% at every
corner. Clock to output becomes 240 ps (218 ps in the view), and setup and
hold become 55 ps (50 ps). A read then leaves 680 - 20 - 240 = 420 ps for the
wire to the read register and its setup, and no logic is placed in that path.

Hold repair at the SRAM inputs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the fast corner every SRAM input needs 55 ps of hold plus 8 ps of
uncertainty, 63 ps in all. The flip-flop that drives it gives about 33 ps of
clock to output, and the inverter behind its QN about 12 ps, both after the
early derate, so an input whose flip-flop and macro are clocked together is
about 18 ps short. OCV takes 10% of the clock path that the two do not share,
about 4 ps where they part two levels above the leaves. One HB1xp67 gives 25 to
30 ps at FF, so each input takes one HB delay cell, and two where its
flip-flop is clocked early within the tree's skew. Hold repair is allowed to
use them. The inputs are counted from the macros' pins:

==================  ====  ==  ==  ===  ==========  ======  ======
Macro               addr  ce  we  wd   Per macro   Count   Inputs
==================  ====  ==  ==  ===  ==========  ======  ======
fakeram_256x128     8     1   1   128  138         17      2,346
fakeram_256x64      8     1   1   64   74          4       296
fakeram7_64x256     6     1   1   256  264         4       1,056
All                                                25      3,698
==================  ====  ==  ==  ===  ==========  ======  ======

At one to two cells an input, the 3,698 inputs take 3,700 to 7,400 hold
cells, or 210 to 430 um2 at 0.058 um2 for HB1xp67. They are part of the
78,000 cells as placed, but not of the outline, because the synthesized
netlist has none.

An SRAM clock earlier than its flip-flops pays for itself only where it
spares the whole cell. That takes about 18 + 4 + 2.5 = 24.5 ps at FF, with
the ECO's hold margin of 2.5 ps, and cell delays grow by about 1.6 times from
FF to SS, so the offset would be about 39 ps at SS. The flip-flops spread
over about 28 ps at SS, so the earliest SRAM pin would lie 14 + 39 = 53 ps
before the latest flip-flop, 7 ps inside the skew limit of 60 ps over every
sink. A smaller offset leaves every input one cell. Release 1.1 weighed the
offset against the earlier margin of 10 ps, which gave 64 ps, over the limit,
and the tree builder's ways of building an offset raised insertion delay
toward 380 ps (see the run record Scan order behind the tree and SRAM clocks
as tree sinks). The SRAM clock pins are therefore clocked at the register
mean (offset 0), as sinks of the register tree.

The ECO's hold margin is set from the slack of the flow against sign-off's
on the 100 worst hold ends of run L at FF and at SS, once the flow extracts
the wires as sign-off does. The flow then read no end more than 0.16 ps
better than sign-off, rerouting the nets that the ECO touches took up to
0.12 ps more, and 2 ps of hold slack is kept at sign-off, so the margin is
0.16 + 0.12 + 2 = 2.28 ps, rounded up to 2.5 ps. You can measure the
correlation again on any layout that has a sign-off run with ``make
layout-correlation`` (see the run record Flow extraction against sign-off).
It times func and scan_shift with their own constraints and with the
layout's, which the ECO reads. On run N the layout's constraints read the
loader's input hold ends up to 1.06 ps better than sign-off at FF, because
their port budgets keep the reference pin of the clock tree stage. The first
term is then 1.06 ps, and an end that the ECO leaves at 2.5 ps can keep as
little as 2.5 - 1.06 - 0.12 = 1.32 ps at sign-off (see the run record Final
checks on the flow's extraction).

The hold cells and the wrapper flip-flops sit in a channel on the macro's pin
side. A weight macro has 521 signal pins (265 inputs and 256 outputs) along its
46.8 um pin edge. With one SDFHx1 (0.365 um2) for each pin and two to five
HB1xp67 cells for each input, the channel holds 190 + 31 = 221 to
190 + 77 = 267 um2 of cells. At 63% density that is 351 to 424 um2, a strip
7.5 to 9.1 um wide along the edge, so the channel beside each weight macro is
at least 10 um wide. The channels were sized for release 1.0's count and
are kept. The same count gives about 2.6 um for a 256x128 macro,
whose channel is set instead by the logic beside it.

Units
-----

========================  ========  ========================================================================
Unit                      Clock     Function
========================  ========  ========================================================================
``reg_port``              reg_clk   request and acknowledge handshake, holding registers, crossing to the core
``csr``                   clk       register file, counters, start and status
``loader``                clk       parses segment headers on the load stream and writes the target memory
``probe``                 clk       neighbour keys, bucket and tag, up to four map lookups a cycle (one a
                                    bank), a 32-bit mask and the matched indices of each window
``compactor``             clk       prefix sum of the mask, packs the matched pairs into the pair queue
``weight_fetch``          clk       reads the offset's 2,048 weight bits into the lanes
``feature_fetch``         clk       one 128-bit feature read a pair, registered at the macros, one repeater
                                    stage, broadcast to every lane
``mac_lane`` (x LANES)    clk       one output channel a cycle: 16 signed 8 x 8 products and a pipelined
                                    24-bit adder tree
``accumulator``           clk       collects a pair's 16 sums, reads, adds and writes the 384-bit row, with
                                    the in-flight compare and the bypass, and clears the rows
``drain``                 clk       reads the rows in voxel order and sends three beats a voxel
========================  ========  ========================================================================

The pair queue holds 64 entries in flip-flops. An entry is 25 bits: the
10-bit input index, the 10-bit output index and the 5-bit offset.

Accumulate loop
~~~~~~~~~~~~~~~

The accumulate loop is fixed. A pair's sums are written back exactly P + 9
cycles after the pair leaves the queue, with no stall and no arbitration. This
meets the requirement of 16/lanes + 9 cycles with 16/lanes rounded up, as for
the pair rate. The bound is exact at LANES = 4 and 8.

The accumulator reads the row late, in cycle R after issue, so that the row is
in the read register for the add in cycle P + 8. The row is written in cycle
P + 9. Cycles at a macro count the cycle in which the macro performs the
access.

===  ======  ===  ========  =========  ==========  ==========  =========================
P    LANES   R    Row read  Add        Write-back  R and 9     Older pair pending at
                  usable                           mod P       the read
===  ======  ===  ========  =========  ==========  ==========  =========================
2    8       8    10        10         11          0 and 1     one slot ahead
3    6, 7    8    10        11         12          2 and 0     one slot ahead
4    4, 5    10   12        12         13          2 and 1     none
===  ======  ===  ========  =========  ==========  ==========  =========================

Issue slots are P cycles apart, so reads fall on cycles that equal R modulo P
and writes on cycles that equal 9 modulo P. The two differ at every P, so a read and a write never meet on a
bank in one cycle. At P = 3 the row arrives one cycle before the add and is
held for it. Clear and drain never overlap compute.

A pair must not add to a row that an older pair of the same voxel has yet to
write. An older pair issued d cycles earlier writes after the read when
d < P + 9 - R. At P = 2 and 3 that holds only for the pair one slot ahead
(d = P), and a pair after an empty slot has none pending. At P = 4 no pair
has one. In the cycle a pair leaves the queue, its output index is compared
with that of the pair issued one slot earlier, and the match and the bypass
select are registered in that same cycle. On a match the pair adds to the
older pair's new sums in place of the row read. The write-data register holds
those sums for P cycles, up to the younger pair's add, and is the only bypass
source. Updates to one voxel are thus applied in issue order,
and none is lost.

Offset changes
~~~~~~~~~~~~~~

Every pair carries its offset, so the issue logic sees a change at the queue
head and skips offsets that have no pair. The lane weights are single
buffered. The first pair of a new offset therefore must not reach the
multipliers before the last pair of the old one has passed them and the new
weights are loaded. The weight reads start in the last cycle of the old
offset's last slot and each lane row loads just before its first use, so the
change costs no issue slot (see `Pipeline timing`_). The probe and compactor run
ahead. A window of a dense tile takes the probe 8 cycles (32 lookups, four a
cycle) and the lanes up to 64 cycles at P = 2, so the pair queue stays full in
the peak workload.

Pipeline timing
---------------

The table gives the cycle of each step of one pair, counted from the cycle in
which the pair leaves the queue (cycle 0). A step at "end n" loads a register
at the edge that ends cycle n. A memory access is counted in the cycle in
which the macro performs it, one cycle after its request, because every
wrapper registers the request beside its macro. Row s of a lane is its
channel l + LANES x s (s = 0 to P - 1).

=====================================================================  ==================  =======================
Step                                                                   Unit                Cycle after issue
=====================================================================  ==================  =======================
pair leaves the queue, compare with the pair P cycles ahead, match     ``pair_issue``,     0
registered                                                             ``accumulator``
``pair_issued`` to csr, feature request (bank i[1:0], row i[9:2])      ``feature_fetch``   1
feature read at the macro                                              ``feature_fetch``   2
feature word in the wrapper's read register                            ``feature_fetch``   end 3
bank multiplexer, word into each lane's own repeater register          ``mac_lane``        end 4
weight row s selected                                                  ``mac_lane``        end 4 + s
16 products of row s registered                                        ``mac_lane``        end 5 + s
four 4-term sums of row s registered                                   ``mac_lane``        end 6 + s
lane sum of row s registered                                           ``mac_lane``        end 7 + s
row s collected in the accumulator                                     ``accumulator``     end 8 + s
row read request                                                       ``accumulator``     R - 1
row read at the macro                                                  ``accumulator``     R (8, 8, 10 at P = 2, 3, 4)
row in the read register                                               ``accumulator``     end R + 1
old-row or bypass select registered                                    ``accumulator``     end P + 7
add, write request, write-data register loaded                         ``accumulator``     P + 8
write-back at the macro                                                ``accumulator``     P + 9 (11, 12, 13)
``compute_done`` after the last pair                                   ``accumulator``     P + 10
=====================================================================  ==================  =======================

Modulo P the reads fall on cycles 0, 2 and 2 and the writes on 1, 0 and 1 at
P = 2, 3 and 4, so a read and a write never meet on one bank. At P = 2 and 3 a
pair whose output voxel equals that of the pair one slot ahead adds to that
pair's new sums, which the write-data register holds for P cycles. At P = 4
the older write has landed before the read, and no bypass is needed. A
concurrent assertion in the accumulator checks that every write request comes
exactly P + 8 cycles after its issue, which puts the macro write at P + 9.

At an offset change, let the last pair of the old offset issue in cycle L.
The change is seen in cycle L + P - 1, the two weight rows of the new offset
are read at the macros in cycles L + P and L + P + 1, channels 0 to 7 load at
the end of L + P + 3 and channels 8 to 15 at the end of L + P + 4, and the
first pair of the new offset issues in cycle L + P. Each lane selects a weight
row in the cycle after that row has loaded, so the change costs no issue slot
when the queue holds the next pair. The clear of a tile takes ceil(N/4)
cycles after the accepted start, and issue opens after it.

Throughput
----------

The dense 16 x 8 x 8 tile is the peak workload. Along an axis of n voxels,
the offsets -1, 0 and +1 give n + 2(n - 1) = 3n - 2 matches, so the tile has
46 x 22 x 22 = 22,264 pairs. The goal is

  cycles / (pairs x P) <= 1.05

with cycles counted from the accepted start to done, as CYCLES counts them.
At P = 2 the pairs alone take 44,528 cycles, and the goal allows 2,226 more.
The overheads are the clear of ceil(N/4) = 256 rows (the four banks clear in
parallel), no issue slot at an offset change (see `Pipeline timing`_), and the
loop latency of P + 10 = 12 cycles after the last issue to done, about 44,800
cycles in all and a ratio near 1.006. The workload run measures the figure,
and the README gives it.

Interfaces
----------

Ports, registers, data formats, the order of requests that meet and the
effect of each reset are given in the Bislig-SCE interface. The ports lie on
the edges that face their traffic:

=======================================================  ========================
Ports                                                    Edge
=======================================================  ========================
``clk``                                                  south, at the SW corner
``rst_n``, ``reg_clk``, ``reg_rst_n``                    west
``load_*``, ``reg_*``                                    west
``scan_en``, ``scan_in``, ``scan_out``                   west
``result_*``                                             east
=======================================================  ========================

The register file is in the core domain. ``reg_port`` passes each request to
it with a toggle synchroniser, while the address, write data and direction
are held (qualified) from the request to the acknowledge. The acknowledge and
the read data come back the same way.

Each reset is asserted asynchronously at its pin, passes a two-stage reset
synchroniser, and is then used synchronously, because ASAP7's scan
flip-flops have no asynchronous reset. ``rst_n`` is synchronised into both
domains and clears both sides of the register-port handshake (toggles,
mirrors and synchroniser stages) together. ``reg_rst_n`` is synchronised into
the reg_clk domain alone. It holds ``reg_ack`` low and blocks new requests,
and leaves the handshake running, so that a request already taken is
performed once. Its acknowledge waits in the mirror until the reset ends, and
is raised then only if ``reg_req`` has stayed high since the request was
taken. The synchronised reset of each domain is ORed
into the enable of every clock gate of that domain, so that it reaches the
flip-flops behind a closed gate.

The minimum reset length is set by the slower clock, because ``rst_n`` is
synchronised into both domains, and ``reg_rst_n`` is held to the same
length. Counted in periods of that clock, the pin
needs one period to be sampled, two for the synchroniser stages, and one in
which the reset is held at every flip-flop. In reg_clk that is
4 x 4.000 ns = 16 ns, and in clk 4 x 0.680 ns = 2.72 ns, so 16 ns covers both.
The clock gates add no period. Their enable has the reset ORed in, and the
gate's latch passes it in the low phase before the edge at which the other
flip-flops take it.

Clocks, modes and test
----------------------

========  ========  ==========  ============
Clock     Port      func        scan_shift
========  ========  ==========  ============
clk       clk       0.680 ns    5.000 ns
reg_clk   reg_clk   4.000 ns    5.000 ns
========  ========  ==========  ============

The constraints are written by mode, func and scan_shift. In func ``scan_en``
is held at 0. In scan_shift both clocks run at the shift period and
``scan_en`` is free, so the mode times the shift paths, the capture paths at
the shift clock, and the rise and fall of ``scan_en`` at every SE pin.
``scan_en`` may change only while both clocks run at the shift period. Setup is met at SS, 0.63 V, 100 C, and hold at SS and FF,
in both modes. Uncertainty is 20 ps for setup and 8 ps for hold, and 5% OCV
derates apply to cells and nets, early and late. The SRAM views carry the
further 10% derate given under `Wrappers and models`_. LVT is named first in
the flow, so it gives the flip-flops and the clock buffers. At most 28% of the
cells are SLVT.

Port budgets
~~~~~~~~~~~~

==========================================  ============  =============  =====================================
Ports                                       Input delay   Output delay   Clock
==========================================  ============  =============  =====================================
``load_*``, ``result_*``                    300 ps        300 ps         clk
``reg_*``                                   1.6 ns        1.6 ns         reg_clk
``scan_en``, ``scan_in``, ``scan_out``      20%           20%            clk, and reg_clk for chain 16
==========================================  ============  =============  =====================================

The budgets hold in both modes, with a minimum delay of 0 for hold. The scan
budgets are 20% of the period of the clock that times them, 1.0 ns when
shifting. ``scan_en`` reaches the flip-flops of both clocks, so its budget of
1.0 ns stands against both, and every path from it is bounded by the shift
period of 5.000 ns in place of the crossing bound below. The layout flow
gives ``scan_en`` the same budget and bound. Every input is timed as driven by a BUFx4_ASAP7_75t_R, and every
output as driving 5 fF.

A port budget counts from the mean clock arrival at the block's registers,
which is how sign-off times it, and not from the clock pin. The clock tree's
insertion delay is therefore not charged against the 300 ps. The SoC balances
its own clock against the block's insertion delay, as the Bislig-SCE
integration notes describe. In return, every register on a port path must be
clocked close to that mean, and the tree holds them within 30 ps of it.

Crossings
~~~~~~~~~

The two clocks are asynchronous, and no clock groups are used. Every crossing
path between them gets ``set_max_delay -ignore_clock_latency`` of one core
period, 0.680 ns, with ``set_false_path -hold``. The bound keeps the held
address, data and read data settled within one core cycle of changing, before
the toggle that qualifies them has passed its two synchroniser stages.
The reset pins, which are asynchronous inputs, are bounded the same way.

Scan
~~~~

Every flip-flop is an ASAP7 scan flip-flop, SDFH, whose only output is QN.
The chains therefore invert, and a bit comes out at ``scan_out`` inverted once
for every flip-flop that it passes. There are 17 chains. Chains 0 to 15 are on
clk and balanced in length, and chain 16 is on reg_clk. No chain mixes clocks,
so no lockup latch is needed. No chain ends on the first stage of a
synchroniser. The flow swaps the flip-flops for scan flip-flops after the
floorplan and stitches the chains by location after the first global
placement. Behind the clock tree it orders them again, before hold repair:
the flip-flops of each leaf buffer follow one another, and whole leaves are
dealt to the chains in bands from south to north, with the chains' lengths
kept. A hop between leaves that arrive apart needs hold cells, and a hop on
one leaf needs none, so this takes the hops between leaves from about 9,300
to under 900. ``scan_en`` is buffered as a tree of its own. Each chain reaches
its ``scan_out`` through an AND gate with ``scan_en``, which the flow adds
when it stitches the chains. Most chains end on data registers without a
reset, and the gate holds the output at 0 in functional mode, so no scan
output is unknown after reset.

The clock gates are the kit's ICG cells (ICGx1) behind the ``clock_gate``
wrapper, with SE on ``scan_en``, so every gate is open while shifting. They
gate the weight registers, the lane pipelines, the probe, the accumulator
stages, the loader and the drain.

Speed grades
------------

The block has two speed grades, which differ only in the period of clk in
func. Both are the same design: the frozen RTL with LANES = 8, the
25 macros in their places, the outline of 325.62 x 217.08 um, the pins in
their places and order, the power grid and its bumps, and the spare plan and
its reach. Either grade therefore drops into the same place in the SoC.

=========  ===========  ===================  ==============================  ==================
Grade      clk (func)   Sign-off level       Constraints                     Build
=========  ===========  ===================  ==============================  ==================
1.47 GHz   0.680 ns     ``bislig_sce``       ``constraints/``                ``make ...``
1.55 GHz   0.645 ns     ``bislig_sce_1550``  ``constraints/1550/``           ``make ... GRADE=1550``
=========  ===========  ===================  ==============================  ==================

The 1.47 GHz grade is the base. The 1.55 GHz grade keeps every other figure
of this specification: reg_clk at 4.000 ns, scan shift at 5.000 ns on both
clocks, the modes, corners, derates and uncertainties of `Clocks, modes and
test`_, and the port budgets of `Port budgets`_, whose 300 ps outside the
block do not change with the grade. The scan budgets are 20% of the period,
so 129 ps in func at 0.645 ns, and the crossing and reset bounds of
`Crossings`_ are one core period of the grade, 0.645 ns.

The 1.55 GHz grade may differ from the base in its synthesis target and
mapping, its VT mix, sizing, the placement of standard cells, the clock tree
and the flavour, placement, copies and subtree of each clock gate, and
repair. A macro moves only with a reason from a report, and the grid
description is then redone. The grade's settings are in ``flow/grade_1550.mk``
and nowhere else. It synthesizes at 0.645 ns, swaps the RTL's RVT clock gates
for LVT gates before the tree is built, repairs setup to 5 ps beyond the
uncertainty, globally routes with an adjustment of 0.22 in place of
0.25, and behind the ECO swaps each cell off the clock tree to the next
higher threshold voltage wherever every path through it keeps 6 ps of setup,
1 ps beyond its aim. Without that recovery the repair left 28.26% of the
cells SLVT in release 1.7's first layout (run V1); run V has 4.7%. Its pins are not placed by the pin placer, which would follow the
grade's own placement, but created from ``flow/pin_plan.txt``, each signal
pin's layer and rectangle in the base's final layout.

The SRAM power scales with the clock, by 1.55 / 1.47, rounded up:

==================  ======  ===========  ===========
Macro               Count   Each (mW)    Total (mW)
==================  ======  ===========  ===========
fakeram_256x128     17      2.64         44.88
fakeram7_64x256     4       2.64         10.56
fakeram_256x64      4       1.59         6.36
All                 25                   61.80
==================  ======  ===========  ===========

The grade's power is that of the peak workload run at 0.645 ns, and its IR
drop is measured at that power, against the same limits as the base (2.4%
per rail, 3% at 1.25 times the power). Every other target of the base holds
for the grade in both modes: setup at SS, hold at SS and FF, insertion delay
at most 380 ps and skew at most 60 ps over every leaf sink of clk at every
corner, SLVT at most 28% of the cells, at most 6,300 hold cells, the spare
reach, signals on M1 to M7, and the function, scan, known-state and
equivalence checks. The flow aims at 5 ps of setup slack at SS beyond the
uncertainty.

Compact derivative
------------------

The compact derivative is the 1.47 GHz block on a smaller outline, for the
cost-down SoC that places six engines. It is sized at 70% starting
utilization in place of 63%, and has a floorplan, pins, bumps and grid of its
own. Its sign-off level is ``bislig_sce_compact`` and its settings are in
``flow/grade_compact.mk`` and ``flow/macro_place_compact.tcl``, and its units'
rectangles in ``flow/unit_regions.txt``.
``make ... GRADE=compact`` builds it into ``build/compact``.

=====================================  ===================================  ===================================
Item                                   Shared with the 1.47 GHz grade       Its own
=====================================  ===================================  ===================================
RTL and function                       frozen RTL, LANES = 8
Macros                                 the 25 SRAMs and their wrappers      their places
Clocks, modes, corners and derates     all of `Clocks, modes and test`_
Port budgets and constraints           ``constraints/``
Spare plan                             the cluster mix and its reach        cluster places (``flow/spare_plan_compact.txt``)
Scan                                   17 chains, the same stitching rules
Pins                                   names, layers, edges and order       places along each edge
Outline, bumps, grid                                                        all
Clock tree, placement and repair                                            all
=====================================  ===================================  ===================================

Compact outline
~~~~~~~~~~~~~~~

With the first synthesis's A = 42,702 um2 (see `Outline`_), 70% gives a
core of 42,702 / 0.70 = 61,002 um2. At 3:2 that is 746.9 rows of 0.27 um,
rounded up to an even 748, so the core is 201.96 um tall and
1.5 x 201.96 = 302.94 um wide (5,610 sites). With the same margins from die
to core, the die is 309.42 x 206.28 um, 63,827 um2 against 70,685.6 um2, or
9.7% less, at 69.79% starting utilization. ``flow/size_outline.py`` writes
it to ``flow/outline_compact.mk``.

=========================  ===================  ===================
Figure                     1.47 GHz grade       Compact
=========================  ===================  ===================
Die (um)                   325.62 x 217.08      309.42 x 206.28
Core (um)                  319.14 x 212.76      302.94 x 201.96
Rows                       788                  748
Bumps (VDD / VSS)          14 / 14              12 / 12
Free core beside macros    34,990 um2           28,272 um2
Cell density there         36% (12,450 um2)     44% (12,450 um2)
Band between macro rows    43.44 um             32.64 um
Lane region                49.57 um             49.59 um (36.61 um)
Accumulator channels       6.48 um              4.32 um (6.48 um)
Gap in the weight column   18.00 um             11.52 um
=========================  ===================  ===================

The free core is the core less the 32,910 um2 of macros, and the cell
density takes the 1.47 GHz grade's final cell area, hold cells and spares
included. The lane region runs from the weight macros to the first
accumulator channel, weight channel included, and the figures in brackets
are release 1.4's.

Compact floorplan
~~~~~~~~~~~~~~~~~

The data flow, the macro columns and the pin sides are those of
`Floorplan`_. The feature, map and coordinate macros keep their channels of
6.48 um and the weight macros theirs of 11.88 um, since the channels follow
from each macro's pins (see ``flow/config.mk``). The 16.2 um that the core
loses in width come out of the two regions that hold logic alone, and the
accumulator's channels give part of it back to the lanes:

- The rows between the coordinate list and the map banks narrow from
  14.04 um to 10.80 um. The coordinate list faces east into them and the map
  banks face west, so with the keep-outs they are two channels back to back,
  2 x 6.48 um, and no narrower.
- The accumulator's channels narrow from 6.48 um to 4.32 um
  (``MACRO_CHANNEL_ACC``). Each leaves a strip of 2.16 um between the
  keep-outs for the bank's 138 write registers and their drivers, one to a
  row, and the six of them give the lanes 12.96 um back.
- The lanes get 36.46 um of rows, from the weight SRAMs' register regions
  at x = 143.30 um to x = 179.76 um, beside the first accumulator channel.
  The eight
  lanes with the logic between their registers take about 6,000 um2, 76% of
  the 1.47 GHz grade's lane region, and release 1.4's 24.73 um of rows would
  have had to hold them at 120%.

The two macro rows take 168 um of the 201.96 um core, and the band between
them narrows from 43.44 um to 32.64 um (from 41.04 um to 30.24 um of rows).
The four weight macros fill 187.2 um of the height of their column. All that
the lanes exchange with the west crosses that column, so the weight macros
are stacked without a gap, which leaves 11.52 um between the two stacks, at
the height of the band. Macros back to back keep 1.08 um between them.

The units stand as `Placement`_ gives them, with two departures that
follow from its floorplan: the accumulator's issue pipeline stands in the
band east of the lanes, beside the accumulator, where the block draws
0.2 mW less than with the pipeline in the band west (runs C16 and C18, and
``make GRADE=compact unit-wire`` gives the same sign), and the loader's
previous beat stands beside the weight column on its west side, since the
gap between the weight stacks is kept free. Five units are
held in regions in global placement (``UNIT_REGIONS`` in
``flow/grade_compact.mk``) and released before the tree: the lanes, the
register port with the configuration registers and the reset synchronizers,
the drain's control at the east end of the band, the pair issue with the
fetches in the band west, and the accumulator with its issue pipeline and
its banks' read registers in the band east. Placed freely, about a tenth of
the accumulator went west of the weight column (run C15). Two more kinds of
logic are kept in place (see the run records "The compact derivative" and
"The compact derivative on the data-flow placement"):

- Each weight SRAM's write registers, read registers and the inverters and
  buffers between them and its pins stand in a region of the weight channel
  on the SRAM's pin side, beside the channel's free strip. Placed freely,
  they went west of the weight column, and about 1,000 wires to each SRAM
  crossed the column.
- The gap between the weight stacks and the first 4.32 um on each side of it
  take no cells in global placement, so that its tracks serve the wires that
  cross the column.

Routing demand across the band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs block M1 to M4, so a signal that crosses a macro column runs on
M6 over the macros, or on M2, M4 and M6 in the gap between them. Across the
weight column that gives about 320 M2, 240 M4 and 180 M6 tracks in the
11.52 um gap, and about 2,500 M6 tracks over the 187.2 um of macros once the
M6 straps (0.288 um of each 2.7 um) are taken off, about 3,260 tracks in
all, against about 3,670 in the 1.47 GHz grade. With the weight SRAMs'
registers on their pin side, 1,574 nets cross the column in the placement of
run C13, about half of that capacity, against 1,879 with the registers placed
freely (run C9) and 1,085 in run R. Counted from the final DEF's components,
1,320 nets have cells on both sides of the column in run C14, and 816 in
run C21, whose lanes all stand east of it. The other loads on the band are the 384-bit read-modify-write
between each accumulator bank and the lane adders, the 2,048-bit weight
reload from the weight channel into the lanes, and the 128-bit feature
broadcast, which now share a quarter fewer tracks along the band. The global
routes are judged by the edges over capacity, which must be none, and by the
share of the die that is over what detailed routing can fill, 0.2% in
run R.

Compact bumps
~~~~~~~~~~~~~

The bump rule of `Bumps`_ leaves 6 columns of 4 on the outline, 24 bumps,
12 on each rail. The east column at x = 325 um lies outside the die, so the
east end, with the accumulator's twelve SRAMs and the drain, is fed from the
column at x = 275 um, 34.4 um from the east edge. ``flow/bumps.py`` writes
``flow/bumps_compact.csv`` and ``signoff/bumps_compact.toml`` from the
outline. At the peak workload's power of about 132 mW each rail carries
about 190 mA, about 16 mA for each bump against 14 mA. The grid keeps the
1.47 GHz grade's straps and mesh, and the Bislig-SCE power grid description
gives the derivative's bumps and drop.

Compact clock and pins
~~~~~~~~~~~~~~~~~~~~~~

The pins keep the 1.47 GHz grade's names, layers and edges, and their order
along each edge. ``flow/pin_plan_compact.txt``, written by ``make pin-plan
GRADE=compact`` from run R's final DEF, puts the west pins between 4 um and
the coordinate list's keep-out (119.04 um), with their spacing scaled by
0.924, and the east pins between the keep-outs of the accumulator rows, with
their spacing kept, each on its layer's tracks.

The clock pin stays at the SW corner, 4 um from it on the south edge. The die
is 16.2 um narrower and 10.8 um shorter, so the path from the pin to the
centre of the die and on to its farthest corner is about 27 um shorter, and
the tree's insertion delay is about 10 ps less at 0.38 ps/um. The sinks and
the tree's structure are unchanged, so the skew target of 60 ps is met with
the same margin.

Compact targets
~~~~~~~~~~~~~~~

Every target of the 1.47 GHz grade holds, in both modes and at every corner,
with the same aims (+10 ps of setup at SS, 2.5 ps of hold in the ECO):
setup at SS, hold at SS and FF, the port budgets,
insertion delay and skew over every leaf sink of clk, the SLVT share, the
hold cells, static IR at the peak workload's power, the spare reach,
signals on M1 to M7, the function, scan, known-state and equivalence checks,
the pair rate and the outline, whose die area may be at most 63,830 um2.
From release 1.6 the derivative's power at the peak workload is held to the
1.47 GHz grade's goal of 126.0 mW, with the same levers: the tree's leaves,
the threshold-voltage recovery behind the ECO, and the placement. Its ECO
counts the ports' budgets from each corner's own register
(``ECO_PORT_CORNERS``), so the recovery judges the cells on the ports' paths
too.

Floorplan
---------

Data flows from west to east. Signals use M1 to M7, and M8 and M9 carry only
power.

Outline
~~~~~~~

The outline is a 3:2 rectangle in which the synthesized netlist's cells and
the macros fill 63% of the core. With A the sum of the cell and macro areas,

  W = sqrt(1.5 A / 0.63),  H = W / 1.5

The macro areas come from the kit's LEF views:

==================  ===============  ===========  ======  ============
Macro               Size (um)        Area (um2)   Count   Total (um2)
==================  ===============  ===========  ======  ============
fakeram_256x128     16.72 x 84.0     1,404.48     17      23,876.16
fakeram_256x64      16.72 x 42.0     702.24       4       2,808.96
fakeram7_64x256     33.25 x 46.8     1,556.10     4       6,224.40
All                                               25      32,909.52
==================  ===============  ===========  ======  ============

The cell area is taken from the first synthesis. The first estimate of about
12,000 um2 of cells gives A = 44,910 um2 and an outline of about
327 x 218 um, rounded to 330 x 220 um. The outline is sized without hold
cells, since the synthesized netlist has none, and the hold cells are placed
in the margin that the 63% leaves. The outline is fixed at RTL freeze.

The east bump column (x = 325 um, see `Power`_) lies inside the die only when
W > 325 um, that is when A > 325^2 x 0.63 / 1.5 = 44,363 um2, or more than
about 11,450 um2 of cells. An outline of 323 x 215 um, from about 10,900 um2
of cells, has six columns. The grid is designed for the bumps that the frozen
outline gives, whichever that is.

The first synthesis at LANES = 8 gave 9,792 um2 of cells, so
A = 9,792 + 32,910 = 42,702 um2, and the core at 63% holds
42,702 / 0.63 = 67,781 um2. With the row grid and a 3.24 um and 2.16 um
margin from die to core, the frozen outline is a die of 325.62 x 217.08 um
and a core of 319.14 x 212.76 um, at 62.89% utilization.
``flow/size_outline.py`` computes it from the netlist and writes
``flow/outline.mk``.

Placement
~~~~~~~~~

================  ====================================================================  ===============================
Region            Contents                                                              Macro pins face
================  ====================================================================  ===============================
West band         ``reg_port``, ``csr`` and the reset synchronizers beside their pins,   the probe and compactor
                  ``loader`` but for its previous beat, the coordinate list and the
                  four map banks, with ``probe`` and ``compactor`` beside them
Middle band       between the macro rows, west of the weight column: ``pair_issue``,    (no macros)
                  the fetches and the accumulator's issue pipeline
Centre west       the four feature and the four weight macros, and the loader's         east, toward the lanes
                  previous beat beside the weight column
Centre            the eight MAC lanes alone, from the weight channel to the             (no macros)
                  accumulator channel
East band         the twelve accumulator macros, each bank's three together; the        west, toward the adders and
                  drain in the band between the macro rows, and its control at the      the bypass
                  east end beside the result port
================  ====================================================================  ===============================

Every SRAM wrapper has two sides, which are placed apart:

================  ===========================================  ==================================================
Side              Cells                                        Placed
================  ===========================================  ==================================================
Write             ``ce_q``, ``we_q``, ``addr_q``, ``wdata_q``  in the channel on the macro's pin side
Read              ``rdata``, ``read_done``, the read gate      beside the logic that the read word feeds
================  ===========================================  ==================================================

The read side of an accumulator bank stands in the east band beside the
adders, that of a feature bank in either feature channel or in the band
between the two rows of feature macros, where the banks are selected, and
that of a weight bank in the weight channel. The read registers of the map
banks and the coordinate list stand in the west band with the probe.

This is the 1.47 GHz grade's placement from release 1.5; ``flow/unit_regions.txt``
gives each unit's rectangle in um, and ``make unit-spread`` compares a final
layout with it. Three units are held in regions during global placement
(``UNIT_REGIONS``): the lanes with the logic between their registers, the
register port with the configuration registers and the reset synchronizers,
and the drain's control. The regions are released before the clock tree, so
that leaf buffers stand among the registers. The places follow from the wire
that each costs at the peak workload's activity (``make unit-wire``):

- The lanes take the feature broadcast once a pair and send their sums to
  the accumulator every cycle, so they stand between the feature and weight
  macros and the accumulator. Placed freely, in run R, lanes 1, 3 and 4
  spread west of the weight column (lane 4's median at x = 73 um), and the
  broadcast and sums crossed it.
- The drain's control (about 50 flip-flops) stands by the result port,
  because ``result_ready`` reaches the drain's data gate within the cycle. In
  run R it stood in the west band, and a trial that held the lanes and the
  register port but not the drain's control placed it west again and missed
  that enable by 66 ps at SS. The rest of the drain reads every bank and
  stands across the band between the bank rows; moved to the east end it
  would add 0.01 mW of switched wire.
- The accumulator's issue pipeline (about 130 flip-flops) carries the pair's
  voxel index from the compactor and the pair issue to the banks, and its
  wires switch every cycle at either end. It stands beside the pair issue in
  the middle band: moved east of the accumulator channel it would add
  0.13 mW of switched wire, mostly toward the fetches and the pair issue.
- The register port and the configuration registers stand beside their pins
  on the west edge, as in run R; a trial that held only the lanes placed them
  at x = 81 and 141 um.
- A wrapper's read registers stand beside the logic that they feed, not in
  the channel. The wire from the macro to them keeps 296 ps of setup slack
  at SS in run Qt, while their paths into the accumulate loop and the lanes
  are the block's critical ones (11.1 ps for the accumulator banks, 11.5 ps
  for the feature banks). Clamped into their channels, the accumulator
  banks' read registers move 34 um on average and their worst path loses
  about 290 ps in a placement estimate, although the switched wire would
  drop by 0.63 mW.
- The loader's previous beat is the low half of every weight word and feeds
  only the weight write registers, so it stands beside the weight column. In
  the west band its 128 outputs would cross the centre west to the weights.

From release 1.6 the compact derivative follows this table too, with the
departures that `Compact floorplan`_ derives. The 1.55 GHz grade keeps its
own placement, with the departures that the README lists.

The macro pins are all on M4 along one vertical edge, the west edge in R0.
Macros are therefore placed R0 or MY only, with their pins toward their logic
and a channel on the pin side.

Clock tree
----------

The insertion delay of clk is at most 380 ps and its skew at most 60 ps, at
every corner. The clock pin is on the south edge at the SW corner, beside the
SoC's clock spine. A buffered trunk on M6 and M7, with a wide non-default
rule, runs from the pin to the root of a balanced tree at the die centre, and
the tree has one level of clock gates. The SRAM clock pins are sinks of the
register tree, balanced with the flip-flops, and the limits cover them.

The budget follows the Bislig-SCE design review (R9). A path of 595 um from
the pin to a root near the register mass and back to the west band takes
about 226 ps of trunk, 0.38 ps/um. With a clock gate and a leaf buffer the
deepest path comes to 320 to 360 ps in LVT and about 400 ps in RVT, which is
why LVT is named first. With the root at the die centre of a 323 x 215 um
die, the longest path is 269 um from the pin to the root and 269 um from the
root to a corner, about 540 um, so the same cells stay within the LVT figure
and leave 20 to 60 ps of margin. The trunk is common to every register and
adds no skew.

As built, the tree builder's own tree is used, bounded to 35 ps of skew,
with the first three levels from the pin on a double-spaced rule on M6 and M7.
Its first branch lies at about (84, 122) um, west of the die centre. A trunk
forced to a root at the centre measured 402 to 416 ps of insertion delay at
SS, over the limit, while the builder's tree gives 338 ps and 28 ps of skew at
SS (see the run records). The tree builder balances the 25 SRAM clock pins
with the flip-flops, and they arrive within 15 ps of the register mean at
every corner (see `Hold repair at the SRAM inputs`_ for why no offset is
built).

The tree reaches the load registers on the west edge and the result registers
on the east edge over equal distances from the centre, which keeps the port
registers near the mean arrival (see `Port budgets`_). reg_clk has a small
tree of its own in the west band.

From release 1.5 the 1.47 GHz grade's leaves drive up to 32 registers at a
slew of 55 ps (``CTS_LEAF_ARGS``), where the tree builder's default of
37.5 ps gave 16.7 registers a leaf. Run Qt's tree has 1,107 buffers against
1,294 in run R and draws 9.0 mW against 11.3 mW, with 360.3 ps of insertion
delay and 41.2 ps of skew at SS over every sink (run R: 345.7 and 30.1 ps).
The slower edge costs each register's clock pin about 3% more energy. The
1.55 GHz grade keeps the default leaves, and the compact derivative takes the
1.47 GHz grade's from release 1.6: run C21's tree has 957 buffers against
1,077 in run C14 and draws 8.8 mW against 10.6 mW, with 335.1 ps of
insertion delay and 38.3 ps of skew at SS over every sink.

Spare cells
-----------

The base layout carries clusters of unused cells, so that a functional fix
after silicon can be made as a metal-only ECO, which changes the metal and
via layers alone. The RTL and the function are unchanged, and a spare does
nothing until a fix connects it.

Kinds of fix
~~~~~~~~~~~~

The mix of a cluster follows from the fixes that this block is most likely to
need:

==========================================================  =====================================================
Fix                                                         Cells it takes
==========================================================  =====================================================
a term of the control or status logic in ``csr`` or the     NAND2, NOR2, AOI21, OAI21, inverters
register port (a condition on a status bit or a write
enable)
a state machine transition in the loader, probe,            a flip-flop with its synchronous clear, AOI22,
compactor, pair issue or drain                              OAI22, NAND2, NOR2
an enable, or one bit of a lane's datapath                  the 2:1 select, XOR2, XNOR2, an inverter
a new or longer net to drive                                BUFx2, BUFx4
an input held at a constant                                 the cluster's tie-high and tie-low cells
==========================================================  =====================================================

Every flip-flop of the design is an SDFHx1 or SDFHx2 scan flip-flop without an
asynchronous reset. The resets are synchronous, through logic ahead of D,
because no ASAP7 scan flip-flop has an asynchronous reset. A spare flip-flop
"with reset" is therefore an SDFHx1 with an AND2 ahead of D (D = next AND the
synchronised reset, low while the reset is asserted), and one "without reset"
is the SDFHx1 alone. Each cluster holds four flip-flops and four AND2 cells,
so every spare flip-flop can take a reset. The kit has no 2:1 multiplexer, so
the select is an AO22 with one of the spare inverters on its select.

Mix of one cluster
~~~~~~~~~~~~~~~~~~

The flip-flops are LVT, as the design's flip-flops are, and the gates are
RVT, the flavour that most of the design's logic uses, which leaks least of
the three. The flow bars the weak xp cells, so every gate is a x1 or larger
cell. Each input is tied to the cluster's own tie-high or tie-low cell, at the
level at which the cell leaks least at TT. The flip-flops have CLK, D, SE and
SI tied low, so they load no clock tree, capture nothing and stand outside
every scan chain. Every output is left open.

=======  ======================  =====  ===========  ==========
Name     Cell                    Count  Inputs tied  Area (um2)
=======  ======================  =====  ===========  ==========
sdf      SDFHx1_ASAP7_75t_L      4      low          1.458
and2     AND2x2_ASAP7_75t_R      4      low          0.350
nand2    NAND2x1_ASAP7_75t_R     3      low          0.262
nor2     NOR2x1_ASAP7_75t_R      3      high         0.262
inv      INVx2_ASAP7_75t_R       4      high         0.233
aoi21    AOI21x1_ASAP7_75t_R     2      high         0.233
aoi22    AOI22x1_ASAP7_75t_R     1      high         0.146
oai21    OAI21x1_ASAP7_75t_R     2      low          0.233
oai22    OAI22x1_ASAP7_75t_R     1      high         0.146
xor2     XOR2x2_ASAP7_75t_R      1      high         0.160
xnor2    XNOR2x2_ASAP7_75t_R     1      high         0.160
ao22     AO22x1_ASAP7_75t_R      1      high         0.131
buf      BUFx2_ASAP7_75t_R       1      low          0.073
bufx4    BUFx4_ASAP7_75t_R       1      low          0.102
tiehi    TIEHIx1_ASAP7_75t_R     1                   0.044
tielo    TIELOx1_ASAP7_75t_R     1                   0.044
All                              31                  4.039
=======  ======================  =====  ===========  ==========

Number and spacing
~~~~~~~~~~~~~~~~~~

Every flip-flop must lie within 40 um of a spare flip-flop and every logic
cell within 30 um of a spare gate. Since every cluster holds both, the 30 um
binds. A cluster spreads over about 1.2 um around its point once placed, and
placement moves the cells near it a little, so the points are planned to
reach 30 - 4 = 26 um.

The rows of the floorplan form one band across the die between the macro
banks (y = 87.5 to 128.5 um) and, in each bank, the row spans between the
macro columns. Each of these regions gets a grid of nx x ny clusters, the
fewest whose cells have a half diagonal of at most 26 um,

  sqrt((w / 2nx)^2 + (h / 2ny)^2) <= 26 um

for a region of w x h. A region also gets at least one cluster for every
1,500 logic cells in it, which weights the clusters toward the logic. That
rule adds five clusters to the band, which holds ``csr``, the register port,
the pair issue and the drain, and two to each half of the lane region, 60
clusters in all against 51 from the distance alone. The logic cells are
counted on the placement of run L.

=========================================  ===============  ===========  ========
Region                                     Size (um)        Logic cells  Clusters
=========================================  ===============  ===========  ========
band across the die                        319.1 x 41.0     21,861       15
south-west block (compactor)               31.8 x 85.3      2,754        3
north-west strip (probe, coordinate list)  14.0 x 86.4      1,564        2
lane region, south and north               53.9 x 85.3      8,307        6
                                           53.9 x 86.4      8,432        6
feature channel, south and north           4.3 x 85.3       502, 618     2, 2
weight channel, south and north            4.3 x 85.3       376, 355     2, 2
five accumulator channels, south           4.3 x 85.3       147 to 164   2 each
five accumulator channels, north           4.3 x 86.4       168 to 219   2 each
All                                                         46,475       60
=========================================  ===============  ===========  ========

The lane region includes the channel of the first accumulator column. A
channel of 4.3 um needs two clusters over its 85 um, one a quarter of the way
from each end. ``flow/spare_plan.py`` derives the clusters from the
floorplan's rows and a placement and writes them with the mix into
``flow/spare_plan.txt`` (``make layout-spare-plan``).

Cost
~~~~

The 60 clusters hold 1,860 cells and 242.3 um2, 1.98% of run L's 12,211 um2
of standard cells. Their leakage, with the inputs tied as above, is 13.5 nW
a cluster at TT and 137.7 nW at SS, from the kit's Liberty tables, so 0.81 uW
at TT and 8.3 uW at SS for the block. The flip-flops leak most of it
(2.8 nW each at TT).

In the flow
~~~~~~~~~~~

The spare stage runs after global placement and before resizing and detailed
placement. It places each cluster on free sites of the rows nearest its point,
sets every spare FIXED and dont_touch, and sets dont_touch on the tie nets.
Resizing, repair, buffer removal, the clock tree, scan ordering, hold repair,
the ECO and filler insertion therefore leave them alone, and the detailed
placer legalises the design around them. The scan chains are stitched before
the stage, so no spare can join one. The spares in an accumulator channel
join that channel's write region until the tree stage releases the regions.

==========================  ========================================================
Object                      Name
==========================  ========================================================
spare cell                  ``spare_<NN>_<kind>_<n>``, such as ``spare_07_nand2_0``
                            or ``spare_07_sdf_3``, with NN the cluster (00 to 59)
tie cells                   ``spare_<NN>_tiehi``, ``spare_<NN>_tielo``
tie nets                    ``spare_<NN>_hi``, ``spare_<NN>_lo``
==========================  ========================================================

The stage lists every spare with its cell, place and orientation in
``3_3_spares.txt`` of the layout results. ``make layout`` fails unless the
final DEF and netlist hold exactly the planned spares, each where the stage
put it, of its planned cell, fixed, with its inputs on its cluster's tie nets
and its outputs open. A metal-only ECO must clear dont_touch on a spare and on
its tie net before it rewires them, because the database refuses a
connection to a dont_touch net (ODB-0373).

.. image:: images/bislig_sce_layout.png

The picture shows the routed layout of run N, release 1.2, with each cluster
marked by a dark green square. The project's spare reach check measures the
distances on the final DEF. On run N every flip-flop lies within 22.6 um of a spare
flip-flop and every logic cell within 21.8 um of a spare gate. The check
counts as logic every standard cell except fill, decap, taps, tie cells, the
hold delay cells, the clock tree's buffers and inverters, and the spares
themselves. Repair buffers count, since a fix may cut into a buffered net.

Power
-----

The grid has M1 and M2 followpins, straps on M5, M6 and M7, macro grids from
M5 onto the SRAMs' M4 supply pins, and a dense M8 and M9 mesh under the
bumps.

Bumps
~~~~~

The bumps sit at (25 + 50i, 25 + 50j) um from the die's SW corner. A bump is
VDD where i + j is even and VSS where it is odd. Only bumps whose centre lies
inside the die feed the block, and each of them is given to sign-off as
source points on the M9 straps under its pad.

=================  =======================  ==================  =====  ===  ===
Outline (um)       Columns (x in um)        Rows (y in um)      All    VDD  VSS
=================  =======================  ==================  =====  ===  ===
330 x 220          7 (25 to 325)            4 (25 to 175)       28     14   14
323 x 215          6 (25 to 275)            4 (25 to 175)       24     12   12
325.62 x 217.08    7 (25 to 325)            4 (25 to 175)       28     14   14
=================  =======================  ==================  =====  ===  ===

The frozen outline is the last row. The centre of the east column lies
0.62 um inside the east edge, so that column feeds the block, although most
of its pads overhang the edge. Only the feed points on the M9 straps inside
the die are given to sign-off. ``flow/bumps.py`` writes the bump table
(``flow/bumps.csv``) and the feed points (``signoff/bumps.toml``) from the
outline.

The grid, the IR budget and the placement of the accumulator are designed for
the bumps of the frozen outline, and no margin is taken from a seventh column.
At 323 x 215 um the east band is fed from the column at x = 275 um, and the
M8 and M9 mesh carries its current the last 48 um to the east edge.

IR drop
~~~~~~~

The limit is 3% per rail at 1.25 times the peak workload's power. Static drop
scales with current, so at the workload's own power the limit is
3% / 1.25 = 2.4%, which is 16.8 mV on each rail at the typical corner's
0.70 V. The drop is measured at the power of the peak workload's activity.

The SRAM power is an estimate:

==================  ======  ===========  ===========
Macro               Count   Each (mW)    Total (mW)
==================  ======  ===========  ===========
fakeram_256x128     17      2.5          42.5
fakeram7_64x256     4       2.5          10.0
fakeram_256x64      4       1.5          6.0
All                 25                   58.5
==================  ======  ===========  ===========

Sign-off adds these figures to what each macro's Liberty view states. The
fakeram views carry a placeholder clock energy, so the macro views used for
power carry no power tables, and each macro counts exactly its estimate. With
the cells the block draws about 2 W/mm2 (estimate), about 140 mW at
325.62 x 217.08 um. That is 200 mA on each rail, or about 14 mA for each of
14 bumps, and it makes the grid the hardest physical target. Every IR figure that
rests on these SRAM estimates is an estimate too.

Power at the peak workload
~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's power is sign-off's figure at the typical corner on the locked
peak workload, with the SRAM estimates above. Its goal in the 1.47 GHz grade
is 126.0 mW, a ``[[goal]]`` on ``power_mw`` in ``signoff/bislig_sce.toml``.
``make power-classes`` breaks a sign-off run's power down by cell class and by
unit, from the run's own instance table and netlist, and checks that both
sums equal the run's ``power_mw``. Cells without a unit name (synthesized
logic, repair and hold cells) join the unit that most cells on their nets
belong to.

Run R, as released in 1.4, draws 131.8 mW, of which 58.5 mW are the SRAM
estimates and 73.3 mW the cells and the SRAMs' own pins (internal 39.8,
switching 33.3, leakage 0.18 mW):

==================================  ======  ========  =========  =======  =====
Class (run R)                       Cells   Internal  Switching  Leakage  Total
==================================  ======  ========  =========  =======  =====
SDFHx1 RVT                          3,865   3.49      0.68       0.00     4.17
SDFHx1 LVT                          10,573  13.04     1.66       0.03     14.73
SDFHx1 SLVT                         681     1.45      0.32       0.02     1.79
SDFHx2 RVT                          1,268   2.30      0.73       0.00     3.02
SDFHx2 LVT                          830     1.30      0.42       0.00     1.73
SDFHx2 SLVT                         663     2.03      0.61       0.02     2.66
SDFHx3 (RVT, LVT, SLVT)             91      0.24      0.09       0.00     0.33
SDFHx4 (RVT, LVT, SLVT)             213     1.11      0.23       0.01     1.36
Clock tree buffers                  1,294   4.20      7.14       0.01     11.34
Clock gates                         163     0.14      0.05       0.00     0.19
Inverters on a flip-flop's QN       8,189   0.32      1.83       0.01     2.15
Hold cells                          4,717   0.34      1.44       0.00     1.78
Repair buffers                      2,795   0.61      2.83       0.01     3.45
Other logic                         35,980  9.25      13.28      0.08     22.61
SRAM pins                           25      0.00      2.02       0.00     2.02
SRAM estimates                                                            58.50
All                                                                       131.83
==================================  ======  ========  =========  =======  =====

Figures are in mW. The 1,860 spare cells draw 0.001 mW. By unit, the eight
lanes draw 4.35 to 5.27 mW each (37.7 mW together), the accumulator with its
twelve banks' wrappers 16.4 mW, the clock tree 11.3 mW, the weight, feature,
map and coordinate wrappers 4.6 mW, and every other unit under 0.35 mW.

Leakage is 0.2 mW at the typical corner, so a swap to a higher threshold
voltage gains through internal power and pin capacitance, not leakage. In the
kit's typical Liberty an SLVT cell draws 20 to 30% more internal energy than
its LVT twin, and an LVT cell about 6% more than its RVT twin. The clock pin
of an LVT SDFHx1 takes 0.75 fJ a cycle at a clock slew of 5 to 20 ps, 0.78 fJ
at 40 ps, about 0.80 fJ at 55 ps and 0.83 fJ at 80 ps.

The 1.47 GHz grade recovers power with five levers, each judged at the stage
that it changes and measured by sign-off's power check on trial layouts (see
the run records Power recovery of the 1.47 GHz grade and Power pricing in
placement and repair):

======================================  ============================  ==============================
Lever                                   Expected                      Measured (trial, power_mw)
======================================  ============================  ==============================
Tree leaves of up to 32 registers at    a quarter of the leaf          131.83 to 129.40 mW (P3): 986
55 ps (``CTS_LEAF_ARGS``)               buffers out, about 2 mW less   clock cells for 1,294
                                        in the tree, 3% more per
                                        register clock pin
Next higher threshold voltage behind    20 to 30% of internal energy   129.40 to 127.60 mW (Qa)
the ECO wherever 11 ps of setup stays   on each SLVT cell swapped,
(``POWER_RECOVERY_MARGIN``)             about 6% on each LVT cell
Lanes held in the centre                at most 0.47 mW of switched    127.60 to 126.82 mW (Qc)
                                        wire (``make unit-wire`` on
                                        run R)
Units' regions released before the      the tree of run P3 (about      127.79 mW with the regions
tree                                    980 buffers) in place of       standing (Qq) to 125.85 mW
                                        1,682                          (Qs); 125.63 mW with run R's
                                                                       pins (Qt)
Placement and every repair price        slack beyond each repair's     126.42 mW (run U) to
power (``POWER_PRICING``)               target kept for area and       124.97 mW (run W)
                                        power, registers lined up
                                        for their leaves
======================================  ============================  ==============================

The ECO repairs setup to the grade's aim of 10 ps beyond the uncertainty
first, which the recovery then keeps, at a cost of about 1 mW against an
ECO margin of 0 (run Qa's setup was +0.5 ps). Downsizing the logic with the
slack, tried behind the ECO and at global route, broke timing on neighbouring
paths, and is not used.

Setup repair behind the tree and the global routes sizes flip-flops up on
paths that met as well. Before detailed routing, each flip-flop above size 1
goes down to SDFHx1 wherever every path through it keeps 11 ps of setup at SS
on the global routes and its hold margin (``REGISTER_SIZE_MARGIN``), so that
the clock leaves are routed to the final cells. Without power pricing this
took 2,848 of 2,909 such flip-flops down and the grade from 126.76 to
126.42 mW (runs U1 and U3); in run W it takes 1,041 of 1,212 down. The check
reads slack alone: in the compact
derivative it left 18 pins over the slew limit at SS (run C24), so the
derivative keeps the sizes that repair chose.

Run W, the grade's layout of release 1.8, draws 124.97 mW, against the goal
of 126.0 mW:

==================================  ==============  ==============  ==========
Class                               Run R           Run W           Change
==================================  ==============  ==============  ==========
Flip-flops                          29.78 (18,184)  27.60 (18,183)  -2.18
Clock tree buffers                  11.34 (1,294)   8.59 (1,031)    -2.75
Clock gates                         0.19            0.18            -0.01
Inverters on a flip-flop's QN       2.15 (8,189)    1.80 (8,151)    -0.35
Hold cells                          1.78 (4,717)    1.79 (4,389)    +0.01
Repair buffers                      3.45 (2,795)    3.14 (3,136)    -0.31
Other logic                         22.61           21.33           -1.28
SRAM pins                           2.02            2.04            +0.02
SRAM estimates                      58.50           58.50
All                                 131.83          124.97          -6.86
==================================  ==============  ==============  ==========

Figures are in mW, with cell counts in brackets. Internal power fell from
39.8 to 35.6 mW and switching from 33.3 to 30.8 mW; leakage is 0.06 mW. Of
the flip-flops, 14,843 are RVT in run W against 5,214 in run R. The
flow's own power estimate (the layout tool's report on the same activity)
read the cells of run R 18% below sign-off (60.0 against 73.3 mW), so every
lever was judged by sign-off's figure.

RTL freeze
----------

The RTL was frozen at the commit that added the RTL of every unit (548d82c),
with LANES = 8 and the outline of 325.62 x 217.08 um that 63% of its
synthesized cells and the macros give. Later RTL changes need a reason from a
report, a review or a failing test. The one change since is the register port's
handling of ``reg_rst_n`` alone (commit 1190790), and every level was laid
out again from it.

Protocol models
---------------

Two Murphi models, described in the Bislig-SCE protocol models document,
check the accumulate loop cycle by cycle and the tile protocol with both
resets (``make model``). They settled these rules, which the RTL follows:

- The bypass is reached only across an offset change, where the last output
  voxel of one offset is the first of the next. The change costs no issue
  slot, so the bypass stays in use and is tested.
- The registers that carry data across the clock domains are not reset. A
  cleared return register could still be sent with an acknowledge in the
  cycles before the reset reaches the register side.
- A start written in the cycle of a load header is judged on the state of
  that cycle, and the header's data follow the tile.
- A request held through ``rst_n`` is taken again as a new one once both
  domains are out of reset. A request taken before ``reg_rst_n`` alone is
  performed once and acknowledged after the reset.

Verification
------------

This specification and a Python reference model come before the RTL. The
model builds the voxel map and the expected sums, and writes the cases that
the testbench reads from ``tests/cases/``. The self-checking testbench is
written from this specification, independently of the RTL. Its workload run
prints the FIGURE lines pairs, pair_cycles (P) and cycles (from the accepted
start to done), and gives the activity for power.

================  =================================================================================
Bench run         Contents
================  =================================================================================
workload          the dense 16 x 8 x 8 tile with random data, 22,264 pairs, and its offset changes
r1 distances      two pairs of one voxel at every distance from one slot to the loop's length,
                  within one offset and across an offset change, and the two-voxel tile
                  (0,0,0) and (1,0,0)
two tiles         two tiles in a row with different data, and a reload of every memory over old
                  contents
one voxel         a one-voxel tile, with 26 offsets that have no pair
sparse            sparse and tiny tiles with stream backpressure and register traffic at random
                  times
resets            each reset alone in mid-traffic and in each cycle of a register transfer,
                  ``rst_n`` at minimum length during a drain with ``result_ready`` low and during
                  a paused segment, both resets together at minimum length from a random start,
                  and an access in the first cycle after each reset ends
bad headers       an unknown target, a range past the end, and a weight segment with an odd first
                  beat or count, each followed by a good segment that must load
refused start     a start during compute, during the drain, with a segment open, and with
                  VOXEL_COUNT at 0 and 1,025, and a VOXEL_COUNT write during the drain
================  =================================================================================

An assertion in the accumulator checks that every pair is written back
exactly P + 9 cycles after it leaves the queue.

Two Murphi models come before the RTL and run with ``make model``, outside CI.
The first follows the accumulate loop cycle by cycle, with its in-flight
compare and bypass, at the smallest size at which updates to one voxel
collide. The second covers the tile protocol of loads, start, drain, register
accesses and both resets, and a message that a state does not expect is an
error. Both check ownership, data, order and deadlock, and every
counterexample becomes a bench case.

================================================  ===============================================================
Target                                            Checked by
================================================  ===============================================================
function, coverage and mutants                    the testbench on RTL and netlists, in sign-off
pair rate                                         the workload run's FIGURE lines, against the goal
setup, hold, port budgets, port-register skew     sign-off timing of the routed design, both modes, SS and FF
clock insertion delay and skew                    the project's insertion-delay and skew script, every corner
SLVT share                                        the project's script on the routed netlist
static IR drop                                    sign-off, at the workload's power, from the real bump sources
scan chains                                       a scan shift simulation through every chain
known state after reset                           a short four-state simulation, no control output unknown
floorplan and scan targets                        a CI script on the placed design and the flow's settings
spares as planned, placed and tied                the flow's spare check on the final DEF and netlist
spare reach (40 um to a flip-flop, 30 um to a     the project's spare reach script on the final DEF
gate)
================================================  ===============================================================
