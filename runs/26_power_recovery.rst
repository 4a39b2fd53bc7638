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
