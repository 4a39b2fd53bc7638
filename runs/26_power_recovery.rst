Power recovery of the 1.47 GHz grade
====================================

The SoC carries six engines, so the 1.47 GHz grade's power at the peak
workload is brought down from run R's 131.8 mW toward 126.0 mW, on the frozen
RTL, outline, pins, macros, grid and bumps.

Where the power goes in run R
-----------------------------

``make power-classes POWER_RUN=build/signoff/R_power`` on a sign-off run of
``power`` and ``ir`` alone (``signoff run signoff/bislig_sce.toml --only
power,ir``) on run R's final DEF (sha256 ``f7bf8b48b1724411``), 25 Dec 2026.
Its class and unit tables equal run N's to the last digit, since the two
layouts differ only in the names and places of two hold buffers.

::

   By class                                 cells  internal switching   leakage     total  (mW)
   SDFHx1 RVT                                3865     3.488     0.681     0.001     4.171
   SDFHx1 LVT                               10573    13.038     1.664     0.029    14.731
   SDFHx1 SLVT                                681     1.450     0.320     0.019     1.788
   SDFHx2 RVT                                1268     2.296     0.725     0.000     3.022
   SDFHx2 LVT                                 830     1.302     0.423     0.003     1.728
   SDFHx2 SLVT                                663     2.027     0.610     0.021     2.658
   SDFHx3 RVT                                  78     0.208     0.075     0.000     0.283
   SDFHx3 LVT                                   3     0.003     0.003     0.000     0.007
   SDFHx3 SLVT                                 10     0.027     0.013     0.000     0.040
   SDFHx4 RVT                                   3     0.001     0.000     0.000     0.001
   SDFHx4 LVT                                  10     0.029     0.010     0.000     0.039
   SDFHx4 SLVT                                200     1.079     0.224     0.012     1.316
   clock tree buffers and inverters          1294     4.200     7.139     0.005    11.344
   clock gates                                163     0.141     0.048     0.000     0.189
   inverters on a flip-flop's QN             8189     0.319     1.827     0.005     2.150
   hold cells                                4717     0.344     1.437     0.000     1.782
   repair buffers                            2795     0.606     2.833     0.009     3.448
   spare cells                               1860     0.000     0.000     0.001     0.001
   other logic                              35980     9.254    13.278     0.075    22.607
   fill, decap and tap cells               130208     0.000     0.000     0.000     0.000
   SRAM macros, own pins                       25     0.000     2.023     0.000     2.023
   SRAM estimate                                      0.000     0.000     0.000    58.500
   total                                   203415    39.811    33.335     0.179   131.826

   By unit                                  cells by nets  internal switching   leakage     total  (mW)
   u_loader                                  1212     921     0.008     0.005     0.002     0.014
   u_probe                                   2578    1810     0.302     0.032     0.005     0.338
   u_compactor                               3075    1363     0.210     0.088     0.007     0.305
   u_pair_issue                                35      25     0.025     0.015     0.000     0.040
   u_weight_fetch                              12       8     0.007     0.000     0.000     0.007
   u_feature_fetch                             67      41     0.079     0.052     0.000     0.131
   g_lane[0]                                 4924    4052     2.834     2.418     0.014     5.266
   g_lane[1]                                 4922    4050     2.829     2.330     0.016     5.175
   g_lane[2]                                 4744    3872     2.696     1.787     0.013     4.497
   g_lane[3]                                 4841    3969     2.744     2.010     0.014     4.769
   g_lane[4]                                 4825    3953     2.696     2.029     0.014     4.740
   g_lane[5]                                 4740    3868     2.652     1.835     0.013     4.501
   g_lane[6]                                 4706    3834     2.632     1.775     0.012     4.419
   g_lane[7]                                 4714    3842     2.619     1.717     0.012     4.348
   u_accumulator, u_acc_*                   12702    8560     8.661     7.693     0.038    16.392
   u_drain                                    817     628     0.010     0.009     0.002     0.021
   u_coord                                    848     588     0.293     0.008     0.001     0.302
   u_map_*                                   1515     963     0.629     0.018     0.002     0.648
   u_feature_*                               3036    1964     1.364     0.340     0.003     1.706
   u_weight_*                                4744    2656     1.955     0.001     0.004     1.960
   u_reg_port                                 517     380     0.141     0.001     0.000     0.142
   u_csr                                      436     324     0.215     0.011     0.001     0.227
   reset synchronisers                        18      10     0.010     0.000     0.000     0.010
   clock tree                                1294       0     4.200     7.139     0.005    11.344
   spare cells                               1860       0     0.000     0.000     0.001     0.001
   SRAM macros, own pins                       25       0     0.000     2.023     0.000     2.023
   SRAM estimate                                              0.000     0.000     0.000    58.500
   total                                   203415   51681    39.811    33.335     0.179   131.826

