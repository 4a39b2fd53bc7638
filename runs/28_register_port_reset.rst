A register access across reg_rst_n alone
=========================================

Release 1.7 mends the register port, whose handshake performed a request
twice when ``reg_rst_n`` alone fell while the request was in flight, and
lays out the three levels again from the mended RTL with the settings of
release 1.6.

The fault
---------

With a one-voxel tile loaded, VOXEL_COUNT = 1 and ``result_ready`` high, a
write of CONTROL = 0x1 held until ``reg_ack``, and ``reg_rst_n`` pulled low
for 16 ns about 4.6 ns after ``reg_req`` rose, the block ran two tiles and
sent six result beats, then one ``reg_ack``. With ``result_ready`` low the
second start came during the first tile's drain and was refused, so
STATUS.start_error was set although the start had run.

``reg_rst_n`` was synchronised into both domains, and its synchronised
copies cleared the request toggle, the spent flag, the acknowledge mirror
and the synchroniser stages on both sides. The core, which ``reg_rst_n``
alone does not reset, had already performed the write before the reset
reached its side, and once the reset ended ``reg_port`` saw the held
``reg_req`` as a new request. After ``rst_n`` that second take is harmless,
because the reset has returned every register to its reset value, but
after ``reg_rst_n`` alone it doubles the access. An error clear performed
twice can also clear an error that arose between the two.

The mend
--------

``rst_n`` still clears both sides of the handshake. ``reg_rst_n`` now passes
a synchroniser into the reg_clk domain alone (``u_core_reg_reset`` is gone).
There it holds ``reg_ack`` low and blocks new requests, while the toggles,
the spent flag and the acknowledge synchroniser keep running, so a request
already taken is performed once. Its acknowledge waits in the mirror
(``acknowledge_seen`` holds while the reset is on) and is raised once the
reset ends, if ``reg_req`` has stayed high since the take. A request whose
``reg_req`` falls before its acknowledge, which only a reset allows, is
marked (``request_dropped``): its acknowledge is consumed without
``reg_ack``, and the next request is taken once the access in flight has
ended. The register port gains one flip-flop and loses the two of the
removed synchroniser.

Before the layouts, a small bench of ``reg_port`` alone swept the reset over
34 offsets of the access, with ``reg_req`` held and dropped. With it held,
every case performed the write once and acknowledged it once with
``reg_req`` high; with it dropped, the write was performed at most once and
no ``reg_ack`` came with ``reg_req`` low. That bench was a scratch check and
is not in the tree; the project's testbench and protocol model below carry
the rule.

Tests
-----

The bench's ``reg_reset`` run writes CONTROL.start with ``reg_rst_n`` alone
falling in each ``reg_clk`` cycle of the access, with the drain free and
stalled, with ``reg_req`` held, dropped as the reset falls (a read of ID
follows at the release), and held from its ``reg_ack`` through the reset.
On the previous register port it failed:

::

   ERROR at 14987.054 ns: start held, reg_rst_n in cycle 0, drain free: 6 result beats for a tile of 3
   ERROR at 5491.054 ns: reg_ack after reg_rst_n in cycle 5 for a request acknowledged before it
   BENCH FAIL (10 errors)

