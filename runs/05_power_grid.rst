Power grid: strap density against local drop
============================================

The first whole sign-off run on the layout of run E failed only the static
IR drop, apart from two configuration items that were corrected before the
next run:

::

   FAIL  ir           0 of 2 items passed, 1313 s
           fail drop/VDD: 4.3409 % (at most 2.4), 30.4 mV at _078324_ (187.326, 29.97)
           fail drop/VSS: 3.935 % (at most 2.4), 27.5 mV at clkbuf_leaf_166_clk (277.668, 212.22)

That run counted 162.6 mW in the SRAMs, because the kit's fakeram views carry
placeholder energies. Sign-off now reads run-time views without them
(``flow/macro_power_views.py``), so each macro counts only its estimate, and
the block's power fell from 232 to 130 mW. The drop hardly moved (VDD 28.1 mV,
VSS 24.2 mV), so the bulk current was not the cause.

A map of the worst drop in 25 um bins showed 20 to 28 mV along the channels
beside the macros and almost nothing in the open rows. The worst cells were
clock buffers (BUFx12f, about 47 uA each) at the ends of rows in the channel
west of u_acc_0_0, 8.6 um from the nearest VDD strap on M5, with the macro on
the other side. A 0.018 um rail on M1 and M2 has about 27.9 ohm/um, so such a
cluster fed from one side drops tens of millivolts along the rail alone. The
grid had M5 and M6 straps every 10.8 um for each net, half the density of the
platform's own grid.

Run F set M5 and M6 to 5.4 um and M7 to 10.8 um for each net, with the same
widths. The layout routed with no overflow, no router violation and no
negative slack, and the whole sign-off run passed.

=======================  ===========  ===========
Figure                   Run E        Run F
=======================  ===========  ===========
IR drop VDD, SS power    30.4 mV      11.8 mV
IR drop VSS              27.5 mV      15.8 mV (2.26%)
power                    232 mW (a)   130.5 mW
setup slack (sign-off)   +14.2 ps     +13.4 ps
hold slack (sign-off)    +2.3 ps      +7.8 ps
clock skew, SS           28.4 ps      40.6 ps
insertion delay, SS      338.3 ps     345.5 ps
standard cells           79,385       79,606
=======================  ===========  ===========

(a) with the placeholder SRAM energies; 129.8 mW without them.

The drop map of run F is ``doc/images/bislig_sce_ir.png`` (``flow/ir_map.py``
from sign-off's voltage files, VDD left, VSS right, full red at 16.8 mV).
