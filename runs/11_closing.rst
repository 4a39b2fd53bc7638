Closing run from a clean checkout
=================================

The closing run is ``make signoff`` in a fresh clone with an empty build
folder, followed by a whole sign-off run with ``--record`` on the same
layout. Three clean runs were needed.

Run J (commit c76fbc0) failed sign-off on clock slew and IR drop, which the
accumulator regions caused (see the record on the accumulator write
registers). Its make run was stopped once those checks had failed.

The first run of commit cd9039b, with the regions released before the tree,
stopped in the layout. Detailed routing ended with one hold miss, which the
ECO stage mended, but the flow check held the routed design before the ECO
to no negative slack:

::

   check_flow: FAIL  hold: no negative hold slack: 1 endpoints, worst -1.73 ps at u_loader.beat[99]$_DFF_P_/D

The ECO is the flow's last stage and exists to mend such misses, so the
check now notes negative slack on the routed design and holds only the ECO's
final views to none. The same layout then came out of commit 0369f65, since
no stage's inputs had changed.

Run K
-----

``make signoff`` on commit 0369f65 built the layout in about 6 minutes, and
the whole sign-off run took 31 minutes on eight threads. Every check passed
but the record, whose figures were run G's:

::

   FAIL  record       18 of 22 items passed, 0 s
           fail excepted_endpoints: 55518, recorded as 276 (within 0.02)
           fail max_delays_ns: 5.68, recorded as 0.68 (within 0.0136)
           fail timed_endpoints: 99150, recorded as 80753 (within 1.62e+03)
           fail wire_length_um: 8.8336e+05, recorded as 8.5602e+05 (within 1.71e+04)
   SIGNOFF FAIL bislig_sce (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The first three follow from the new scan_shift mode, in which ``scan_en`` is
free and bounded by the shift period, so far more endpoints are timed and
excepted, and the figure of the bounds grew from 0.68 to 5.68 ns.
Wire length rose 3% with the regions. Because make stops at the failed
sign-off run, the project's checks were run after it with ``make
signoff-checks``, and all passed (``checks_final.txt``). The whole run with
``--record`` on the same layout then renewed ``signoff.csv`` and ended
``SIGNOFF PASS`` (``signoff_final.txt``). The verdict lines of the make run
are in ``closing_make_signoff.txt``.

=====================================  ===========  ===========
Figure                                 Run G        Run K
=====================================  ===========  ===========
setup slack (sign-off, SS)             +11.1 ps     +11.0 ps
hold slack (sign-off, FF)              +6.9 ps      +6.4 ps
clock insertion delay, SS              354.7 ps     342.9 ps
clock skew, worst corner               31.7 ps      30.5 ps
port registers from the mean, SS       10.6 ps      16.2 ps
IR drop, worst rail                    2.06% (VDD)  1.79% (VSS)
power at the peak workload             130.6 mW     130.4 mW
standard cells                         78,328       79,341
SLVT share                             19.3%        13.2%
cell area (sign-off)                   12,601 um2   12,652 um2
wire length                            856,021 um   883,362 um
=====================================  ===========  ===========

The SLVT share fell with the ``scan_en`` tree, whose buffers were mostly
SLVT. The worst VDD pin moved from a lane register beside ``u_acc_2_0`` to an
SRAM clock buffer at 1.48%, and the worst rail is now VSS, at a leaf clock
buffer beside ``u_map_3``.
