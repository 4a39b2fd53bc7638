Release 1.3
===========

Release 1.3 holds two speed grades of the block: the 1.47 GHz grade, which is
the layout of run R, and the 1.55 GHz grade, which is the layout of run T.
Run R is run N's routed design with the ECO that reads the constraints again
behind the routed trees (see ``21_final_checks_extraction.rst``), and run T
is the grade's last run of ``22_speed_grade_1550.rst``. Both are built by
``make layout THREADS=8``, run T with ``GRADE=1550``.

Rebuild and record from clean checkouts
---------------------------------------

``make signoff THREADS=8 SIGNOFF_CORES=6 SIGNOFF_ARGS=--record`` ran on a
fresh clone of commit f16ac53 for run R, and ``make GRADE=1550 signoff``
with the same settings on a fresh clone of commit dd86abb for run T, each
with an empty build folder. The sign-off command takes a record and a
release in runs of their own, so these runs wrote the record and the
release runs came after them. Synthesis and every layout stage ran in each,
and the final DEFs equal those of the working builds byte for byte:

==========  ======  ==========  ==========================  ===================
Grade       Layout  Commit      6_final.def (sha256)        Time of make signoff
==========  ======  ==========  ==========================  ===================
1.47 GHz    run R   f16ac53     ``f7bf8b48b1724411``        52 min
1.55 GHz    run T   dd86abb     ``3f716dc7fafd8e13``        53 min
==========  ======  ==========  ==========================  ===================

They ended:

::

   PASS  faults       10 of 10 items passed, 125 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

   PASS  faults       10 of 10 items passed, 107 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bislig_sce_1550: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every one of the project's own checks passed on each: scan shift over 17
chains, known state on the RTL and the final netlist, the clock tree over
all 18,136 sinks at SS, TT and FF, the SLVT share, the spare reach and the
floorplan check. The verdict lines are in ``signoff_final.txt``,
``signoff_final_1550.txt``, ``checks_final.txt`` and
``checks_final_1550.txt``, and each clone's ``signoff.csv`` gave its grade's
rows. Run R's 20 figures equal run N's to the six digits that the record
keeps. Between the two clones the grade gained its pin plan and the
synthesis fix; ``make layout`` at dd86abb rebuilt run R's synthesized
netlist, final netlist and final DEF byte for byte, so run R's runs stand.

Release runs
------------

``signoff run signoff/bislig_sce.toml -j 6 --release`` ran in run R's clone,
pulled to commit 204eeec, and ``signoff run signoff/bislig_sce_1550.toml -j 6
--release`` in run T's, pulled to commit ece6001, each with
``signoff/pending`` empty and into its grade's sign-off folder. They ended:

::

   PASS  faults       15 of 15 items passed, 204 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

   PASS  faults       15 of 15 items passed, 177 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce_1550: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Their verdict lines are in ``release_final.txt`` and
``release_final_1550.txt``. Per corner, the worst of func and scan_shift:

==========================  ========================  ========================
Slack (ps)                  Run R, 0.680 ns           Run T, 0.645 ns
==========================  ========================  ========================
Setup SS / TT / FF          +21.8 / +119.7 / +172.3   +18.2 / +120.1 / +159.3 
Hold SS / TT / FF           +12.2 / +10.5 / +2.9      +14.8 / +10.3 / +2.7     
==========================  ========================  ========================

Run T's power at the peak workload is 139.0 mW at TT, where run R's is
131.8 mW, and the workload ran clk at 0.646 ns, the bench's nearest
picosecond half period to 0.645 ns. The static drop is 1.55% (10.8 mV) on VDD and 1.72% (12.1 mV) on VSS, 1.94% and 2.15% at 1.25 times the power, against
run R's 1.55% on VDD and 1.19% on VSS. Both are estimates, on the
specification's SRAM power and typical-only SRAM views.

Hand-off
--------

``make handoff`` in run R's clone and ``make GRADE=1550 handoff`` in run T's,
each on its release run, wrote and read back every view, into
``build/handoff/`` and ``build/1550/handoff/``. Both constraint checks
ended ``68 paths agree with sign-off within 0.1 ps once the reference pin is
counted``. Run R's views read back as run N's did (clk to ``result_valid``
530.8 ps late at SS), and run T's:

::

   handoff_check: LEF 325.620 x 217.080 um, 383 signal pins (by layer: M5 1 M6 191 M4 191)
   handoff_check: clk at 645 ps, reg_clk at 4000 ps, from constraints/1550/handoff.sdc
   handoff_check: SS clk to result_valid 530.2 ps late, 500.3 ps early; reg_clk to reg_ack 233.0 ps late, 210.0 ps early, into 5 fF
   handoff_check: TT clk to result_valid 388.3 ps late, 371.2 ps early; reg_clk to reg_ack 154.9 ps late, 143.3 ps early, into 5 fF
   handoff_check: FF clk to result_valid 307.8 ps late, 296.8 ps early; reg_clk to reg_ack 111.6 ps late, 105.4 ps early, into 5 fF

``make compare-grades`` then held run T's abstract to run R's
(``compare_grades_1_3.txt``):

::

   Pins by layer         M4 191, M5 1, M6 191, M9 2      M4 191, M5 1, M6 191, M9 2      same
   Pin shapes            485                             485                             same
   Obstructions          15 layers, 15 shapes            15 layers, 15 shapes            same
   compare_abstracts: PASS outline and 385 pins equal; obstructions and other statements equal

Nothing in the two abstracts differs. What differs between the grades is in
the other views: the netlist and its scan order, the parasitics, the timing
views and their arcs, the clock arrivals that the SDC files' reference pins
stand for, and the power and IR drop.

Run S
-----

Run S, the grade's layout before the pin plan and the synthesis fix, was
also signed off from a fresh clone of f16ac53 (``SIGNOFF PASS
bislig_sce_1550: 29 passed`` with ``--record``) and released in it at
204eeec (``SIGNOFF PASS bislig_sce_1550: 30 passed``). Its hand-off first
stopped, because the hand-off constraint script did not expand a mode file
that sources the shared constraints from the folder above, and wrote every
view once that was fixed. The comparison of its abstract with run R's then
failed on 375 pins, which is why run T replaces it.

Not done
--------

Release 1.2's commit was not built again in this release. The metal-only
ECO's trial ran again on run R with ``make eco-trial`` (frozen, lvs, equiv,
electrical, slack, routing and drc pass, 27 nets rerouted and no other, and
the clock check counted 18,137 sinks), so the trial's change file also
holds for run R. The 1.55 GHz grade has no ECO trial of its own, since the
trial's configuration names the 1.47 GHz grade's build folder.
