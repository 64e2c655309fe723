# Block top: global route of the placed design, for congestion and timing on routed wires
source flow/lib/flow.tcl
open_stage 7_place

set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -verbose \
  -congestion_report_file [stage_file 8_route_estimate congestion.rpt] \
  -guide_file [stage_file 8_route_estimate guides]

report_wire_length -summary > [stage_file 8_route_estimate wires.rpt]

# Timing on global-route wires
estimate_parasitics -global_routing
set file [stage_file 8_route_estimate timing.rpt]
report_wns > $file
report_tns >> $file
report_worst_slack -max >> $file
report_worst_slack -min >> $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {cap fanout} -digits 1 >> $file
source flow/rim_top/crossings.tcl
report_crossings [stage_file 8_route_estimate crossings.rpt]
puts [exec head -4 $file]

save_stage 8_route_estimate
