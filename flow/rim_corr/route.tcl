# Correlator partition: global route, repair on routed wires, detailed route on M2 to M6
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
set ::clock_tree_built 1
open_corners 8_cts

# Layers
# M2 holds the followpin rails and most of the pin access, so the global router counts half
# of its tracks, and a third less on M3 under the M2 vias. M4 to M6 lose a fifth for the
# detailed router's detours. The straps on M5 and M6 are obstructions that it sees anyway.
# Clock nets keep to M4 to M6, as the tree's estimate on M5 assumed.
set_routing_layers -signal [setting ROUTING_LAYERS] -clock M4-M6
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M6 0.2

# Global route, which stops on any overflow
global_route -verbose -congestion_report_file [stage_file 9_route congestion.rpt]
estimate_parasitics -global_routing
report_corners 9_route global

# Repair on routed wires
# Extraction and sign-off read the port paths a few ps worse than the global routes do, so
# both margins are 10 ps here. Hold repair takes setup slack on the input ports, and the last
# setup pass wins it back.
repair_design
repair_timing -setup -setup_margin 10
repair_hold 10
repair_timing -setup -setup_margin 10
detailed_placement
check_placement -verbose
global_route
estimate_parasitics -global_routing
report_corners 9_route global-repaired

# Antennas
# The kit's LEF has no antenna rules, so the check finds nothing to repair, and the kit
# has no diode cell. A count above 0 means that the rules have changed.
set antennas [check_antennas]
if {$antennas > 0} { flow_fail "$antennas nets break the antenna rules" }

# Detailed route
# The time limit stops a route that does not converge, with its violations left in the report.
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc [stage_file 9_route drc.rpt] -droute_time_limit 2700 -verbose 1

# Repair on extracted wires
# The port paths read a few ps worse once extracted, and a small round of repair with an
# incremental route takes that back. A few input ports leave less than a hold buffer's
# delay between hold at FF and setup at SS. The last hold pass, with 1 ps of margin, may take
# setup slack there, and the setup pass after it wins that back by sizing and Vt swaps.
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file 9_route spef]
read_spef [stage_file 9_route spef]
report_corners 9_route routed
global_route -start_incremental
repair_timing -setup -setup_margin 5
repair_hold 5
repair_timing -hold -hold_margin 1 -allow_setup_violations {*}$::hold_repair_options
repair_timing -setup -setup_margin 5
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M6 \
  -output_drc [stage_file 9_route drc.rpt] -droute_time_limit 1200 -verbose 1

set antennas [check_antennas]
puts "routed antennas: $antennas"

save_stage 9_route
