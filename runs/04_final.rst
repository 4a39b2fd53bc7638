Final layout
============

Run E puts each SRAM clock buffer beside the driver of its tree net, where it
drives the long wire itself (BUFx12f), and bounds skew at 35 ps. It was run
clean from the netlist (``make layout``, 3 min 17 s on eight threads).

===========================  ==============  =========  ===========================================
Stage                        Setup WNS       Hold       Other figures
===========================  ==============  =========  ===========================================
placement (ideal clocks)     -179.5 ps       -16.8 ps   65,962 cells, 11,556 um2, 66.1%
clock tree, after repair     +3.8 ps         +9.6 ps    76,231 cells, 967 LVT clock buffers, 6,759 hold cells
global route                 +7.1 ps         +9.7 ps    8,508 tracks over at first, 0 at the end
detailed route               +11.2 ps        +5.3 ps    4,621 violations to 0 in 8 iterations
ECO                          no change       no change  nothing left to mend
final                                                   79,385 cells, 12,694 um2, 11,958 HB delay cells
===========================  ==============  =========  ===========================================

Sign-off's timing group on the final views (``--only slack,electrical,clocks``):

::

   PASS  electrical   13 of 13 items passed, 220 s
   PASS  slack        36 of 36 items passed, 221 s
   PASS  clocks       16 of 16 items passed, 709 s
   figures: period_ns=0.68 setup_slack_ns=0.014188 hold_slack_ns=0.002292

Hold is +19.2 ps at SS and +13.7 ps at TT, but only +2.3 ps at FF, and the
flow's own extraction read 3 ps more than sign-off's. The project's clock
script on sign-off's parasitics gives 338.3, 257.8 and 213.9 ps of insertion
delay and 28.4, 27.2 and 27.9 ps of skew at SS, TT and FF.

In an earlier run, where hold repair still padded ends that already met, the
ECO inserted 469 cells and routed 937 nets again in 2.2 s with no router
violation, which shows the ECO stage at work. The final ECO changed nothing.

Not done: the flow's SDC times scan_en at the functional period, so repair
after the tree starts at -261 ps on the clock gates' SE pins. A written
multicycle for the scan enable would need a proof and was not added.
