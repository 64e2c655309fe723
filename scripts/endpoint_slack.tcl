# Setup slack of every endpoint at the slow corner, for the slack count by class
# ENDPOINT_STAGE is 7_place (ideal clocks, wires estimated from the placement) or final
# (propagated clocks, extracted wires). The list goes to ENDPOINT_OUT, one endpoint a line.
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
set stage [setting ENDPOINT_STAGE]
if {$stage eq "final"} {
  set ::clock_tree_built 1
  open_corners final
  read_spef [stage_file final spef]
  set corner_args [list -corner slow]
} else {
  open_stage $stage
  estimate_parasitics -placement
  set corner_args {}
}
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -format end {*}$corner_args
}
set out [open [setting ENDPOINT_OUT] w]
set count 0
foreach line [split $text \n] {
  # Endpoint, required, arrival, slack, with the slack last
  if {[regexp {^(\S+)(?:\s+\([^)]*\))?\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*\((?:MET|VIOLATED)\)\s*$} $line -> pin required arrival slack]} {
    puts $out "$pin\t$slack"
    incr count
  } elseif {[regexp {\((?:MET|VIOLATED)\)} $line]} {
    flow_fail "unparsed endpoint line: $line"
  }
}
close $out
if {$count == 0} { flow_fail "no endpoint in the report:\n[string range $text 0 2000]" }
puts "endpoints: $count written to [setting ENDPOINT_OUT]"
