# Block top: port buffers, repair, legal placement and the placed timing
source flow/lib/flow.tcl
open_stage 6_scan_stitch

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The timer holds scan_en at 0 in this mode, so repair would not see its load. Lift the case
# analysis for the repair of slew, capacitance and fan-out, so that scan_en gets a buffer tree.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup
repair_timing -setup -setup_margin 10

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

# Every endpoint timed
# The timer lists what this mode leaves to a bound or to the shift mode: the asynchronous resets
# with the first stages of their synchronizers, which a set_max_delay bounds, and the scan
# inputs of flops and partitions, which are false paths while scan_en is low. Anything else
# stops the flow.
set resets [get_ports {rst_core_n preset_n}]
with_output_to_variable report {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}
set loose {}
foreach line [split $report \n] {
  if {![regexp {^\s+(\S+)\s*$} $line -> name]} continue
  if {$name in {rst_core_n preset_n} || [string match */SI $name] || [string match u_corr*/scan_in* $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [llength [find_timing_paths -path_delay max -from $resets -to $pin]]} continue
  lappend loose $name
}
if {[llength $loose]} { flow_fail "some endpoints or ports are not constrained: [join $loose {, }]" }
report_placed_timing 7_place

# Crossings of the farthest partitions and the report handshake
source flow/rim_top/crossings.tcl
report_crossings [stage_file 7_place crossings.rpt]

# Spare clusters, with the grade's SPARE_REACH only
# The chains are stitched by now and the spares' clock pins are tied, which keeps the spare
# flops out of scan and off the clock tree.
if {[info exists ::env(SPARE_REACH)]} {
  source flow/lib/spares.tcl
  place_spare_clusters [plan_spare_clusters 7_place]
}

save_stage 7_place
write_verilog [stage_file 7_place v]
