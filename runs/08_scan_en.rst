Timing of scan_en at the shift clock
====================================

Up to run G, no sign-off mode timed ``scan_en`` itself. The func mode held it
at 0 and the scan_shift mode at 1, both by case analysis, so its rise and
fall at the SE pins of the 18,184 scan flip-flops and 163 clock gates were
never checked against the shift clock. The flow's SDC, in turn, left
``scan_en`` free at the functional period of 0.680 ns with an input budget of
20% of that period. Repair behind the clock tree started at -261 ps on the
clock gates' SE pins, and the ``scan_en`` tree was built for a budget that no
mode has: 4,168 buffers and inverters, most of them SLVT.

Fix
---

The scan_shift mode no longer sets case analysis on ``scan_en``. It now times
the shift paths, the capture paths at the shift clock and every path from
``scan_en``. The shared constraints give ``scan_en`` an input budget of a
fifth of the shift period (1.0 ns) against both clocks, because the port
reaches chain 16 on reg_clk as well as the chains on clk, and bound every path
from it by the shift period of 5.0 ns. The bound replaces the crossing bound
of 0.680 ns, which the first trial on run G's layout hit on the SE pins of
chain 16:

::

   fail setup/scan_shift/SS: -0.83282 ns (at least 0), scan_en to u_reg_port.hold_wdata[4]$_DFFE_PP_/SE; 73 of 58576 endpoints miss
   fail output_setup/scan_shift/SS: -2.071 ns (at least 0), scan_en to scan_out[16]; 1 of 181 endpoints miss

The flow's SDC reads the same lines from the shared file, so the layout now
repairs ``scan_en`` to the budget that sign-off checks. Its false path from
``scan_en`` to the scan outputs was dropped, since the bound covers those
paths and scan_shift times them. In scan_shift the reset pins now reach the
synchronisers through capture cycles, and the crossings check asked for a
``[[crossing]]`` entry of that mode, which was added.

Before and after
----------------

"Before" is run G's layout timed with the new constraints (sign-off,
``--only timing``). "After" is run J, the closing run from a clean checkout.
The tree is counted by ``make layout-scan-en`` on the final views: every
buffer and inverter reached from the port.

==============================================  ================  ================
Figure                                          Before (run G)    After (run J)
==============================================  ================  ================
buffers and inverters on the scan_en tree       4,168             1,174
their area                                      304.4 um2         121.4 um2
worst setup slack from scan_en, SS, scan_shift  +2,206 ps         +1,975 ps
worst setup slack from scan_en, FF, scan_shift  +2,530 ps         +2,508 ps
worst hold slack from scan_en, SS, scan_shift   +44.2 ps          +62.8 ps
worst hold slack from scan_en, FF, scan_shift   +26.3 ps          +20.4 ps
first setup miss of repair behind the tree      -261 ps, ICG SE   -221 ps, ICG ENA
==============================================  ================  ================

The worst setup paths end at an SE pin or at a scan output, and the worst
hold paths at an SE pin of the register port on reg_clk. Run G's layout
already met the new mode, since its tree was built for the functional
period. In run J the first miss of repair is a functional path into a clock
gate's enable.

Not checked
-----------

Run H, the first layout with the new budget, bounded only the clk paths from
``scan_en`` and was not signed off. The shift bound rests on the rule that
``scan_en`` changes only while both clocks run at the shift period, which the
specification states and the SoC's test controller must keep. No testbench
run drives ``scan_en`` at the functional clock.
