Fault cases in sign-off
=======================

Both release runs judged the faults check of sign-off not applicable,
because the sign-off configuration listed no fault. The bad inputs of the
project's own checks ran only as make targets, by hand. Two of them were
weak. The flow check's bad input ran on the routed design before the ECO,
which fails that check on hold with no fault planted (11 ends, worst
-5.87 ps on run L), so it could not have passed. The known-state check of
the final netlist had no bad input at all.

Fix
---

Each bad input is now a ``[[fault]]`` entry of the sign-off configuration,
whose build damages a copy of the project and its build and whose command is
the unchanged check. The floorplan and flow faults are planted in the
copied DEF files, reports and logs by an edit file, and the flow faults go
into the ECO's final views, which pass the flow check clean. A new netlist
fault feeds the ``result_valid`` flip-flop from its own output. The five
faults of the tile protocol model are switched on in the model's constants,
and ``make model`` can now check the ``tile`` configuration alone. The clock
case reads the flow's extraction, because a copy holds no sign-off run's
parasitics.

Runs
----

Both runs used run L's layout (final DEF sha256 ``f87cfc95814c8086``) and
``signoff run signoff/bislig_sce.toml --only faults -j 2``. The sign-off
command refuses ``--only`` together with ``--release`` ("a release runs
every check: drop --only"), so the five release-only model cases were run
once with their release flags taken out of the configuration:

::

   PASS  faults       13 of 13 items passed, 263 s

With the configuration as committed, the eight other cases ran alone:

::

   PASS  faults       8 of 8 items passed, 161 s
           note: 5 faults are planted only at a release

Each case costs a clean run of its command, made once for all cases with
the same command, and a planted run. The times are from the first run and
include copying the project, about 370 MB of built files per copy.

==========================  ==================================  =============  ===========
Case                        Command                             Clean run      Planted run
==========================  ==================================  =============  ===========
``broken_chain``            ``check-scan``                      19 s, once     12 s
``scan_enable_cut``         ``check-scan``                      for both       24 s
``unreset_control_flop``    ``check-xcheck-rtl``                1 s            1 s
``unreset_netlist_flop``    ``check-xcheck-netlist``            6 s            12 s
``clock_skew``              ``check-clock-corner`` at SS        52 s           54 s
``slvt_share``              ``check-slvt``                      5 s            12 s
``misplaced_floorplan``     ``layout-check``                    5 s            4 s
``flow_faults``             ``layout-check-flow``, ECO views    3 s            6 s
``tile_*`` (five cases)     ``make model``, ``tile``            158 s, once    3 to 4 s each
==========================  ==================================  =============  ===========

The clock case on the flow's parasitics passed clean with 30.5 ps of skew
at SS and failed planted with
``insertion delay 526.4 ps over 380 ps, skew 229.0 ps over 60 ps``.

What was not run
----------------

No ``--release`` run has planted the model cases with the configuration as
committed, and ``make signoff`` was not run again. The hand-off constraint
check's bad inputs and the two faulty configurations of the accumulate
loop model are not listed, for the reasons given in Project checks
(section Fault cases).
