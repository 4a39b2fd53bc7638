Bislig-SCE integration notes
============================

``bislig_sce`` is a hard block in ASAP7, and the SoC carries six copies of
it. Each copy has one core clock, one register-port clock, two resets, two
128-bit streams, a register port and 17 scan chains. Its ports and registers
are specified in the Bislig-SCE interface, and its timing and layout in the
Bislig-SCE specification.

Speed grades
------------

The block comes in two speed grades, 1.47 GHz (clk at 0.680 ns) and
1.55 GHz (0.645 ns). Both are the same RTL with the same LEF abstract
(outline, pins, layers and obstructions), the same bumps and power grid, the
same scan ports and 17 chains, and the same port budgets, so either grade
drops into the same place in the SoC. ``make handoff`` writes the 1.47 GHz
grade's views into ``build/handoff/`` and ``make GRADE=1550 handoff`` the
1.55 GHz grade's into ``build/1550/handoff/``, and ``make compare-grades``
fails if the two abstracts differ in outline or pins. Take every other view
from the grade that you integrate, because its netlist, parasitics, timing
views, constraints, scan order, clock arrivals and power are its own:

==========================================  ==========================  =========================
SS / TT / FF where three                    1.47 GHz grade (run W,      1.55 GHz grade (run V,
                                            release 1.8)                release 1.7)
==========================================  ==========================  =========================
clk in func                                 0.680 ns                    0.645 ns
Hand-off folder                             ``build/handoff/``          ``build/1550/handoff/``
clk insertion delay                         339.6 / 255.8 / 213.0 ps    340.0 / 258.7 / 216.5 ps
Mean clk arrival at the port registers      310.2 / 234.0 / 191.9 ps    316.7 / 241.6 / 199.7 ps
clk to ``result_valid``, late               542.0 / 389.9 / 304.8 ps    495.1 / 368.4 / 296.8 ps
Power at the peak workload (TT)             125.0 mW                    138.9 mW
Static IR drop, VDD / VSS                   1.75% / 1.83%               1.54% / 1.33%
SRAM power estimate, each                   2.5, 2.5 and 1.5 mW         2.64, 2.64 and 1.59 mW
==========================================  ==========================  =========================

Release 1.8 lays out the 1.47 GHz grade again (run W), with the same
abstract, pins, bumps and grid: take its netlist, parasitics, timing views,
constraints, scan order and clock arrivals again. The 1.55 GHz grade keeps
its layout of release 1.7 (run V).

In the 1.55 GHz grade the hand-off SDC files' reference pin of clk is
``u_acc_1_0.rdata[45]$_DFF_P_/CLK`` (316.8 ps at SS, 241.6 ps at TT and
199.8 ps at FF) and that of reg_clk ``u_reg_port.reg_rdata[14]$_DFFE_PP_/CLK``
(57.8, 42.6 and 34.6 ps). Its hand-off check also ended with all 68 paths
within 0.1 ps of sign-off. The register port (4.000 ns), the scan shift
(5.000 ns) and the 300 ps outside the block on each stream port are the same
in both grades. In the 1.55 GHz grade the crossing and reset bounds are
0.645 ns and the scan budgets in func 129 ps, a fifth of the period. The
figures in the rest of these notes are the 1.47 GHz grade's unless a row
names the grade.

Compact derivative
------------------

The compact derivative is the 1.47 GHz grade's RTL, function, clocks and
port budgets on a smaller outline, for an SoC floorplan that places six
engines. ``make GRADE=compact handoff`` writes its views into
``build/compact/handoff/``, with the same files as the table under
`Views`_, and ``make compare-compact`` holds its abstract to the 1.47 GHz
grade's. Take all of its views from that folder. Only the pin names,
directions, layers, edges and their order along each edge are the 1.47 GHz
grade's. Its outline, pin places, bumps, netlist, parasitics, timing views,
constraints, scan order, clock arrivals and power are its own:

==========================================  =============================================
Release 1.7, SS / TT / FF where three       Compact derivative (run C23)
==========================================  =============================================
Outline                                     309.42 x 206.28 um (63,827.2 um2)
Hand-off folder                             ``build/compact/handoff/``
West pins, lowest to highest                y = 4.03 to 119.01 um
East pins, lowest to highest                y = 90.05 to 116.19 um
Bumps                                       24, 12 VDD and 12 VSS
clk insertion delay                         321.9 / 242.5 / 204.2 ps
clk skew over every sink                    35.5 / 28.5 / 30.0 ps
Reference pin arrival, clk                  294.6 / 223.2 / 183.7 ps
Reference pin arrival, reg_clk              49.1 / 34.2 / 26.5 ps
clk to ``result_valid``, late               469.9 / 338.6 / 266.1 ps
reg_clk to ``reg_ack``, late                204.6 / 136.1 / 98.1 ps
Power at the peak workload (TT)             126.7 mW
Static IR drop, VDD / VSS                   1.67% / 1.35%
==========================================  =============================================

The derivative has 24 bumps where the 1.47 GHz grade has 28, because the
column at x = 325 um falls outside its die, and its east end takes its
supply from the column at x = 275 um. Place it as the other grades, in R0
with its SW die corner 25 um west and 25 um south of a VDD bump. The clock
pin keeps its place on the south edge, 4 um from the SW corner. The west
pins keep their order but lie between 4 and 119 um, below the coordinate
list, at 92.4% of their pitch in the 1.47 GHz grade, and the east pins keep
their pitch between the accumulator rows. The register port stands beside
its pins, as in the grades, so its tree is as short as theirs. The hand-off
SDC files' reference pins are ``u_acc_3_0.rdata[53]$_DFF_P_/CLK`` for clk
and ``u_reg_port.request_spent$_SDFFE_PP0P_/CLK`` for reg_clk. The hand-off
check on run C23 ended with 68 paths within 0.1 ps of sign-off, the register
port's hold paths among them. Release 1.8 keeps the derivative's layout of
release 1.7.

Views
-----

``make handoff`` writes the views from the final layout and its sign-off run
into ``build/handoff/``, so you run it after ``make signoff``. It fails if a
view is missing or empty. It then reads the abstract and the three timing
views back in OpenROAD, printing one arc of each corner, and times the two
SDC files as described under `Constraints`_. The run takes about seven
minutes.

===============  ===============================================  ============================================
View             File in ``build/handoff/``                       Contents
===============  ===============================================  ============================================
GDS              ``bislig_sce.gds``                               layout, merged with the cells and the macros
LEF              ``bislig_sce.lef``                               abstract, 325.62 x 217.08 um
Liberty          ``bislig_sce_SS.lib``, ``bislig_sce_TT.lib``,    timing view of each corner
                 ``bislig_sce_FF.lib``
Netlist          ``bislig_sce.v``                                 routed netlist with the 17 scan chains
DEF              ``bislig_sce.def``                               routed design
SPEF             ``bislig_sce_SS.spef``, ``bislig_sce_TT.spef``,  parasitics of the routed design
                 ``bislig_sce_FF.spef``
SDC, func        ``func.sdc``                                     functional constraints, ``scan_en`` at 0
SDC, scan_shift  ``scan_shift.sdc``                               shift and capture at 200 MHz, ``scan_en``
                                                                  free
Scan chains      ``bislig_sce_scan_chains.txt``                   each chain's clock, length, ports and cells
                                                                  in order
Bumps            ``bislig_sce_bumps.csv``                         the 28 bumps with their net and the M9
                                                                  straps under each pad
IR drop          ``bislig_sce_ir_VDD.csv``,                       static drop of every supply pin at the peak
                 ``bislig_sce_ir_VSS.csv``                        workload, from the sign-off run
===============  ===============================================  ============================================

=======  ===========  ===========  ===================================
Corner   Supply       Temperature  Libraries
=======  ===========  ===========  ===================================
SS       0.63 V       100 C        slow cells, typical SRAM views
TT       0.70 V       25 C         typical cells, typical SRAM views
FF       0.77 V       0 C          fast cells, typical SRAM views
=======  ===========  ===========  ===================================

The abstract has the 383 signal pins on M4, M5 and M6 at the edges given
below, and VDD and VSS as pins on the M9 straps. Every layer from M1 to M9 is
an obstruction over the whole die, so you can route nothing across the
block.

