Release 1.4
===========

Release 1.4 adds the compact derivative, the layout of run C14, beside the two
grades of release 1.3 (runs R and T), which it leaves as they were. Run C14
is run C13 of ``24_compact_derivative.rst`` with one change to the ECO, and is
built by ``make GRADE=compact layout THREADS=8``.

Run C14
-------

A sign-off run of groups on run C13's layout passed every group but one:

::

   FAIL  electrical   12 of 13 items passed, 340 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: reg_rst_n

The flow puts a buffer on every port at placement, and the repairs may take
one out where it does not pay for timing. In run C13 the buffer of
``reg_rst_n`` had become a repair buffer by the end of placement and was gone
after routing, so the port met its two synchronisers' first stages alone.
In runs R and T every input port reaches only buffers, delay cells or
inverters. The ECO now inserts a buffer on each input port that reaches any
other cell, before its repair. In run C14 it buffered ``reg_rst_n`` alone,
and the same groups then passed (setup +23.5 ps at SS, hold +2.7 ps at FF by
sign-off). In runs R and T it buffers nothing, and their ECO stages rebuilt
their final DEFs byte for byte.

Rebuild and record from a clean checkout
----------------------------------------

``make GRADE=compact signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record``
ran on a fresh clone of commit 18d4ddc with an empty build folder. Synthesis
and every layout stage ran, and the final DEF equals the working build's
(sha256 ``6c241c1f1d8e3edf``). It took 50 minutes and ended:

::

   PASS  faults       10 of 10 items passed, 107 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bislig_sce_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every one of the project's own checks passed: scan shift over 17 chains,
known state on the RTL and the final netlist, the clock tree over all 18,136
sinks (333.9 ps of insertion delay and 30.3 ps of skew at SS), the SLVT share
(19.11%), the spare reach and the floorplan check. The verdict lines are in
``signoff_final_compact.txt`` and ``checks_final_compact.txt``, and the
clone's ``signoff.csv`` gave the derivative's rows.

On a fresh clone of commit 18d4ddc, ``make layout`` (whose ECO stage ran
again, since the ECO script changed) and ``make GRADE=1550 layout`` (every
stage) rebuilt runs R and T:

==========  ======  ==========================  ============================
Level       Layout  6_final.def (sha256)        Input ports buffered by ECO
==========  ======  ==========================  ============================
1.47 GHz    run R   ``f7bf8b48b1724411``        none
1.55 GHz    run T   ``3f716dc7fafd8e13``        none
Compact     C14     ``6c241c1f1d8e3edf``        ``reg_rst_n``
==========  ======  ==========================  ============================

Release run
-----------

``signoff run signoff/bislig_sce_compact.toml -j 6 --release`` ran in the
clone of the record run, pulled to commit 6cf3faf, which holds the
derivative's recorded rows, with ``signoff/pending`` empty. It took
43 minutes and ended:

::

   PASS  faults       15 of 15 items passed, 153 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The verdict lines are in ``release_final_compact.txt``. Its drop table and
IR map, printed by ``make GRADE=compact grid-doc`` on this run, are in the
grid description, and ``make GRADE=compact hold-report`` on its netlist
counted 5,126 hold cells (``hold_cells_1_4_compact.txt``).

Hand-off
--------

``make GRADE=compact handoff`` in the same clone wrote every view into
``build/compact/handoff/`` and read the abstract and the three timing views
back. Its constraint check first failed in two ways that the compact
derivative brought out, and the check was mended at commits 7a96213 and
2a9f923:

- ``sign-off lists no path for register in hold`` in all five sessions. The
  check takes, for one input and one output of each interface, the path
  that sign-off lists at each end, and sign-off lists each end's worst path.
  At every end that the register port's inputs reach, the hold register's
  own enable loop is worse than the input, so no hold path from those inputs
  is listed. The check now reports such a hold path as not compared, where
  the setup path of the same inputs, with the same reference pin, is
  compared, and still fails where that is missing too.
- ``scan_shift SS scan out setup: no reason for -0.98 ps`` (and -0.12 ps at
  FF), on ``scan_en`` to ``scan_out[16]``. ``scan_en`` has an input delay on
  clk and on reg_clk, the path's required time is fixed by
  ``set_max_delay``, and the path launched from clk's reference pin, 0.92 ps
  later than sign-off's at SS, while the check counted reg_clk's. It now
  takes the launch clock's reference pin for a path from an input port to an
  output.

The check then ended:

::

   handoff_compare: 63 paths agree with sign-off within 0.1 ps once the reference pin is counted; 5 not compared, since sign-off lists no such path

The mended check was run again on release 1.3's hand-off views of run R and
run T (``make handoff-constraints`` and ``make GRADE=1550
handoff-constraints`` in their release clones, pulled to 2a9f923), and both
ended as in release 1.3, with nothing left uncompared:

::

   handoff_compare: 68 paths agree with sign-off within 0.1 ps once the reference pin is counted

``make compare-compact`` held the abstract to run R's (``compare_compact_1_4.txt``):

::

   compare_abstracts: PASS smaller outline; 385 pins with the same names, directions, uses and layers, the signal pins with the same shape sizes on the same edges in the same order

``make compare-compact-bad`` showed it failing on a copy of the derivative's
abstract with two west pins exchanged (``FAIL ... in order along the west
edge``) and on run R's abstract held to itself (``FAIL ... in outline
size``).

Correction to the final DEF's hash
----------------------------------

The compact derivative's final DEF was first given here and in the README as
sha256 ``7fdaa89e7b66bb85``. No build wrote a file with that hash. The record
run's own ``report.json`` lists ``6c241c1f1d8e3edf`` for
``build/compact/layout/results/asap7/bislig_sce/eco/6_final.def``, and the
working build, the clone of the record and release runs and later fresh
clones of 18d4ddc and ba4d696 all hold that file, so the first figure was
copied wrongly into the notes that these records were written from. The
layout does not depend on the machine, and the figures of the release are
those of ``6c241c1f1d8e3edf``.

A level's hash is taken as the first 16 hexadecimal digits of the sha256 of
its final DEF (``eco/6_final.def`` under the level's build folder), which must
equal the entry for that file under ``inputs`` in the ``report.json`` of the
sign-off run that the figures come from.

