name,figure,value
rim_corr,cell_area_um2,4069.28
rim_corr,core_area_um2,12453.3
rim_corr,die_area_um2,12944.2
rim_corr,excepted_endpoints,0
rim_corr,exceptions,2
rim_corr,hold_slack_ns,0.003726
rim_corr,period_ns,0.941
rim_corr,power_mw,33.0434
rim_corr,setup_slack_ns,0.004927
rim_corr,synth_cells,22163
rim_corr,timed_endpoints,22216
rim_corr,wire_length_um,137322
rim_corr_1062lp,cell_area_um2,3976.56
rim_corr_1062lp,core_area_um2,12453.3
rim_corr_1062lp,die_area_um2,12944.2
rim_corr_1062lp,excepted_endpoints,24
rim_corr_1062lp,exceptions,4
rim_corr_1062lp,hold_slack_ns,0.006767
rim_corr_1062lp,period_ns,0.941
rim_corr_1062lp,power_mw,29.0141
rim_corr_1062lp,setup_slack_ns,0.055802
rim_corr_1062lp,synth_cells,21707
rim_corr_1062lp,timed_endpoints,20284
rim_corr_1062lp,wire_length_um,136477
rim_corr_1200,cell_area_um2,4278.02
rim_corr_1200,core_area_um2,12453.3
rim_corr_1200,die_area_um2,12944.2
rim_corr_1200,excepted_endpoints,0
rim_corr_1200,exceptions,2
rim_corr_1200,hold_slack_ns,0.005206
rim_corr_1200,period_ns,0.833
rim_corr_1200,power_mw,36.938
rim_corr_1200,setup_slack_ns,0.002633
rim_corr_1200,synth_cells,23683
rim_corr_1200,timed_endpoints,22216
rim_corr_1200,wire_length_um,141689
rim_corr_1200lp,cell_area_um2,3976.56
rim_corr_1200lp,core_area_um2,12453.3
rim_corr_1200lp,die_area_um2,12944.2
rim_corr_1200lp,excepted_endpoints,24
rim_corr_1200lp,exceptions,4
rim_corr_1200lp,hold_slack_ns,0.006767
rim_corr_1200lp,period_ns,0.833
rim_corr_1200lp,power_mw,31.5485
rim_corr_1200lp,setup_slack_ns,0.037241
rim_corr_1200lp,synth_cells,21707
rim_corr_1200lp,timed_endpoints,20284
rim_corr_1200lp,wire_length_um,136477
rim_corr_spare,cell_area_um2,4105.44
rim_corr_spare,core_area_um2,12453.3
rim_corr_spare,die_area_um2,12944.2
rim_corr_spare,excepted_endpoints,0
rim_corr_spare,exceptions,2
rim_corr_spare,hold_slack_ns,0.004148
rim_corr_spare,period_ns,0.941
rim_corr_spare,power_mw,33.0444
rim_corr_spare,setup_slack_ns,0.004764
rim_corr_spare,synth_cells,22163
rim_corr_spare,timed_endpoints,22216
rim_corr_spare,wire_length_um,137613
rim_top,bench_lanes,16
rim_top,bench_occasion_cycles,32855
rim_top,bench_report_latency_cycles,32897
rim_top,bench_xbar_latency_max_cycles,8
rim_top,bench_xbar_latency_min_cycles,8
rim_top,bench_xbar_pairs,64
rim_top,cell_area_um2,4331.72
rim_top,core_area_um2,39922.3
rim_top,die_area_um2,153555
rim_top,excepted_endpoints,856
rim_top,exceptions,10
rim_top,hold_slack_ns,0.004414
rim_top,max_delays_ns,0.941
rim_top,occasion_excess_cycles,87
rim_top,period_ns,0.941
rim_top,power_mw,277.946
rim_top,report_excess_cycles,129
rim_top,setup_slack_ns,0.060809
rim_top,synth_cells,19197
rim_top,timed_endpoints,28882
rim_top,wire_length_um,748700
rim_top,xbar_latency_spread_cycles,0
rim_top_1062lp,bench_lanes,16
rim_top_1062lp,bench_occasion_cycles,32855
rim_top_1062lp,bench_report_latency_cycles,32897
rim_top_1062lp,bench_xbar_latency_max_cycles,8
rim_top_1062lp,bench_xbar_latency_min_cycles,8
rim_top_1062lp,bench_xbar_pairs,64
rim_top_1062lp,cell_area_um2,4523.85
rim_top_1062lp,core_area_um2,39922.3
rim_top_1062lp,die_area_um2,153555
rim_top_1062lp,excepted_endpoints,888
rim_top_1062lp,exceptions,10
rim_top_1062lp,hold_slack_ns,0.00762
rim_top_1062lp,max_delays_ns,0.941
rim_top_1062lp,occasion_excess_cycles,87
rim_top_1062lp,period_ns,0.941
rim_top_1062lp,power_mw,244.237
rim_top_1062lp,report_excess_cycles,129
rim_top_1062lp,setup_slack_ns,0.147696
rim_top_1062lp,synth_cells,19456
rim_top_1062lp,timed_endpoints,28952
rim_top_1062lp,wire_length_um,769848
rim_top_1062lp,xbar_latency_spread_cycles,0
rim_top_1200,bench_lanes,16
rim_top_1200,bench_occasion_cycles,32855
rim_top_1200,bench_report_latency_cycles,32897
rim_top_1200,bench_xbar_latency_max_cycles,8
rim_top_1200,bench_xbar_latency_min_cycles,8
rim_top_1200,bench_xbar_pairs,64
rim_top_1200,cell_area_um2,4441.69
rim_top_1200,core_area_um2,39922.3
rim_top_1200,die_area_um2,153555
rim_top_1200,excepted_endpoints,888
rim_top_1200,exceptions,10
rim_top_1200,hold_slack_ns,0.002639
rim_top_1200,max_delays_ns,0.833
rim_top_1200,occasion_excess_cycles,87
rim_top_1200,period_ns,0.833
rim_top_1200,power_mw,311.435
rim_top_1200,report_excess_cycles,129
rim_top_1200,setup_slack_ns,0.043884
rim_top_1200,synth_cells,18926
rim_top_1200,timed_endpoints,29012
rim_top_1200,wire_length_um,749957
rim_top_1200,xbar_latency_spread_cycles,0
rim_top_1200lp,bench_lanes,16
rim_top_1200lp,bench_occasion_cycles,32855
rim_top_1200lp,bench_report_latency_cycles,32897
rim_top_1200lp,bench_xbar_latency_max_cycles,8
rim_top_1200lp,bench_xbar_latency_min_cycles,8
rim_top_1200lp,bench_xbar_pairs,64
rim_top_1200lp,cell_area_um2,4523.85
rim_top_1200lp,core_area_um2,39922.3
rim_top_1200lp,die_area_um2,153555
rim_top_1200lp,excepted_endpoints,888
rim_top_1200lp,exceptions,10
rim_top_1200lp,hold_slack_ns,0.00762
rim_top_1200lp,max_delays_ns,0.833
rim_top_1200lp,occasion_excess_cycles,87
rim_top_1200lp,period_ns,0.833
rim_top_1200lp,power_mw,265.701
rim_top_1200lp,report_excess_cycles,129
rim_top_1200lp,setup_slack_ns,0.039696
rim_top_1200lp,synth_cells,19456
rim_top_1200lp,timed_endpoints,28952
rim_top_1200lp,wire_length_um,769848
rim_top_1200lp,xbar_latency_spread_cycles,0
rim_top_eco,bench_lanes,16
rim_top_eco,bench_occasion_cycles,32855
rim_top_eco,bench_report_latency_cycles,32897
rim_top_eco,bench_xbar_latency_max_cycles,8
rim_top_eco,bench_xbar_latency_min_cycles,8
rim_top_eco,bench_xbar_pairs,64
rim_top_eco,cell_area_um2,4356.1
rim_top_eco,core_area_um2,39922.3
rim_top_eco,die_area_um2,153555
rim_top_eco,excepted_endpoints,888
rim_top_eco,exceptions,10
rim_top_eco,hold_slack_ns,0.005361
rim_top_eco,max_delays_ns,0.941
rim_top_eco,occasion_excess_cycles,87
rim_top_eco,period_ns,0.941
rim_top_eco,power_mw,277.965
rim_top_eco,report_excess_cycles,129
rim_top_eco,setup_slack_ns,0.059556
rim_top_eco,synth_cells,18877
rim_top_eco,timed_endpoints,29012
rim_top_eco,wire_length_um,754684
rim_top_eco,xbar_latency_spread_cycles,0
rim_top_spare,bench_lanes,16
rim_top_spare,bench_occasion_cycles,32855
rim_top_spare,bench_report_latency_cycles,32897
rim_top_spare,bench_xbar_latency_max_cycles,8
rim_top_spare,bench_xbar_latency_min_cycles,8
rim_top_spare,bench_xbar_pairs,64
rim_top_spare,cell_area_um2,4424.8
rim_top_spare,core_area_um2,39922.3
rim_top_spare,die_area_um2,153555
rim_top_spare,excepted_endpoints,888
rim_top_spare,exceptions,10
rim_top_spare,hold_slack_ns,0.005398
rim_top_spare,max_delays_ns,0.941
rim_top_spare,occasion_excess_cycles,87
rim_top_spare,period_ns,0.941
rim_top_spare,power_mw,277.975
rim_top_spare,report_excess_cycles,129
rim_top_spare,setup_slack_ns,0.059814
rim_top_spare,synth_cells,18877
rim_top_spare,timed_endpoints,29012
rim_top_spare,wire_length_um,755166
rim_top_spare,xbar_latency_spread_cycles,0
