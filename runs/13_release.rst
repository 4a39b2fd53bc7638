Release 1.0
===========

Release 1.0 is the layout of run K. The release run, ``signoff run
signoff/bislig_sce.toml --release -j 8``, ran on that layout in the same
clone as the closing run, after the record run had renewed
``runs/signoff.csv``, with ``signoff/pending`` empty. It took 35 minutes and
ended:

::

   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures equal the record run's, and its power and voltage results give
the IR map and the drop tables of the power grid description:

====  ================  ================  ========================  ===============
Rail  Worst drop        At 1.25x power    Worst pin                 Place (um)
====  ================  ================  ========================  ===============
VDD   10.38 mV (1.48%)  12.98 mV (1.85%)  ``sram_clock_buffer_11``  159.138, 52.650
VSS   12.53 mV (1.79%)  15.66 mV (2.24%)  ``clkbuf_leaf_4_clk``     34.344, 165.240
====  ================  ================  ========================  ===============

The power is 130.4 mW at TT, with the SRAMs at the specification's estimate
and typical-only SRAM views, so both rows are estimates.

``make handoff`` then wrote the views from the same layout and the release
run's results into ``build/handoff/``, read every timing and abstract view
back, and timed the standalone constraints with the sign-off installation
hidden (see the record on the hand-off constraints). The verdict lines of
the release run are in ``release_final.txt``.

::

   handoff: build/handoff/bislig_sce_scan_chains.txt, 656K
   handoff: build/handoff/bislig_sce_bumps.csv, 4.0K
   handoff: build/handoff/bislig_sce_ir_VDD.csv, 11M
   handoff_check: every view read back
   handoff_compare: 68 paths agree with sign-off within 2 ps once the parasitics and the reference pin are counted

The project's fault cases, which run as make targets, each failed on run K
as they must: ``checks-faults`` (broken chain, cut scan enable, unreset
control flop, clock skew, SLVT share), ``layout-check-bad``,
``layout-check-flow-bad`` and ``handoff-check-bad``.

What was not run
----------------

The release run took the layout from the closing run's build folder, not
from a second rebuild. No ``[[fault]]`` entry is listed in the sign-off
configuration, so its faults check had nothing to judge.
