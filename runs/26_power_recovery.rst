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
then. Trials Qo, Qq, Qr, Qs and Qt were built here from their settings,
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
Qs     Qr with the regions released before the tree, 1 ps more hold on     125.85      setup +10.17, hold +3.73 ps; signed
       flip-flops, and the ports' paths left out of the recovery                       off, but its pins had followed the
                                                                                       placement: make compare-grades
                                                                                       failed against run T's abstract
Qt     Qs with run R's pins from the pin plan                              125.63      setup +11.01, hold +3.77 ps; released
                                                                                       as the 1.47 GHz grade of 1.5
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
regions too. Run Qs, the same placement as Qq, built 972 buffers, and run
Qt, placed again around run R's pins, 1,102.

Why the ports' paths keep their flavour
---------------------------------------

The ECO's session holds both corners, so each port budget counts from one
reference pin for both, where sign-off takes the pin nearest the mean
arrival at each corner. The recovery judged run Qs's first ECO by the ECO's
timing, which read +10.2 ps, and the flow's per-mode report, which times
each mode and corner as sign-off does, read -2.75 ps at SS on
``result_data[30]``: its register, inverter and output buffer had been
swapped to RVT. Both sessions read the same parasitics, so the 13 ps lie in
the constraints, which differ in the reference pin; that pin was not
compared directly. The
cells on paths from the input ports (scan_en aside, whose paths the shift
period bounds) and to the output ports, 1,145 in run Qs and 1,143 in run
Qt, now keep their flavour. For the same reason a flip-flop is swapped only if its paths keep
1 ps of hold beyond the ECO's margin, since run R's correlation found the
ECO's reading up to 0.81 ps better than sign-off's; without it, run Qq's
input path from ``scan_in[13]`` kept +0.18 ps of hold at FF.

Where the units stand
---------------------

``make unit-wire`` on run Qt, with sign-off's activity of its power run,
moved each unit rigidly into the regions of the plan that release 1.4's
specification gave: the accumulator's issue pipeline east of the
accumulator channel would add 3,243 um/ns of switched wire, 0.13 mW, most
of it toward the fetches, the pair issue and the compactor, and the drain's
other cells at the east end would add 0.01 mW. Both stay where run Qt has
them, and the plan (``flow/unit_regions.txt``) and the specification's
placement now say so.

On the two layouts themselves (``make unit-wire`` on run R, rebuilt here
byte for byte, and on run Qt, each with its own sign-off power run's
activity), the eight lanes' nets switch 137,106 um/ns of half-perimeter in
run R and 105,216 um/ns in run Qt, 5.35 and 4.11 mW of wire switching, and
all signal nets 288,016 and 256,267 um/ns (11.23 and 10.01 mW). On run R
the same script had estimated the lanes' move at -0.47 mW (rigid moves,
without legalization or repair), and the drain's control with the issue
pipeline moved east at +0.11 mW.

Where each unit stands (``make unit-spread``, x of each unit's named cells,
10th percentile / median / 90th percentile in um; regions of the plan):

================  ========================  ========================  =============================
Unit              Run R                     Run Qt                    Region in run Qt's plan
================  ========================  ========================  =============================
lane_1            34.0 / 141.5 / 150.6      148.1 / 166.0 / 180.0     145.46 to 183.17
lane_3            54.8 / 138.8 / 193.0      147.9 / 164.1 / 177.9     145.46 to 183.17
lane_4            49.3 / 74.0 / 96.7        147.8 / 165.2 / 179.1     145.46 to 183.17
lane_5            160.6 / 193.4 / 211.1     147.5 / 162.6 / 177.6     145.46 to 183.17
drain_control     26.7 / 32.3 / 39.0        270.7 / 272.1 / 273.8     252.77 to 322.38, y 86 to 130
issue_pipeline    18.9 / 31.2 / 39.8        31.0 / 41.1 / 47.1        3.24 to 133.58, y 86 to 130
reg_port          5.2 / 7.9 / 14.1          4.9 / 8.8 / 14.9          3.24 to 52.85
csr               9.8 / 14.7 / 21.7         12.9 / 19.0 / 24.9        3.24 to 52.85
================  ========================  ========================  =============================

``make unit-spread UNIT_ARGS=--check`` on run Qt against the new plan
fails on 21 of 46 units: the loader (its beat registers stand by every SRAM
that it writes) and 20 SRAM wrappers, the twelve accumulator banks, the
coordinate list, two feature and four weight wrappers and one map bank,
with 41% to 64% of their registers in the channel on the macro's pin side,
the only place that the plan gives them; the others stand in the band
between the macro rows or west of the weight column. Run R's wrappers stood
the same way (36% to 57% for the weight wrappers). They are left as they
are in this release.

