Accumulator write registers on the pin side
===========================================

Run I, the first layout with ``scan_en`` timed at the shift clock, routed
clean and met timing in the flow, but the flow check failed on the global
route:

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   check_flow: FAIL  overflow: the global route ends without overflow: 1 gcell edges over capacity

The edge lies at (251.9-252.5, 204.6-205.2) um, just inside the east edge of
``u_acc_2_2``. Over an SRAM, M1 to M4 are blocked and M5 and M7 run
vertically, so M6 is the only horizontal layer, and an M6 supply strap at
y = 205.06 um leaves six tracks in that row. Seven nets crossed it. Six were
outputs of accumulator write registers on their way to SRAM pins across a
macro: ``u_acc_2_2.wdata_q[81]`` sat at x = 277 um and drove the inverter
beside its pins at x = 234.7 um, and two of ``u_acc_3_0``'s registers sat in
``u_acc_2_2``'s pin channel. Only 306 of the 1,536 ``wdata_q`` registers were
in their own bank's pin channel (562 in run G). Each of their D nets fans out
to four banks in two columns and had 20 to 44 ps of slack at global route, so
timing-driven placement pulled the registers east toward the accumulate
adder. The other SRAM wrappers keep their registers on the pin side. A trial
with the M2 adjustment lowered to 0.15 moved the overflow to two edges at the
same place, and register spreading in global placement was ruled out.

Trials
------

Each trial put one region per bank over its pin channel in the floorplan.

=======  ===============================================  ==========  ==================  =================
Trial    Region holds                                     Overflow    Routed setup, hold  ECO setup, hold
=======  ===============================================  ==========  ==================  =================
run I    (no region)                                      1 edge      +7.9, +5.7 ps       +7.9, +5.7 ps
1        138 write registers a bank                       31 edges    +11.6, -4.2 ps      -56.3, +5.5 ps
2        the registers and the 137 inverters and buffers  none        +15.9, +6.7 ps      +15.9, +6.7 ps
         between them and the SRAM's pins
=======  ===============================================  ==========  ==================  =================

Detailed placement keeps every other cell out of a region, so in trial 1 the
inverters between each register and its pin were pushed to the channel ends,
and each bit's wire left the channel and came back. Trial 2 adds those cells,
found by walking back from each input pin of the SRAM. Every ``wdata_q``
register then sits in its own channel. Wire length rose about 5%, to
1,098,523 um, and repair at global route added 5,934 hold buffers against
3,094, while the final layout holds fewer repair buffers in all (14,952
against 17,207). A repeat of trial 2 gave identical figures. The slacks are
the flow's own.

Run J, the clean run with trial 2 committed, then failed sign-off on two
checks that the trials had not run:

::

   fail slew/func/TT: 83.651 ps (at most 60), u_acc_3_1.wdata_q[58]$_DFF_P_/CLK; 117 of 18184 pins over
   fail drop/VDD: 3.2134 % (at most 2.4), 22.5 mV at clkbuf_leaf_197_clk (207.9, 214.65)

The tree's leaf buffers, like repair's buffers, join no region, and the
detailed placer keeps them out of one. The leaf buffers of the write
registers were therefore pushed to the channels' north ends, where they drove
long wires into the channel, and one of them stood at the end of the top row
above ``u_acc_2_0``, the worst place on the supply rails. By the time the
tree is built the registers are placed, so the clock tree setup now destroys
the regions first, and later buffers may stand in the channels beside the
registers.
