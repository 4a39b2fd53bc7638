Scan outputs in functional mode
===============================

The project's four-state check of run F's final netlist failed:

::

   FAIL known state, netlist: failed=2459 unknown=2459 read_faults=0 clk_cycles=2353 reg_clk_cycles=400

Only scan outputs were unknown. Chains 0, 11 and 12 ended on SRAM read
registers and stayed unknown, and chains 6, 8 and 16 ended on register-port
holding registers and were unknown until the first access. None of these
registers has a reset, and in functional mode a scan output shows the last
register of its chain.

Ending each chain on a register with a reset was tried first: the stitch
stopped with FLW-0742, because some bands of the lanes hold no such register.
Run G instead ends each chain in an AND gate with scan_en, added by the
stitch. The gate holds the output at 0 in functional mode and passes the
chain while shifting. The flow's SDC leaves scan_en free, so the first route
showed a path from scan_en to scan_out[16] at -678 ps, timed across the two
clocks. No such path is ever clocked, and a false path from scan_en to the
scan outputs, with its reason, went into that SDC only; the sign-off modes
hold scan_en by case analysis.

=====================================  ===========  ===========
Figure                                 Run F        Run G
=====================================  ===========  ===========
known state, netlist                   FAIL         PASS
scan shift, 17 chains                  PASS         PASS
setup slack (sign-off)                 +13.4 ps     +11.1 ps
hold slack (sign-off)                  +7.8 ps      +6.9 ps
clock insertion delay, SS              345.5 ps     354.7 ps
clock skew, SS                         40.6 ps      31.7 ps
IR drop, worst rail                    2.26%        2.06%
standard cells                         79,606       78,328
=====================================  ===========  ===========

The layout moves between runs with any change of the flow's inputs, which
accounts for the small changes in slack, skew and drop. A sign-off run of
run G with the feed points of the east bump column removed (108 a rail in
place of 114) gave 2.06% as well, so the seventh column is margin.