The clock tree, 1,000 leaf buffers of 18,136 sinks (16.7 a leaf at a slew of
37.5 ps), draws 11.3 mW, of which 4.2 mW is its buffers' own internal power.
The flip-flops draw 29.8 mW, most of it internal, at each clock edge that
reaches them. Leakage is 0.18 mW.

Trials
------

Each trial starts from run R's settings and adds the change named, unless
it names another trial. power_mw is sign-off's power check alone
(``signoff run signoff/bislig_sce.toml --only power``) on the trial's final
DEF; setup and hold are the flow's own worst slack at SS and FF after the
ECO. Trials P1 to Qp ran in an earlier working session on another machine
of the same kind; their builds are gone and their figures are those noted
then. Trials Qo, Qq, Qr and Qs were built again here from their settings,
and run Qo gave the same 126.60 mW as the first time.

=====  ==================================================================  ==========  =====================================
Trial  Change                                                              power_mw    Result
=====  ==================================================================  ==========  =====================================
R      none (release 1.4)                                                  131.83      clock tree 11.34 mW, 1,294 cells
P1     repair prices power (``set_opt_config -spend_slack 1                131.07      one gcell edge over at global route;
       -area_per_power 1``)                                                            not taken
P2     lanes' registers alone held in the centre                           n/a         global route failed: 39% of the die
                                                                                       over, 7,681 nets across the weight
                                                                                       column
P2b    lanes with the logic between their registers held at x = 139 um     132.20      no gain on its own
P3     leaves of up to 32 registers at 55 ps                               129.40      clock tree 9.68 mW, 986 cells
P4a    leaves of up to 48 registers at 65 ps                               129.72      worse than P3
P4b    tree skew bound 45 ps in place of 35                                130.83      worse than P3
P5     the flow's power recovery at global route                           no change   not taken
Qa     P3 with the threshold-voltage recovery (margin 18 ps, ECO setup     127.60      setup +0.5 ps
       margin 0)
Qb     Qa with P1                                                          127.47      not taken: P1's overflow
Qc     Qa with the lanes held at x = 139 um                                126.82      setup +4.4, hold +1.8 ps; a fault in
                                                                                       the take-back kept flip-flop swaps
Qd     Qa with margin 12 ps                                                127.45
Qh     ECO setup margin 10 ps, recovery margin 14 ps                       127.79      flip-flops left out by a fault
Qi     Qh with the lanes at x = 145.46 um                                  127.85
Qj     Qh with placement density 0.62                                      n/a         global route overflow
Qk     Qh with hold repaired to 5 ps behind the tree                       127.79
Qn     lanes at x = 139, ECO margin 10, recovery margin 11, flip-flops     126.52      setup +11.0, hold +2.9 ps; the weight
       first                                                                           SRAMs' registers left their channel
Qo     Qn with the lanes at x = 145.46 um                                  126.60      setup +10.3, hold +4.0 ps; register
                                                                                       port at x = 81, csr at 141, drain
                                                                                       control at 110 um
Qp     Qo with the register port held beside its pins                      n/a         ECO setup -65.9 ps: result_ready
                                                                                       into the drain's data gate, whose
                                                                                       control went west; stopped
Qq     Qp with the drain's control held at the east edge                   127.79      units as planned; the tree took
                                                                                       1,682 buffers (P3: 986)
Qr     Qq with a hold guard on the flip-flops' swaps                       n/a         hold at FF +0.18 to +1.89 ps (flow,
                                                                                       per mode)
Qs     Qr with the regions released before the tree, 1 ps more hold on     125.85      setup +10.17, hold +3.73 ps; released
       flip-flops, and the ports' paths left out of the recovery                       as the 1.47 GHz grade of 1.5
=====  ==================================================================  ==========  =====================================

A sizing pass behind the recovery, which downsized cells wherever every
path kept the margin, was tried twice: on the routed design the ECO's
reroute of about 15,000 changed nets broke timing, and at global route the
side effects on neighbouring paths left -26.8 ps of setup and -5.2 ps of
hold, so its own check took every change back. It is not in the flow. The
flow's own power report, with sign-off's activity read in, gave run R's
cells 60.0 mW against sign-off's 73.3 mW (18% low), so the trials were
judged by sign-off's power check alone.

Why the regions are released before the tree
---------------------------------------------

