Standalone hand-off constraints
===============================

Up to run G, ``make handoff`` wrote each mode's SDC by putting the shared
constraints in place of their ``source`` line. The result still sourced the
sign-off installation's clock-arrival script and called ``at_mean_arrival``
for every port budget, so an SoC timing session without that installation
stopped at the first budget.

Fix
---

``make handoff`` now times the routed netlist with its SPEF at SS and FF in
one session, reads the mode file there with the script, and writes the mode
with every budget resolved to ``-clock`` and ``-reference_pin``. The chosen
pin is the register clock pin nearest the mean arrival at both corners, and
the written file names it in a comment, with its arrivals, and keeps every
reason of the block's constraints. On run K:

::

   #   clk g_lane[0].u_lane.weight_now[79]$_DFF_P_/CLK (SS 315.3 ps, FF 192.3 ps)
   #   reg_clk u_reg_port.reg_rdata[13]$_DFFE_PP_/CLK (SS 57.2 ps, FF 33.7 ps)

The check reads both written files in a session that runs in a mount
namespace of its own, in which an empty read-only file system covers
``/opt/signoff``, and the session stops if that folder is not empty. It
times func and scan_shift at SS and FF, and func at TT, and for each
interface takes sign-off's worst input and output path under setup and hold
from the sign-off run's own per-endpoint slack. Each difference is split into
the part of the parasitics (the same path timed again on sign-off's SPEF)
and the part of the reference pin (one pin for both corners against sign-off's
pin at each corner), and the check fails on any rest over 2 ps.

Run K
-----

The first check on run K failed on one path:

::

   scan_shift SS     scan      out setup    2045.0   2055.7  -10.7   -9.5   +1.2   -2.4  NO REASON for -2.4; scan_en -> scan_out[8]
   handoff_compare: FAIL scan_shift SS scan out setup: no reason for -2.4 ps

The path runs from ``scan_en`` to a scan output, so both ends count from the
same reference pin, and the ``set_max_delay`` on ``scan_en`` fixes its
required time: only the launch moves with the pin, by -1.2 ps, where the
check had counted the output side, +1.2 ps. Hold on such a path does not move
at all. With that rule all 68 paths agree. An excerpt, in ps (hand-off slack,
sign-off slack, difference, parasitics, reference pin, rest):

::

   func       SS     load      in  setup      34.9     30.2   +4.7   +5.9   -1.2   -0.0  load_data[111] -> u_loader.beat[111]$_DFF_P_/D
   func       SS     load      out setup      94.7     95.1   -0.4   -1.6   +1.2   +0.0  u_loader.load_ready$_SDFF_PP0_/QN -> load_ready
   func       SS     result    in  setup      41.0     48.0   -7.0   -5.8   -1.2   +0.0  result_ready -> u_drain.u_data_gate.u_cell/ENA
   func       SS     result    out setup      94.9     88.8   +6.1   +4.9   +1.2   -0.0  u_drain.result_last$_SDFFE_PP0P_/QN -> result_last
   func       SS     register  in  setup    2166.2   2167.3   -1.2   -1.1   -0.1   +0.0  reg_req -> u_reg_port.request_toggle$_SDFFE_PP0P_/D
   func       SS     register  out setup    2151.7   2155.6   -3.9   -4.0   +0.1   -0.0  u_reg_port.reg_rdata[19]$_DFFE_PP_/QN -> reg_rdata[19]
   func       FF     load      in  hold        7.9      6.4   +1.5   +2.2   -0.7   +0.0  load_data[65] -> u_loader.beat[65]$_DFF_P_/D
   func       FF     result    out hold       57.7     57.3   +0.4   -0.3   +0.7   -0.0  u_drain.result_data[64]$_DFF_P_/QN -> result_data[64]
   scan_shift SS     scan      in  setup    1567.3   1634.1  -66.8  -65.6   -1.2   +0.0  scan_en -> u_acc_0_2.u_macro/ce_in
   scan_shift SS     scan      out setup    2045.0   2055.7  -10.7   -9.5   -1.2   -0.0  scan_en -> scan_out[8]
   scan_shift FF     scan      in  hold       12.1      8.5   +3.6   +4.3   -0.7   -0.0  scan_in[13] -> u_coord.rdata[96]$_DFF_P_/SI
   handoff_compare: 68 paths agree with sign-off within 2 ps once the parasitics and the reference pin are counted

``make handoff-check-bad`` shows the check failing on a file that still
sources the script and on a wrong reference pin:

::

   handoff_constraints: FAIL func SS: .../bad/source/func.sdc cannot be read: Error: func.sdc, 37 couldn't read file "/opt/signoff/sdc.tcl": no such file or directory
   handoff_compare: FAIL func SS: the reference pin of clk is -10.5 ps from sign-off's, which lies at the mean arrival

What stays open
---------------

The hand-off SPEF is the flow's extraction, and sign-off extracts its own
with via resistance on every cut. On the stream ports the two differ by up
to 6 ps, and on the path from ``scan_en`` to the enable of ``u_acc_0_2`` by
66 ps at SS, where the flow's SPEF is the slower, with 1.6 ns of slack
left. One reference pin serves all corners, and its early and late arrivals
differ from sign-off's pin by up to 2.1 ps. Only paths that sign-off lists as
an endpoint's worst can be compared.
