Release 1.2
===========

Release 1.2 is the layout of run N. Run N is run L's netlist with the spare
stage of ``16_spare_cells.rst`` and the flow's extraction and ECO hold margin
of ``17_flow_extraction.rst``, built by ``make layout THREADS=8`` at commit
d772d84. It shares every stage up to the routed design with run M and
differs from it in the ECO, which inserted 9 hold buffers on sign-off's
extraction with a margin of 2.5 ps, where run M's inserted 86 on the layout
tool's extraction with 10 ps. Four runs on it decided the
release, all on the same final DEF (sha256 ``a90a898d5ef2afaa``).

Record run
----------

The whole sign-off run with ``--record`` (``signoff run
signoff/bislig_sce.toml -j 6 --record``) ran first, in the working build,
with the configuration of commit 588d0dd. It ran before ``make signoff``,
because the record check of every later run compares with the committed
``signoff.csv``, and the spare cells move the cell area by 2%. It took
51 minutes and ended:

::

   PASS  faults       10 of 10 items passed, 114 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS bislig_sce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Its verdict lines are in ``signoff_final.txt``, and ``signoff.csv`` was
committed at 4744a8f.

Rebuild from a clean checkout
-----------------------------

``make signoff THREADS=8 SIGNOFF_CORES=6`` ran on a fresh clone of commit
4744a8f with an empty build folder. Synthesis and every layout stage ran,
the spare stage among them, and the final DEF is byte for byte the record
run's, so the layout rebuilds exactly at 8 threads. The whole sign-off run
ended:

::

   PASS  faults       10 of 10 items passed, 110 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every one of the project's own checks then passed on the same layout: scan
shift over 17 chains, known state on the RTL and the final netlist, the
clock tree over all 18,136 sinks of clk at SS, TT and FF, the SLVT share,
the spare reach and the floorplan check. The whole ``make signoff`` took
53 minutes, beside the release run. Its verdict lines are in
``make_signoff_1_2.txt``, and those of the checks in ``checks_final.txt`` as
of commit a685586 (release 1.3 holds its own there).

Release run
-----------

The release run, ``signoff run signoff/bislig_sce.toml -j 6 --release``, ran
on run N's layout in a checkout of commit d7c4e33 with a copy of the working
build (without its sign-off and check folders), with ``signoff.csv`` of the
record run and ``signoff/pending`` empty. It took 42 minutes and ended:

::

   PASS  faults       15 of 15 items passed, 150 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS bislig_sce: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The faults check planted all fifteen fault cases of the configuration,
the five of the tile protocol model among them, and each failed as it must.
Its figures equal the record run's, and its voltage files give the IR map
and the drop table of the power grid description (``make grid-doc``, which
named run N from the records):

====  ================  ================  =======================  ================
Rail  Worst drop        At 1.25x power    Worst pin                Place (um)
====  ================  ================  =======================  ================
VDD   10.88 mV (1.55%)  13.61 mV (1.94%)  ``clkbuf_6_17_0_clk``    257.580, 186.570
VSS   8.35 mV (1.19%)   10.43 mV (1.49%)  ``clkbuf_leaf_347_clk``  211.032, 212.220
====  ================  ================  =======================  ================

The power is 131.8 mW at TT, 60.5 mW of it in the SRAMs at the
specification's estimate and 11.5 mW in the clock tree, on typical-only SRAM
views, so both rows are estimates. The verdict lines are in
``release_final_1_2.txt``.

Hand-off
--------

``make handoff THREADS=4`` then ran in the same checkout on the release
run's results and wrote every view from run N's layout, since none had a
record there. It ended with rc 0:

::

   handoff_check: SS clk to result_valid 530.8 ps late, 503.8 ps early; reg_clk to reg_ack 195.9 ps late, 178.0 ps early, into 5 fF
   handoff_check: TT clk to result_valid 399.0 ps late, 380.3 ps early; reg_clk to reg_ack 133.6 ps late, 124.6 ps early, into 5 fF
   handoff_check: FF clk to result_valid 324.6 ps late, 310.8 ps early; reg_clk to reg_ack 98.7 ps late, 94.0 ps early, into 5 fF
   handoff_compare: 68 paths agree with sign-off within 0.1 ps once the reference pin is counted

The reference pin of clk is ``g_lane[6].u_lane.weight_now[69]$_DFF_P_/CLK``
(321.0 ps at SS, 194.9 ps at FF), at most 0.71 ps from sign-off's mean at
any corner, and that of reg_clk ``u_reg_port.reg_rdata[5]$_DFFE_PP_/CLK``
(55.9 and 33.0 ps). ``make handoff-check-bad`` on the same views refused
both bad constraint files, one that sources the clock-arrival script and one
with the earliest register of clk as its reference pin (13.4 ps from the
mean), as it must. The spare cells are in the hand-off netlist, DEF and
GDS, and their open outputs and tied inputs add no port and no arc to the
Liberty views.

Figures
-------

=========================================  ====================  ====================
Figure (sign-off runs)                     Release 1.1 (run L)   Release 1.2 (run N)
=========================================  ====================  ====================
Cells as placed                            71,751                73,182
Spare cells                                none                  1,860 (242.3 um2)
Hold cells                                 5,160 (423.2 um2)     4,717 (403.4 um2)
Standard-cell area                         12,211 um2            12,452 um2
Wire length                                911,676 um            912,090 um
Power at the peak workload (TT)            131.8 mW              131.8 mW
Static IR drop, VDD / VSS                  1.60% / 1.32%         1.55% / 1.19%
Setup slack at SS                          +15.3 ps              +21.8 ps
Hold slack at FF / SS                      +5.1 / +13.2 ps       +2.9 / +12.2 ps
clk insertion delay, SS / TT / FF          333.9 / 256.3 /       345.7 / 259.9 /
                                           214.2 ps              212.0 ps
clk skew over every sink, SS / TT / FF     28.8 / 26.9 /         30.1 / 26.2 /
                                           28.8 ps               25.1 ps
SLVT share                                 17.8%                 17.0%
=========================================  ====================  ====================

Hold at FF fell by 2.2 ps, because the ECO now aims at 2.5 ps on
sign-off's own extraction instead of 10 ps on the layout tool's. The hold
cells are counted by ``make hold-report`` on the record run's netlist
(``hold_cells_1_2.txt``): 4,049 of them end on SRAM write data.

What was not run
----------------

The record run came before ``make signoff`` instead of after it, for the
reason given above. The release run and the clean rebuild ran side by side
at ``-j 6`` each, and the machine held both (at most 28 GB in use). The
metal-only ECO trial ran on the same base in a build of its own, and its
stage was run again in run N's build with the same result
(``18_metal_eco_trial.rst``). The landing checks (``bash .ci/run`` with an
empty home) ran on a clean clone of commit 5f7426f, whose scripts and
settings are the release's, and ended ``6 passed, 0 failed`` in 18 minutes,
with the same final DEF.