Each Liberty view is written in a session that holds its own corner alone,
because with several corners loaded the fast view takes the slow clock to
output. The views are written from the block's constraints without
``set_driving_cell`` (``constraints/handoff.sdc``), because the driver of the
clock port would otherwise be counted into every arc, and your own drivers
are timed at the SoC. ``scan_en`` is left free there, so the views hold the
arcs of the scan ports as well as the functional ones. Each arc counts from
the clock pin and contains the block's insertion delay, which the views also
give as clock tree paths (about 340 ps at SS). Time the block with
propagated clocks, because with ideal clocks the timer takes that insertion
delay out of the arcs again. The arcs carry no OCV derate, so the SoC's own
derates apply to them. ``make handoff`` prints the clock to output of
``result_valid`` into 5 fF, on run W (the 1.47 GHz grade of release 1.8) for
example:

======  ==========  ===========
Corner  Late (ps)   Early (ps)
======  ==========  ===========
SS      542.0       495.6
TT      389.9       362.3
FF      304.8       287.2
======  ==========  ===========

The three SPEF files are the parasitics on which the block was signed off,
taken from the sign-off run of the final layout. Sign-off extracts them
itself, with via resistance on every cut. On run K (release 1.0) its timing differed from
the router's extraction by up to 6 ps on the stream ports and by 66 ps at SS
on the path from ``scan_en`` to an accumulator SRAM. The layout flow now
extracts its final views the same way, and its SPEF then equals sign-off's
apart from the date line. ASAP7 has a single set
of RC rules, so the three files are the same file under the name of each
corner. ``make handoff`` stops if a file is missing or if the sign-off run
read a DEF other than the hand-off one. The Liberty views, the SDC files and
the hand-off check are written and timed on these same files.

Constraints
-----------

The two SDC files are the block's mode files with the shared constraints
written in, and they need nothing outside themselves. Each port budget counts
from the mean clock arrival at the block's registers. On the final layout that
is given as ``-clock`` and ``-reference_pin`` with the clock pin of the
register nearest the mean arrival at SS, TT and FF together, and a comment in
each file names that pin and its arrivals. On run W the pin of clk is
``u_compactor.g_entry[20].pair[21]$_DFF_P_/CLK`` (310.1 ps at SS, 233.9 ps at
TT and 191.9 ps at FF) and that of reg_clk
``u_reg_port.hold_wdata[4]$_DFFE_PP_/CLK`` (53.8, 39.3 and 31.5 ps). Each lies
within 0.8 ps of sign-off's reference pin, early and late, at SS, TT and FF,
by the hand-off check on run W. The files keep every reason of the block's own
constraints. The hand-off check reads both files in a session where the
sign-off installation is hidden, times the routed netlist with its SPEF at SS,
TT and FF, and holds one input and one output budget of each interface to the
sign-off run's slack on the same path. Since the SPEF is sign-off's own, only
the reference pin can set the two apart, by its distance from sign-off's mean
arrival at each corner. The check fails on a difference over 0.1 ps that the
reference pin does not explain.

The layout's ECO loads the slow and the fast corner in one session, so the
constraints count every port budget there from one register for both corners,
where sign-off takes the register nearest the mean arrival at each corner. On
run W that register is ``u_compactor.g_entry[30].pair[10]$_DFF_P_/CLK`` for
clk and ``u_reg_port.hold_addr[1]$_DFFE_PP_/CLK`` for reg_clk, within 0.2 ps
of sign-off's mean arrival at SS and at FF. Because the ECO's timing of the
port paths can still differ from sign-off's, the power recovery of both
grades leaves the cells on those paths at their threshold voltage, 1,180 in
run W and 1,155 in run V. A level may set
``ECO_PORT_CORNERS = slow fast``: the ECO then counts each ``-max`` budget
from the register nearest the slow corner's mean and each ``-min`` budget
from the one nearest the fast corner's, among those no farther from the other
corner's mean than the single choice, and the recovery judges the ports'
cells too. Setup at FF and hold at SS keep the other register's offset, since
one session holds one delay a side for every corner. The compact derivative
sets it, and both grades leave it off.