Where the power goes in run Qt
------------------------------

``make power-classes`` on the power run of run Qt's final DEF (sha256
``7c80f1a014599146``, which ``make signoff`` on a fresh clone of 9e33ccd
built byte for byte), 25 Dec 2026, in the same form as run R's tables
above.

::

   By class
                                            cells  internal switching   leakage     total  (mW)
   SDFHx1 RVT                               14362    16.019     2.455     0.004    18.478
   SDFHx1 LVT                                2795     5.125     1.121     0.008     6.254
   SDFHx1 SLVT                                 76     0.211     0.043     0.002     0.256
   SDFHx2 RVT                                 378     0.494     0.192     0.000     0.686
   SDFHx2 LVT                                 247     0.548     0.202     0.001     0.750
   SDFHx2 SLVT                                 85     0.304     0.071     0.003     0.377
   SDFHx3 RVT                                  40     0.075     0.027     0.000     0.103
   SDFHx3 LVT                                  18     0.052     0.011     0.000     0.063
   SDFHx4 RVT                                  37     0.055     0.016     0.000     0.071
   SDFHx4 LVT                                 126     0.562     0.133     0.001     0.696
   SDFHx4 SLVT                                 20     0.100     0.021     0.001     0.122
   clock tree buffers and inverters          1107     2.567     6.386     0.003     8.956
   clock gates                                163     0.140     0.039     0.000     0.179
   inverters on a flip-flop's QN             8110     0.245     1.566     0.001     1.811
   hold cells                                4436     0.371     1.456     0.000     1.827
   repair buffers                            3033     0.530     2.726     0.002     3.259
   spare cells                               1860     0.000     0.000     0.001     0.001
   other logic                              36119     8.512    12.703     0.032    21.247
   fill, decap and tap cells               123222     0.000     0.000     0.000     0.000
   SRAM macros, own pins                       25     0.000     1.999     0.000     1.999
   SRAM estimate                                      0.000     0.000     0.000    58.500
   total                                   196259    35.910    31.166     0.058   125.634

   By unit
                                            cells by nets  internal switching   leakage     total  (mW)
   u_loader                                  1146     855     0.006     0.004     0.001     0.010
   u_probe                                   2548    1780     0.290     0.035     0.001     0.326
   u_compactor                               3120    1408     0.193     0.098     0.001     0.292
   u_pair_issue                                26      16     0.024     0.009     0.000     0.033
   u_weight_fetch                              12       8     0.008     0.001     0.000     0.008
   u_feature_fetch                             60      34     0.069     0.043     0.000     0.112
   g_lane[0]                                 5063    4191     2.663     2.447     0.006     5.116
   g_lane[1]                                 4762    3890     2.532     1.769     0.005     4.306
   g_lane[2]                                 4822    3950     2.476     1.745     0.004     4.225
   g_lane[3]                                 4784    3912     2.483     1.755     0.004     4.242
   g_lane[4]                                 4823    3951     2.505     1.840     0.005     4.350
   g_lane[5]                                 4810    3938     2.474     1.771     0.005     4.250
   g_lane[6]                                 4770    3898     2.453     1.707     0.004     4.164
   g_lane[7]                                 4782    3910     2.494     1.707     0.005     4.206
   u_accumulator, u_acc_*                   12832    8690     8.198     7.355     0.011    15.564
   u_drain                                    830     641     0.010     0.004     0.001     0.014
   u_coord                                    834     574     0.285     0.008     0.000     0.294
   u_map_*                                   1400     848     0.608     0.016     0.000     0.624
   u_feature_*                               2980    1908     1.328     0.451     0.001     1.780
   u_weight_*                                4563    2475     1.886     0.001     0.001     1.888
   u_reg_port                                 523     386     0.137     0.001     0.000     0.138
   u_csr                                      534     422     0.211     0.015     0.000     0.226
   reset synchronisers                         21      13     0.009     0.000     0.000     0.009
   clock tree                                1107       0     2.567     6.386     0.003     8.956
   spare cells                               1860       0     0.000     0.000     0.001     0.001
   fill, decap and tap cells               123222       0     0.000     0.000     0.000     0.000
   SRAM macros, own pins                       25       0     0.000     1.999     0.000     1.999
   SRAM estimate                                              0.000     0.000     0.000    58.500
   total                                   196259   51698    35.910    31.166     0.058   125.634

The eight lanes draw 34.9 mW against 37.7 mW in run R, the accumulator with
its banks' wrappers 15.6 against 16.4 mW, and the clock tree 9.0 against
11.3 mW.
