Build stages keyed on content
=============================

The make rules used to judge the layout stages by file dates. A checkout laid
anew gave every source a new date, so the whole layout ran again, while a
changed flow setting left its stage alone, since the flow's own make rules do
not read the settings. A layout could thus be older than the settings that it
was reported under.

Each stage now runs through ``flow/stages.py``: synthesis, floorplan,
placement, clock tree, routing, final views and the ECO. A stage's digest
covers the content of its inputs (the netlist, the constraints, the scripts
that it runs, and each file that a setting names), the settings that it reads
from ``flow/config.mk`` and from the make command line, and the digest of the
stage before it. A stage is skipped when its digest equals the recorded one
and its outputs exist. Otherwise its outputs and those of the later stages
are removed, the earlier stages' files are dated after every input so that
the flow's date rules leave them alone, and the stage runs and records its
digest. Each setting of ``flow/config.mk`` belongs to the first stage that
reads it, and a setting that no stage claims stops the build:

::

   stages: no stage reads PLACE_PINS_SPREAD from .../flow/config.mk; add each to STAGE_VARIABLES
   make: *** [tools/layout.mk:96: layout-cts] Error 1

A changed setting
-----------------

The first trial against run I's overflow set a global-route adjustment for
M2 in a clone whose build folder was a copy of run I's. Synthesis ran again
because the clone's ``rtl/accumulator.sv`` differed from the one recorded,
but its netlist came out equal, so the floorplan kept its digest:

::

   stages: synth runs, as these changed: file rtl/accumulator.sv
   stages: floorplan is up to date (6717ae3a82c3)
   stages: place is up to date (d79bd286e4e0)
   stages: cts is up to date (d4245dd0663e)
   stages: route runs, as these changed: file flow/route_setup.tcl, setting ROUTE_ADJUSTMENT_M2
   stages: finish runs, as these changed: stage route
   stages: eco runs, as these changed: stage finish

A checkout with new dates
-------------------------

A fresh clone of commit c639f82, with its build folder a copy of run J's,
ran ``make layout`` in 12 s and ran no stage. Only the floorplan and flow
checks, which always run, read the layout again:

::

   stages: synth is up to date (9b544f54d435)
   stages: floorplan is up to date (482cc974e936)
   stages: place is up to date (0c4935130d31)
   stages: cts is up to date (425dbcd8eafc)
   stages: route is up to date (778d7ee2a779)
   stages: finish is up to date (0ee56636ab92)
   stages: eco is up to date (f9c0fd886efd)
   check_flow: all checks passed

Limits
------

The digest does not cover the tools' versions, the kit's files or the
platform's scripts, which the machine provides. ``make layout-stage``, which
reruns one step of the flow by hand, bypasses the records, and the stage
that holds the step must then be run again from a clean folder. The hand-off
views still follow file dates.