The scan chain file lists, for each of the 17 chains, its clock, its
``scan_in`` and ``scan_out`` ports, its length and its cells from
``scan_in`` to ``scan_out``. Every scan flip-flop passes its bit through its
inverting output, so a bit comes out inverted once for each cell of the
chain, and the AND gate with ``scan_en`` at the end passes it unchanged.

Placement and pins
------------------

Place every copy in R0, with its SW die corner 25 um west and 25 um south of
a VDD bump of the SoC's bump grid. The block's supply depends on that
alignment (see `Supply and IR drop`_). Signals use M1 to M7 only, and M8 and
M9 carry power.

======================================  ========================
Ports                                   Edge
======================================  ========================
``clk``                                 south, at the SW corner
``rst_n``, ``reg_clk``, ``reg_rst_n``   west
``load_*``, ``reg_*``                   west
``scan_en``, ``scan_in``, ``scan_out``  west
``result_*``                            east, toward the fabric
======================================  ========================

The clock pin sits at the SW corner so that it can be fed straight from the
SoC's clock spine.

Clocks and port timing
----------------------

=========  ==========  ==========  =====================================
Clock      func        scan_shift  Relation
=========  ==========  ==========  =====================================
clk        0.680 ns    5.000 ns    asynchronous to reg_clk
reg_clk    4.000 ns    5.000 ns    asynchronous to clk
=========  ==========  ==========  =====================================

The insertion delay of clk inside the block, from the clock pin to the
registers, is at most 380 ps at every corner, with at most 60 ps of skew over
every leaf sink of clk, the 25 SRAM clock pins included. Run W, the 1.47 GHz
grade of release 1.8, measures as follows, from the project's clock check on
sign-off's parasitics, with the spread of the port registers around their
mean arrival from sign-off's clocks check. The SRAM clock pins arrive 16.2 ps
before to 9.7 ps after the register mean at SS, and 10.0 ps before to 16.1 ps
after it at FF. The unused spare flip-flops have their clocks tied low and
are no sinks:

======  ================  ==========  ===========================
Corner  Insertion delay   Skew        Port registers from mean
======  ================  ==========  ===========================
SS      339.6 ps          43.5 ps     19.0 ps (284 registers)
TT      255.8 ps          32.7 ps     14.1 ps
FF      213.0 ps          31.2 ps     11.6 ps
======  ================  ==========  ===========================

You must balance the SoC's registers that talk to the block against this
insertion delay, because the block's port budgets count from the mean clock
arrival at its own port registers (310.2 ps at SS, 234.0 ps at TT and
191.9 ps at FF), not from the clock pin. The Liberty views time every port
from the clock pin, so the measured insertion delay of each corner is in
their arcs, and the hand-off SDC files name the register pin that stands for
the mean.

==========================================  ============  =============  =====================================
Ports                                       Input delay   Output delay   Clock
==========================================  ============  =============  =====================================
``load_*``, ``result_*``                    300 ps        300 ps         clk
``reg_*``                                   1.6 ns        1.6 ns         reg_clk
``scan_en``, ``scan_in``, ``scan_out``      20%           20%            clk, and reg_clk for chain 16
==========================================  ============  =============  =====================================

An input delay of 300 ps means that the SoC may take 300 ps from the clock
edge at the block's port registers to the input pin, and the block uses the
rest of the period. An output delay of 300 ps leaves the SoC 300 ps from the
output pin to its own register, counted to the next edge as it reaches the
block's port registers. Hold is checked against a minimum delay of 0 on every
port. The scan budgets are 20% of the period of the chain's clock, 1.0 ns when
shifting. The block was timed with every input driven by a BUFx4_ASAP7_75t_R
and every output loaded with 5 fF.

The streams are on clk and the register port on reg_clk, and no port is timed
against the other clock. Inside the block, the register port crosses to the
core with a toggle handshake and held address and data, bounded by
``set_max_delay -ignore_clock_latency`` of 0.680 ns with
``set_false_path -hold``. The SoC may derive the two clocks from any sources,
since the block treats them as asynchronous. The block is specified for clk
at any period from its grade's (0.680 or 0.645 ns) to 5.000 ns and for
reg_clk at any period of 4.000 ns or more. The section Register port of the
Bislig-SCE interface gives the register access time over that range.

Resets
------

