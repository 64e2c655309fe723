name,figure,value
rim_corr,cell_area_um2,4278.89
rim_corr,core_area_um2,12453.3
rim_corr,die_area_um2,12944.2
rim_corr,excepted_endpoints,0
rim_corr,exceptions,2
rim_corr,hold_slack_ns,0.001942
rim_corr,period_ns,0.941
rim_corr,power_mw,33.4464
rim_corr,setup_slack_ns,0.000525
rim_corr,synth_cells,22072
rim_corr,timed_endpoints,22216
rim_corr,wire_length_um,139578
