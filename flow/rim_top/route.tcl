# Block top: global route, repair on routed wires, detailed route on M2 to M7
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/rim_top/scan_ports.tcl
source flow/rim_top/clock_report.tcl
set ::clock_tree_built 1
open_corners 9_cts

proc report_stage {label} {
  report_corners 10_route $label
  report_partition_clocks $label
  report_crossings_by_corner $label [stage_file 10_route $label.crossings.rpt]
}

# Layers
# The adjustments are the partition's. M7 carries the straps every 10.8 um, which the router
# sees as obstructions, and nothing goes above it. Clock nets keep to M4 to M7, so the trunk
# up the centre channel and the spine's branches run on the upper layers.
set_routing_layers -signal [setting ROUTING_LAYERS] -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2

# Global route, which stops on any overflow
global_route -verbose -congestion_report_file [stage_file 10_route congestion.rpt]
estimate_parasitics -global_routing
report_stage global

# Repair on routed wires
repair_design
repair_timing -setup -setup_margin 10
repair_hold 10
repair_scan_port_hold 10
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
report_stage global-repaired

# Detailed routing only on timing that is nearly met
set least_slack -10.0
foreach {corner side} {slow max fast min} {
  set slack [corner_slack $corner $side]
  if {$slack < $least_slack} {
    flow_fail [format "%s slack at %s is %.1f ps on global routes, under %.0f ps" \
      [expr {$side eq "max" ? "setup" : "hold"}] $corner $slack $least_slack]
  }
}

# Antennas
set antennas [check_antennas]
if {$antennas > 0} { flow_fail "$antennas nets break the antenna rules" }

# Detailed route
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [stage_file 10_route drc.rpt] -droute_time_limit 2700 -verbose 1

# Repair on extracted wires, as at the partition
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file 10_route spef]
read_spef [stage_file 10_route spef]
report_stage routed
# Hold repair pads only the ends under its margin. The sign-off reads the sample input ports
# about 4 ps worse than the flow does, so the functional pass here keeps 9 ps (run top-x5).
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold 9
repair_scan_port_hold 5
repair_timing -hold -hold_margin 1 -allow_setup_violations {*}$::hold_repair_options
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [stage_file 10_route drc.rpt] -droute_time_limit 1200 -verbose 1

set antennas [check_antennas]
puts "routed antennas: $antennas"

save_stage 10_route