``rst_n`` and ``reg_rst_n`` are active low and asserted asynchronously. The
block synchronises ``rst_n`` into both of its clock domains and ``reg_rst_n``
into the reg_clk domain. Both clocks must run during a reset, and at power-up
you assert both. Hold each reset low for at least four periods of the slower
clock, 16 ns at the rated clocks. The section Resets of the Bislig-SCE
interface gives the effect of each reset alone, and the Bislig-SCE
specification derives the length.

Scan
----

The block has 17 scan chains, ``scan_in[16:0]`` to ``scan_out[16:0]``.
Chains 0 to 15 are on clk and balanced in length, and chain 16 is on reg_clk.
``scan_en`` at 1 shifts every chain, at 200 MHz on both clocks, and it must be
0 in functional mode. While ``scan_en`` is high every SRAM is disabled and
keeps its contents, and every clock gate is open. There is no separate
capture mode. The scan_shift constraints time the shift, a capture with
``scan_en`` at 0 and the rise and fall of ``scan_en`` itself, all at the
shift clock, so your test controller may change ``scan_en`` only while both
clocks run at the shift period, and it has 1.0 ns of the period for its own
path to the pin.

The scan flip-flops have only an inverting output, so each chain inverts. A
bit comes out at ``scan_out`` inverted once for every flip-flop of its chain,
and the pattern tool must be given the chain lengths and order of the
hand-off scan chain file, which is traced from the routed netlist. No chain
mixes clocks, so the block has no lockup latch. The chains are ordered behind
the clock tree, with the flip-flops of each leaf buffer in a row, so the
order follows the layout, and the two grades (runs W and V) differ in every
chain. Take it from the hand-off file of the release and grade that you
integrate.

Supply and IR drop
------------------

The block is fed only from the SoC's bumps over its outline, at
(25 + 50i, 25 + 50j) um from its SW die corner. A bump is VDD where i + j is
even and VSS where it is odd, and only bumps whose centre lies inside the die
count. The outline is fixed at RTL freeze, and at 325.62 x 217.08 um it gives
14 bumps a rail, listed in ``flow/bumps.csv`` and in the hand-off bump
table with the M9 straps under each pad. Each copy is fed from its own bumps. The block's M8 and M9
mesh lies under those bumps and has no other supply connection. You
must connect every bump over the outline to the M9 straps beneath it, and
route no signal or other supply across the block on M8 or M9.

