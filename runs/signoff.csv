name,figure,value
bislig_sce,bench_compute_end_ns,32106
bislig_sce,bench_compute_start_ns,1659
bislig_sce,bench_cycles,44798
bislig_sce,bench_pair_cycles,2
bislig_sce,bench_pair_rate_ratio,1.0061
bislig_sce,bench_pairs,22264
bislig_sce,cell_area_um2,12304.3
bislig_sce,core_area_um2,67900.2
bislig_sce,die_area_um2,70685.6
bislig_sce,excepted_endpoints,55507
bislig_sce,exceptions,8
bislig_sce,hold_slack_ns,0.00494
bislig_sce,max_delays_ns,5.68
bislig_sce,pair_rate_ratio,1.00606
bislig_sce,period_ns,0.68
bislig_sce,power_mw,124.965
bislig_sce,setup_slack_ns,0.011007
bislig_sce,synth_cells,60632
bislig_sce,timed_endpoints,99145
bislig_sce,wire_length_um,868836
bislig_sce_1550,bench_compute_end_ns,30502
bislig_sce_1550,bench_compute_start_ns,1579
bislig_sce_1550,bench_cycles,44797
bislig_sce_1550,bench_pair_cycles,2
bislig_sce_1550,bench_pair_rate_ratio,1.006
bislig_sce_1550,bench_pairs,22264
bislig_sce_1550,cell_area_um2,12580.6
bislig_sce_1550,core_area_um2,67900.2
bislig_sce_1550,die_area_um2,70685.6
bislig_sce_1550,excepted_endpoints,55507
bislig_sce_1550,exceptions,8
bislig_sce_1550,hold_slack_ns,0.002872
bislig_sce_1550,max_delays_ns,5.645
bislig_sce_1550,pair_rate_ratio,1.00604
bislig_sce_1550,period_ns,0.645
bislig_sce_1550,power_mw,138.906
bislig_sce_1550,setup_slack_ns,0.006018
bislig_sce_1550,synth_cells,61028
bislig_sce_1550,timed_endpoints,99145
bislig_sce_1550,wire_length_um,918724
bislig_sce_compact,bench_compute_end_ns,32106
bislig_sce_compact,bench_compute_start_ns,1659
bislig_sce_compact,bench_cycles,44798
bislig_sce_compact,bench_pair_cycles,2
bislig_sce_compact,bench_pair_rate_ratio,1.0061
bislig_sce_compact,bench_pairs,22264
bislig_sce_compact,cell_area_um2,12429.2
bislig_sce_compact,core_area_um2,61181.8
bislig_sce_compact,die_area_um2,63827.2
bislig_sce_compact,excepted_endpoints,55507
bislig_sce_compact,exceptions,8
bislig_sce_compact,hold_slack_ns,0.004436
bislig_sce_compact,max_delays_ns,5.68
bislig_sce_compact,pair_rate_ratio,1.00606
bislig_sce_compact,period_ns,0.68
bislig_sce_compact,power_mw,126.68
bislig_sce_compact,setup_slack_ns,0.010982
bislig_sce_compact,synth_cells,60632
bislig_sce_compact,timed_endpoints,99145
bislig_sce_compact,wire_length_um,944088