The unchanged bench also failed the mended port once (``no reg_ack for the
request after the reset in cycle 5``): a ``reg_ack`` on the last edge before
the reset went unnoticed, and the bench waited for the old second take. Its
register-transfer case now follows the new rule. On the mended RTL every
run passes (sign-off's bench group, ``PASS bench 15 of 15 items passed``).

The tile-protocol model follows the mended port, and its check "request
taken twice" now allows a second performance only when ``rst_n`` ended
between the two. The previous rule, as configuration
``tile_reg_reset_clears``, fails on it:

::

   PASS tile: 2204208 states in 110 s
   PASS tile_drop: 2037856 states in 54 s
   PASS tile_reg_reset_clears: fails as it should, assertion request taken twice, after 690472 states in 12 s
   MODEL PASS tile_protocol

The configuration is a release fault of every level's sign-off
configuration.

The three levels
----------------

Each level was laid out again from the mended RTL with its release 1.6
settings. The unit plans lost the removed synchroniser's name, and nothing
else of the floorplans, pins, bumps, grids, spare plans, modes, constraints
or budgets changed. Setup and hold below are the ECO's per-mode report on
the flow's extraction (``6_final_mode_slack.rpt``), setup at SS and hold at
FF, and power is sign-off's power check at TT on the locked workload.

=====  ==============  ==========================================================  ========  =======  ========  =======
Run    Level           Change                                                      Setup SS  Hold FF  Power mW  SLVT
=====  ==============  ==========================================================  ========  =======  ========  =======
U1     1.47 GHz        release 1.6's settings                                      +10.46    +2.95    126.76    n/a
U2     1.47 GHz        U1 with the flip-flops sized down in the ECO                n/a       -2.68    n/a       n/a
U3     1.47 GHz        U1 with the flip-flops sized down at global route           +10.75    +3.02    126.42    n/a
U4     1.47 GHz        U3 with the logic sized down too                            n/a       n/a      n/a       n/a
C23    compact         release 1.6's settings                                      +10.78    +4.48    126.68    n/a
C24    compact         C23 with the flip-flops sized down at global route          +10.26    +4.15    126.23    n/a
V1     1.55 GHz        release 1.6's settings                                      +16.75    +2.85    n/a       28.26%
V2     1.55 GHz        V1 with threshold-voltage recovery at 6 ps                  +6.00     +2.85    n/a       4.71%
=====  ==============  ==========================================================  ========  =======  ========  =======

Runs U3, C23 and V2, built again from a clean clone, are the released runs
U, C23 and V.

Run U1 drew 1.13 mW more than run Qt, the 1.47 GHz grade of release 1.5
(125.63 mW), and missed the grade's goal of 126.0 mW. ``make
power-classes`` put the difference in the flip-flops, the accumulator and
the other logic. Setup repair behind the tree and the global routes had
sized 2,952 of the 18,183 flip-flops above size 1, against 710 in run Qt:
``RSZ-0051 Resized 34217 instances: 4771 up`` behind the tree and
``Resized 11583 instances: 4390 up`` behind the global routes, most on
paths that met. Run U2 sized them back down in the ECO, but the ECO routes
every net of a changed cell again, the clock leaves among them, and hold
fell to -2.68 ps after the reroute (``eco: after the repair``, ``worst
slack min -2.68``), so it was stopped. Run U3 does it in the global route's
hook, before detailed routing, where the clock nets are routed to the
final cells and the ECO repairs hold behind them: 2,848 of 2,909 flip-flops
went down (``register_size_recovery: 2848 of 2909 flip-flops sized
down``), the flip-flops drew 27.50 mW against 28.00, and the grade 126.42
mW. Run U4 sized the logic down the same way, 7,787 more cells, and left
-6.80 ps on neighbouring paths after the take-back, so its check took every
change back, as release 1.5's trial of such a pass had.

=================================  ==========  ==========  ==========
Power at the peak workload (mW)    Run Qt      Run U1      Run U3
=================================  ==========  ==========  ==========
Flip-flops                         27.86       28.00       27.50
Clock tree buffers                 8.96        9.12        9.12
Repair buffers                     3.26        3.46        3.45
Other logic                        21.25       21.79       21.93
Accumulator with its wrappers      15.56       16.18       16.13
All                                125.63      126.76      126.42
=================================  ==========  ==========  ==========

Against run Qt, run U3 still draws 0.79 mW more, most of it in the
accumulator's logic and wire (0.56 mW), which the mend does not touch: the
new netlist was placed differently, and the grade's goal, which run Qt met
by 0.37 mW, is missed by 0.42 mW.

Run C24 sized the compact derivative's flip-flops down the same way (2,271
of 2,415) and drew 126.23 mW against run C23's 126.68 mW, but its sign-off
run failed the electrical check: 18 pins behind flip-flops that had gone
down to size 1 reached 0.345 ns of slew at SS against the limit of
0.32 ns (``fail slew/func/SS: 18 pins over; worst _105263_/A1 0.3446 ns``;
the worst is driven by ``u_probe.key_tag[55]``, an SDFHx1 with five loads).
The size check reads slack alone, so the derivative keeps the sizes that
repair chose, and run C23 is released; its goal, open since release 1.6 at
126.83 mW, is missed by 0.68 mW.

Run V1, the 1.55 GHz grade, ended with 28.26% of its cells SLVT, over the
limit of 28% (run T 21.1%), and the project's SLVT check failed in
sign-off's faults group (``FAIL slvt share: 20697 of 73226 standard cells
are SLVT, 28.26% against 28%``). The grade had no threshold-voltage
recovery; run V2 recovers it behind the ECO wherever every path keeps 6 ps,
1 ps beyond the grade's setup aim of 5 ps, and ends at 4.71% SLVT.

Sign-off
--------

Each level was built again by ``make signoff THREADS=8 SIGNOFF_CORES=6
SIGNOFF_ARGS=--record`` (with its ``GRADE``) on a fresh clone with an empty
build folder, and each final DEF equals the working build's: run U
``5da6e082839d32f1`` and run V ``73fa6aee45b8925c`` from 8cad4e1, run C23
``dc07662a07f58969`` from c681a75. The verdict lines are in
``signoff_final*.txt`` and the project's checks in ``checks_final*.txt``:

::

   SIGNOFF OPEN bislig_sce (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF PASS bislig_sce_1550: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
   SIGNOFF OPEN bislig_sce_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

The open item of runs U and C23 is the power goal (126.42 and 126.68 mW
against 126.0 mW), each a row of ``signoff/pending``. Run C24's sign-off
run failed the electrical check as above, and run U1's, before the pending
row, failed the goals. The release runs on runs U, V and C23 passed the 16
faults, the six of the tile-protocol model among them, and the 22 recorded
figures; run V's ended ``SIGNOFF PASS bislig_sce_1550: 30 passed``, and run
U's and run C23's failed the power goal alone, since the release bars allow
nothing open.

==========================  ===============  ===============  ===============
Figure (sign-off)           Run U            Run V            Run C23
==========================  ===============  ===============  ===============
Setup at SS                 +11.0 ps         +6.0 ps          +11.0 ps
Hold at FF                  +1.9 ps          +2.9 ps          +4.4 ps
Power at the peak workload  126.42 mW        138.91 mW        126.68 mW
SLVT                        5.2%             4.7%             4.1%
Hold cells                  4,379            3,969            4,140
clk insertion / skew at SS  346.2 / 33.2 ps  340.0 / 29.6 ps  321.9 / 35.5 ps
Static IR drop, VDD / VSS   1.65 / 1.38%     1.54 / 1.33%     1.67 / 1.35%
==========================  ===============  ===============  ===============

Run U keeps 1.9 ps of hold at FF against the ECO's aim of 2.5 ps; the flow
read 3.0 ps on the same extraction, 1.1 ps better than sign-off, which is
more than release 1.5's correlation found on run Qt (0.81 ps on run R).

Not done
--------

``make unit-spread UNIT_ARGS=--check``, ``make layout-correlation`` and the
metal-only ECO's trial were not run on the release 1.7 layouts. The trial's
change file is written in run R's net names and last ran at 02bf5f3. The
flip-flop sizing reads slack and hold alone, not slew, which is why the
compact derivative does not use it.