The block's static drop is its share of the SoC's IR budget, because the
drops of the levels add. Its share is 3% per rail at 1.25 times the peak
workload's power, which is 2.4% at the workload's own power (16.8 mV at 0.70
V), counted from the bump to the cells. The drop in the package and the bumps
comes on top of it and belongs to the SoC's share. At its peak workload the
1.47 GHz grade draws 125.0 mW at TT (sign-off's power check on run W), with
60.5 mW of it in the SRAMs at the specification's estimate and 8.8 mW in the
clock tree and its gates. Its static drop is then 12.3 mV (1.75%) on VDD and
12.8 mV (1.83%) on VSS, and 1.25 times that power would give 2.3% at most,
against the 3% share. The SRAM power is an estimate and the SRAM views are
typical only, so these figures are estimates too. The Bislig-SCE power grid
description gives the straps, the bumps and the map of the drop, and
``build/handoff/`` holds the drop of every supply pin.

Metal-only ECO
--------------

From release 1.2 the layout carries clusters of spare cells, so that a later
functional fix can change the metal and via layers alone while every cell,
fill cell and pin stays where the released layout has it. A cluster is named
``spare_NN`` (``NN`` from 00) and contains logic gates and scan flip-flops
named ``spare_NN_KIND_N`` (for example ``spare_36_oai21_0`` or
``spare_36_sdf_0``) with their own tie cells on the nets ``spare_NN_hi`` and
``spare_NN_lo``. An unused spare has its inputs on those nets and its output
open, and a spare flip-flop has its clock tied low and lies outside every
scan chain. Read the kinds and places from the base DEF, because they follow
the spare stage of the release.

A fix must bring three files:

- an RTL patch for ``patch -p1`` against ``rtl/``, which is applied only to
  a copy in the build folder and synthesized there as the equivalence
  reference,
- a change file in the design's instance, pin and net names, which says which
  spares are used, which pins join which nets and which connections are cut,
- a sign-off configuration with the block's limits and bumps and a
  ``[frozen]`` table that starts from the base DEF and keeps at least
  ``base_layers``, ``pins`` and ``outline``.

Change file
~~~~~~~~~~~

Each line holds one statement, and ``#`` starts a comment.

===========================  ====================================================
Statement                    Meaning
===========================  ====================================================
``use INSTANCE``             the spare is taken into service
``net NAME``                 a new net, for a spare output or a rejoined pin
``cut INSTANCE/PIN``         the pin leaves its net
``join INSTANCE/PIN NET``    the pin joins the net
===========================  ====================================================

The ``use`` and ``net`` statements are applied first, and the cuts and joins
then follow in the order written. A spare input that joins a net leaves its
tie net without a cut. Any other pin that is on a net must be cut before it
joins another, so that no connection of the base is lost unwritten. The
stage refuses a change file, before it routes anything, if a statement would
add, remove, move or resize a cell, if ``use`` names an instance that is not
a spare or a spare that is already in service, if a changed net is left with
no driver or with several, or if an input of a used spare is left open. The
trial's change file in ``tests/eco/`` is a worked example.

Steps
~~~~~

#. ``make synth-eco ECO_PATCH=tests/eco/FIX.patch`` copies ``rtl/`` into
   ``build/eco/FIX/``, applies the patch there and synthesizes the copy with
   the rules and settings of ``make synth`` into
   ``build/eco/FIX/synth/bislig_sce.v``.
#. ``make layout-metal-eco ECO_CHANGE=tests/eco/FIX.eco METAL_ECO_BASE=FOLDER``
   reads the base's ``6_final.odb`` and ``6_final.sdc``, applies the change,
   compares every cell with the base, takes the wires off the changed nets
   and routes those nets again, globally and in detail. The flow's finish
   then writes the final views into
   ``build/layout/results/asap7/bislig_sce/metal_eco/`` (DEF, netlist, SDC,
   the merged GDS and the SPEF of each corner). ``METAL_ECO_BASE`` defaults
   to the project's own final views.
#. Run sign-off on the new views with the fix's configuration, for example
   ``signoff run signoff/bislig_sce_eco_trial.toml --only
   frozen,equiv,routing,lvs,drc,electrical,slack -j 3 --out
   build/signoff/eco_trial``, and run the project's clock check on the new
   netlist with sign-off's parasitics, which counts every new clock sink.

``make eco-trial`` runs these steps for the trial in ``tests/eco/`` on the
project's own final views, with the clock check on its sign-off run's
parasitics.

Each changed net is timed on the router's extraction at both corners, and
the paths through them are written to ``6_metal_eco_paths.rpt`` in the
variant's reports. The stage takes about two minutes at four threads.

Checks
~~~~~~

==============================  ===========================================  =========================================
Check                           Run by                                       Fails on
==============================  ===========================================  =========================================
change file                     the stage, before routing                    any refusal listed above
cells                           the stage, after the edits                   a cell added, removed, moved, resized
                                                                             or turned
route checks                    the flow check on the final views            a router DRC marker, an open, an
                                                                             unrouted net, a supply pin off its net,
                                                                             negative setup or hold slack
comparison with the base        ``flow/metal_eco_compare.py``                a cell, fill cell, pin or supply wire
                                                                             that differs, or a net outside the
                                                                             change that is joined anew
frozen, equiv and the rest      sign-off                                     its own bars
clock tree                      the project's clock check                    insertion delay over 380 ps or skew over
                                                                             60 ps over every sink of clk
==============================  ===========================================  =========================================

The comparison also counts the nets whose wiring differs from the base, the
changed ones and any others that the router moved to make way, and lists the
others. ``make layout-metal-eco-bad`` runs the stage on the bad change files
of ``tests/cases/`` (a cell added, moved or resized, a working register used
as a spare, a connected pin joined without a cut) and passes only if the
stage refuses every one of them.

A spare flip-flop that is taken into service sits outside the scan chains,
because the chains are stitched by the layout flow and the ECO changes no
chain. Its state is therefore not shifted, which you must allow for in the
test patterns of the fixed layout.
