Scan order behind the tree and SRAM clocks as tree sinks
========================================================

Release 1.0 (run K) held 12,591 hold cells, 7.1% of its cells. The counts
below come from ``checks/hold_report.py`` on the final netlist, which follows
each hold cell through the hold cells behind it to the pin where the string
ends, and traces every scan-in pin back to the flip-flop before it.

::

   hold cells: 12591
     ending on scan-in pins: 6237
     ending on SRAM write data: 4687
     ending on flip-flop data pins: 1021
   scan hops: 18167 between flip-flops, 17 from a port or other logic
     same leaf: 8826 hops, 259 cells on them
     across leaves: 9341 hops, 7014 cells on them

The chains were stitched after global placement, before the tree existed, so
half of the hops joined flip-flops on different leaf buffers, and each such
hop needed hold cells for the skew between the two leaves. The project's
clock check also judged only the flip-flops: over every leaf sink of clk,
the 25 SRAM clock pins included, release 1.0 has 90.0 ps of skew at SS and
65.9 ps at TT, over the limit of 60 ps, because each SRAM clock pin hung on
its own buffer two levels above a leaf and arrived 24.5 to 72.9 ps before
the register mean at SS.

Scan order
----------

``flow/scan_order.tcl`` runs behind the tree, before hold repair. It traces
the 17 placed chains from their ports, groups the flip-flops by the leaf net
that clocks them, deals whole leaves to the 16 chains on clk in bands from
south to north at the chains' old lengths (1,131 and 1,132), and joins each
leaf's flip-flops one after another, east along the lower half of a band and
back west along the upper half. It keeps the scan ports, the output gates
and the rule that no chain ends on a synchroniser's first stage, rewrites the
scan chain file, and removes the buffers and inverter pairs that the old
order left without loads. Hops across leaves fell from 9,341 to 879.

SRAM clock arrival
------------------

With the SRAM clock pins left on clk, the tree builder clocks them as it
clocks the flip-flops (trial e0 below). Building an offset in the tree stage
was tried two ways: a clock latency on each SRAM pin built as skew by the
tree builder, and a clock tree path in a run-time copy of the SRAM models,
which the tree builder balances as an insertion delay. Figures are the tree
builder's own at SS, from placement parasitics, and the offsets are from the
register mean.

=====  ===========================================  ================  ========  ===============
Trial  SRAM pins                                    Latency (ps)      Skew      Offsets (ps)
=====  ===========================================  ================  ========  ===============
e0     sinks of clk                                 303.7 to 328.2    24.6      -11.7 to +7.6
e7     latency -15 ps built as skew                 406.0 to 430.2    24.2      -18.5 to -9.3
e1     latency -30 ps built as skew                 412.4 to 449.2    36.8      -32.1 to -23.7
e6     latency -30 ps built as skew, bound 50 ps    364.1 to 404.4    40.3      -33.6 to -23.6
e4     latency -30 ps built as skew, untimed        373.9 to 414.9    41.0      -33.0 to -21.5
e9     insertion delay of 15 ps in the SRAM model   333.2 to 368.9    35.6      -22.5 to -1.1
e8     insertion delay of 30 ps in the SRAM model   294.5 to 349.1    54.5      -42.5 to -27.4
=====  ===========================================  ================  ========  ===============

Every way of building an offset took insertion delay toward or past the
limit of 380 ps. The specification derives why no offset pays for itself
within 60 ps of skew over every sink: an early SRAM clock spares a hold cell
only at about 32 ps at FF, or 50 ps at SS. The SRAM clock pins are therefore
sinks of the register tree (trial e0), and the buffer hung on a tree net is
gone.

Hold repair
-----------

Behind the tree and the global routes, hold repair padded ends beyond its
margin: the global routes' repair added 1,593 cells while only 15 ends missed
its margin of 5 ps. Both stages now repair only the ends that miss, as the
ECO does. Sign-off then read 2.2 ps of hold at FF where the ECO had left
3 ps, on an SRAM write-data pin and on register paths whose sign-off
extraction, with via resistance, is 4 ps slower, so the ECO keeps 10 ps.

=====================================  ===========  ==========  ==========  ===========
Layout (sign-off timing group)         Hold cells   Setup SS    Hold FF     Hops across
=====================================  ===========  ==========  ==========  ===========
run K, release 1.0                     12,591       +11.0 ps    +6.4 ps     9,341
L1, scan order, SRAMs as sinks         6,949        n/a         n/a         879
L2, no padding, ECO margin 3 ps        5,006        +16.3 ps    -0.9 ps     879
L3, ECO margin 5 ps                    5,018        +16.3 ps    +2.2 ps     879
L4, ECO margin 8 ps                    5,048        +16.3 ps    +4.1 ps     879
L5, ECO margin 10 ps                   5,138        +16.3 ps    +5.4 ps     879
=====================================  ===========  ==========  ==========  ===========

The first clean build of these settings stopped in the flow check on two
items. The incremental routes behind the global routes' repairs left one
gcell edge, west of the accumulator bank u_acc_1_0 between the two macro
rows, one track over the adjusted capacity, so the stage now routes every net
once more with its congestion rounds, and the check judges the stage's last
global route. The 17 scan output gates had no supply connection on the
routed design, since the script that hung the SRAM clock buffers had ended
with ``global_connect``, so the tree stage now connects them. That layout is
run L.

Remaining hold cells
--------------------

Of run L's hold cells, most sit on the SRAM write data, one to two an input.
An SRAM input needs 63 ps of hold at FF against about 45 ps from its
flip-flop's clock to output and the inverter behind QN, so one HB1xp67 is the
least that an input takes while the macro is clocked with its flip-flops. The
hold cells on flip-flop data pins are on the lane weight registers, which
take the weight read registers' outputs across leaves, and on the load
registers behind the ``load_data`` inputs, whose minimum delay of 0 counts
from the mean arrival.
