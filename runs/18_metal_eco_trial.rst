Metal-only ECO trial
====================

The trial proves the metal-only ECO stage on run N, the layout of release
1.2 (final DEF sha256 ``a90a898d5ef2afaa``, built from commit d772d84). It is
not released, and its RTL is not merged into ``rtl/``. The patch in
``tests/eco/trial.patch`` adds STATUS bit 10, ``result_stall``, which is set
in every cycle in which ``result_valid`` is high and ``result_ready`` low,
and cleared like the error bits by a write of CONTROL with bit 1 set, or by
the core reset. ``make synth-eco`` synthesized the patched copy as the
reference (60,601 cells), and ``tests/eco/trial.eco`` wires the same
function into spares by hand.

The change
----------

The flag register sits by the result port, where its set condition arises,
and its read path sits by the register file, 277 um to the west. The error
clear travels east and the flag travels west through spare buffers of two
clusters on the same row. Two nets of the base were cut or rejoined: the
data pin of ``u_csr.csr_rdata[10]`` now takes the OR of its old data and
the flag under the STATUS select, and the flag's next state reads the
existing nets of ``result_ready`` (inverted), ``result_valid``, the core
reset (inverted) and the error clear (inverted).

==================  ===================  ===================  =============================================
Spare               Cell                 Place (um)           Role
==================  ===================  ===================  =============================================
spare_36_and2_0     AND2x2_ASAP7_75t_R   289.494, 107.460     set: ``result_valid`` and not ``result_ready``
spare_36_nor2_0     NOR2x1_ASAP7_75t_R   290.628, 106.920     hold: flag and not clear
spare_36_oai21_0    OAI21x1_ASAP7_75t_R  289.386, 108.000     not (set or hold) and not reset
spare_36_inv_0      INVx2_ASAP7_75t_R    289.764, 106.920     next state
spare_36_sdf_0      SDFHx1_ASAP7_75t_L   289.818, 107.730     flag register, on ``clknet_leaf_279_clk``
spare_36_bufx4_0    BUFx4_ASAP7_75t_R    291.168, 108.000     flag westward
spare_31_buf_0      BUFx2_ASAP7_75t_R    184.842, 108.540     flag westward
spare_27_buf_0      BUFx2_ASAP7_75t_R    99.738, 108.540      flag westward
spare_23_inv_1      INVx2_ASAP7_75t_R    14.364, 106.920      flag in true polarity
spare_23_ao22_0     AO22x1_ASAP7_75t_R   14.202, 107.190      read data bit 10
spare_23_inv_0      INVx2_ASAP7_75t_R    13.176, 106.920      error clear from its inverted net
spare_23_bufx4_0    BUFx4_ASAP7_75t_R    14.580, 108.000      clear eastward
spare_27_bufx4_0    BUFx4_ASAP7_75t_R    99.684, 108.000      clear eastward
spare_31_bufx4_0    BUFx4_ASAP7_75t_R    184.788, 108.000     clear eastward
==================  ===================  ===================  =============================================

Fourteen spares were used, one flip-flop and thirteen gates, in clusters 23,
27, 31 and 36.

The stage
---------

``make layout-metal-eco METAL_ECO_BASE=<base> ECO_CHANGE=tests/eco/trial.eco``
joined 37 pins and cut one, and routed the 27 changed nets incrementally
with the other wires in place. The comparison with the base and the route
checks of the final views ended:

::

   metal_eco: 14 spares used, 27 nets changed
   metal_eco_compare: cells and fill: 203415 in the base, 0 differ
   metal_eco_compare: 27 nets rerouted: 27 of the 27 changed nets and 0 others
   check_flow: ok    opens: the wiring has no opens
   check_flow: ok    drc: no router DRC violation
   check_flow: ok    setup: no negative setup slack
   check_flow: ok    hold: no negative hold slack

The router moved no other net, so holding the other wires as special nets in
a separate session was not needed. The stage was run again by ``make
layout-metal-eco`` in the build of run N itself and wrote the same final DEF
byte for byte. Sign-off's frozen check counted the same
27 rerouted nets. ``make layout-metal-eco-bad`` refused all five bad change
files of ``tests/cases/`` before routing.

Sign-off
--------

``signoff run signoff/bislig_sce_eco_trial.toml --only
frozen,equiv,routing,lvs,drc,electrical,slack -j 3 --out build/signoff/eco_trial``
ran on the stage's views, with ``[frozen]`` starting from the base DEF and
holding its base layers, pins, outline and the layers V7 to M9. It printed:

::

   PASS  frozen       7 of 7 items passed, 150 s
   PASS  lvs          7 of 7 items passed, 255 s
   PASS  equiv        6 of 6 items passed, 484 s
   PASS  electrical   13 of 13 items passed, 656 s
   PASS  slack        36 of 36 items passed, 659 s
   PASS  routing      6 of 6 items passed, 1122 s
   PASS  drc          3 of 3 items passed, 2506 s
           note: the deck ran on 146 of the die's 726 windows; --seed draws others
   SIGNOFF PARTIAL bislig_sce_eco_trial (not signed off): 7 passed; not run: lock, design, bench, ...

Equivalence matched 18,185 registers of the patched synthesis, the flag
among them, and proved their next states, clocks and resets, with
``scan_en`` at 0. The frozen check counted no cell added, removed, resized
or moved and 27 nets rerouted.

Slack of the changed paths, from sign-off's timing in func (ps):

======================================================  ==========  ==========  ==========
Endpoint and worst start                                Check       SS          FF
======================================================  ==========  ==========  ==========
flag D, from ``u_csr.select_control`` (error clear)     setup       +81.6
flag D, from ``result_ready``                           setup                   +264.4
flag D, from ``result_ready``                           hold        +39.3       +5.7
``csr_rdata[10]`` D, from the flag                      setup       +139.2      +401.8
``csr_rdata[10]`` D, from ``pairs[10]``                 hold        +180.3      +77.4
======================================================  ==========  ==========  ==========

The worst slack of the whole design is elsewhere and belongs to the base:
+21.8 ps of setup at SS and +3.0 ps of hold at FF on an SRAM write data pin.
The stage's own extraction read the flag's hold from ``result_ready`` at
+8.2 ps at FF, 2.5 ps better than sign-off.

Clock tree
----------

``make check-clock`` on the trial's netlist with sign-off's parasitics
counted the flag's clock pin among the sinks of clk, 18,137 against the
base's 18,136, and put the 239 unused spare flip-flops apart:

======  =======  ================  ==========  ================
Corner  Sinks    Insertion delay   Skew        SRAM offset
======  =======  ================  ==========  ================
SS      18,137   345.7 ps          30.1 ps     -8.5 to +7.2 ps
TT      18,137   259.9 ps          26.2 ps     -5.4 to +11.2 ps
FF      18,137   212.0 ps          25.1 ps     -3.9 to +12.6 ps
======  =======  ================  ==========  ================

Every corner passed the limits of 380 ps and 60 ps, and the new sink is
neither the earliest nor the latest.

What failed on the way
----------------------

The stage was first proved on a scratch copy of run L with six clusters
inserted by hand. The first wiring there took the clear through one BUFx2
across the die and fed the set gate from the port's own inverter. It routed
clean but missed hold by 9.2 ps at FF on the path from ``result_ready``,
and setup was left with 6.5 ps on the clear path, because the BUFx2 drove
50 fF with a slew of 409 ps. An inverter and a buffer in front of the set
gate brought the hold miss to 2.3 ps. The trial therefore takes the
inverted ``result_ready`` through an AND2 and the next state through an
OAI21 and an inverter, and drives both long nets through BUFx4 and BUFx2
repeaters every 85 to 105 um.

The flow check and the project's clock check both failed at first on the
unused spare flip-flops, whose clocks are tied low (239 pins). Both now count
them apart, by their name and by their clock on the cluster's low tie net,
and still fail on any other unclocked register. The spare stage marks the
spares ``dont_touch``, which refuses any connection, so the stage lifts it
from the edited cells and nets and sets it again behind the edits.

Before the base with spares was published, the stage and sign-off ran on an
earlier build of the same spare stage, whose spares and net names were those
of the base. Every group but drc passed there, and the changed paths had
setup and hold slack within 22 ps of the trial's. That run was stopped in
its drc group when the base arrived.

What was not checked
--------------------

- The testbench, coverage, mutants, the RTL check and the crossings were not
  run on the trial, and no test reads STATUS bit 10, because the testbench is
  frozen and the trial is not released. Equivalence with the synthesized
  patch is the only proof of the function.
- The flag's flip-flop is outside the scan chains, as every spare is, so
  scan shift does not reach it.
- The DRC deck ran on 146 of the die's 726 windows, as in every sign-off run
  of the block, and it was not checked whether those windows cover the new
  wires. The router's own DRC on the whole die found no violation.
- IR drop and power were not run again. Fourteen small cells add nothing
  measurable beside 131.8 mW.