Run Qq held the three units as planned and drew 1.2 mW more than run Qo.
Its flip-flops drew 0.2 mW less, but its tree had 1,682 buffers against 984,
with up to seven leaves under one of the compactor's entry gates of 25
registers and about twice the leaves under each lane's gates. The tree builder aims at the
leaves' slew of 55 ps only where rows have room for a leaf buffer next to
its registers, and the regions kept every cell but their members out: in
run Qo the lanes' leaf buffers stood in two columns on the region's edges
(x = 145 and 183 um). The flow already released the accumulator's write
regions before the tree for the same reason, and now releases the units'
regions too. Run Qs, the same placement as Qq, built 972 buffers.

Why the ports' paths keep their flavour
---------------------------------------

The ECO's session holds both corners, so each port budget counts from one
reference pin for both, where sign-off takes the pin nearest the mean
arrival at each corner. The recovery judged run Qs's first ECO by the ECO's
timing, which read +10.2 ps, and the flow's per-mode report, which times
each mode and corner as sign-off does, read -2.75 ps at SS on
``result_data[30]``: its register, inverter and output buffer had been
swapped to RVT, and its reference pin was 13 ps earlier than the ECO's. The
cells on paths from the input ports (scan_en aside, whose paths the shift
period bounds) and to the output ports, 1,145 in run Qs, now keep their
flavour. For the same reason a flip-flop is swapped only if its paths keep
1 ps of hold beyond the ECO's margin, since run R's correlation found the
ECO's reading up to 0.81 ps better than sign-off's; without it, run Qq's
input path from ``scan_in[13]`` kept +0.18 ps of hold at FF.

Where the units stand
---------------------

``make unit-wire`` on run Qs, with sign-off's activity of its power run,
moved each unit rigidly into the regions of the plan that release 1.4's
specification gave: the accumulator's issue pipeline east of the
accumulator channel would add 2,454 um/ns of switched wire, 0.10 mW, most
of it toward the fetches, the pair issue and the compactor, and the drain's
other cells at the east end would add 0.02 mW. Both stay where run Qs has
them, and the plan (``flow/unit_regions.txt``) and the specification's
placement now say so.

On the two layouts themselves (``make unit-wire`` on run R, rebuilt here
byte for byte, and on run Qs, each with its own sign-off power run's
activity), the eight lanes' nets switch 137,106 um/ns of half-perimeter in
run R and 107,154 um/ns in run Qs, 5.35 and 4.24 mW of wire switching, and
all signal nets 288,016 and 255,521 um/ns (11.23 and 10.12 mW). On run R
the same script had estimated the lanes' move at -0.47 mW (rigid moves,
without legalization or repair), and the drain's control with the issue
pipeline moved east at +0.11 mW.

Where each unit stands (``make unit-spread``, x of each unit's named cells,
10th percentile / median / 90th percentile in um; regions of the plan):

================  ========================  ========================  =============================
Unit              Run R                     Run Qs                    Region in run Qs's plan
================  ========================  ========================  =============================
lane_1            34.0 / 141.5 / 150.6      148.1 / 166.0 / 180.0     145.46 to 183.17
lane_3            54.8 / 138.8 / 193.0      147.8 / 163.7 / 178.3     145.46 to 183.17
lane_4            49.3 / 74.0 / 96.7        147.9 / 164.8 / 179.0     145.46 to 183.17
lane_5            160.6 / 193.4 / 211.1     147.5 / 162.6 / 177.6     145.46 to 183.17
drain_control     26.7 / 32.3 / 39.0        270.6 / 272.0 / 273.5     252.77 to 322.38, y 86 to 130
issue_pipeline    18.9 / 31.2 / 39.8        30.7 / 38.2 / 43.2        3.24 to 133.58, y 86 to 130
reg_port          5.2 / 7.9 / 14.1          5.5 / 8.5 / 11.7          3.24 to 52.85
csr               9.8 / 14.7 / 21.7         12.9 / 17.7 / 24.7        3.24 to 52.85
================  ========================  ========================  =============================

``make unit-spread UNIT_ARGS=--check`` on run Qs against the new plan
fails on 21 of 46 units: the loader (its beat registers stand by every SRAM
that it writes) and 20 SRAM wrappers, the twelve accumulator banks, the
coordinate list, two feature and four weight wrappers and one map bank,
with 40% to 65% of their registers in the channel on the macro's pin side,
the only place that the plan gives them; the others stand in the band
between the macro rows or west of the weight column. Run R's wrappers stood
the same way (36% to 57% for the weight wrappers). They are left as they
are in this release.

Where the power goes in run Qs
------------------------------

``make power-classes`` on the sign-off run of ``make signoff`` on a fresh
clone of dc6a2a1 (run Qs, final DEF sha256 ``e917a7408d0867fe``), 25 Dec
2026, in the same form as run R's tables above.

::

   By class
                                            cells  internal switching   leakage     total  (mW)
   SDFHx1 RVT                               13986    15.194     2.266     0.004    17.464
   SDFHx1 LVT                                2959     5.417     1.161     0.008     6.586
   SDFHx1 SLVT                                251     0.764     0.172     0.007     0.942
   SDFHx2 RVT                                 440     0.677     0.235     0.000     0.912
   SDFHx2 LVT                                 185     0.367     0.125     0.001     0.493
   SDFHx2 SLVT                                121     0.431     0.098     0.004     0.533
   SDFHx3 RVT                                  48     0.097     0.026     0.000     0.122
   SDFHx3 LVT                                   4     0.008     0.002     0.000     0.010
   SDFHx3 SLVT                                  1     0.000     0.000     0.000     0.000
   SDFHx4 RVT                                  30     0.051     0.021     0.000     0.072
   SDFHx4 LVT                                  91     0.402     0.088     0.001     0.491
   SDFHx4 SLVT                                 68     0.369     0.073     0.004     0.446
   clock tree buffers and inverters           975     2.521     6.366     0.003     8.889
   clock gates                                163     0.144     0.042     0.000     0.186
   inverters on a flip-flop's QN             8124     0.246     1.555     0.001     1.802
   hold cells                                4497     0.375     1.468     0.000     1.843
   repair buffers                            3059     0.573     3.118     0.002     3.693
   spare cells                               1860     0.000     0.000     0.001     0.001
   other logic                              35945     8.421    12.375     0.030    20.825
   fill, decap and tap cells               122743     0.000     0.000     0.000     0.000
   SRAM macros, own pins                       25     0.000     2.038     0.000     2.038
   SRAM estimate                                      0.000     0.000     0.000    58.500
   total                                   195575    36.057    31.229     0.065   125.850

   By unit
                                            cells by nets  internal switching   leakage     total  (mW)
   u_loader                                  1144     853     0.006     0.007     0.001     0.014
   u_probe                                   2595    1827     0.291     0.036     0.001     0.328
   u_compactor                               3119    1407     0.193     0.093     0.001     0.287
   u_pair_issue                                23      13     0.024     0.005     0.000     0.029
   u_weight_fetch                              17      13     0.008     0.002     0.000     0.009
   u_feature_fetch                             61      35     0.070     0.043     0.000     0.112
   g_lane[0]                                 5054    4182     2.661     2.464     0.006     5.131
   g_lane[1]                                 4780    3908     2.541     1.796     0.006     4.342
   g_lane[2]                                 4788    3916     2.537     1.744     0.006     4.287
   g_lane[3]                                 4800    3928     2.530     1.755     0.006     4.291
   g_lane[4]                                 4793    3921     2.494     1.804     0.005     4.303
   g_lane[5]                                 4812    3940     2.532     1.745     0.006     4.283
   g_lane[6]                                 4749    3877     2.476     1.711     0.005     4.192
   g_lane[7]                                 4734    3862     2.484     1.691     0.005     4.179
   u_accumulator, u_acc_*                   12728    8586     8.212     7.438     0.011    15.662
   u_drain                                    827     638     0.010     0.004     0.001     0.015
   u_coord                                    862     602     0.285     0.008     0.000     0.293
   u_map_*                                   1490     938     0.609     0.016     0.000     0.626
   u_feature_*                               2920    1848     1.330     0.437     0.001     1.768
   u_weight_*                                4620    2532     1.888     0.001     0.001     1.890
   u_reg_port                                 525     388     0.137     0.001     0.000     0.138
   u_csr                                      511     399     0.210     0.022     0.000     0.232
   reset synchronisers                         20      12     0.009     0.000     0.000     0.009
   clock tree                                 975       0     2.521     6.366     0.003     8.889
   spare cells                               1860       0     0.000     0.000     0.001     0.001
   fill, decap and tap cells               122743       0     0.000     0.000     0.000     0.000
   SRAM macros, own pins                       25       0     0.000     2.038     0.000     2.038
   SRAM estimate                                              0.000     0.000     0.000    58.500
   total                                   195575   51625    36.057    31.229     0.065   125.850

The eight lanes draw 35.0 mW against 37.7 mW in run R, the accumulator with
its banks' wrappers 15.7 against 16.4 mW, and the clock tree 8.9 against
11.3 mW.
