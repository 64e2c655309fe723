# Block top ECO: spare-cell clusters on release 1.1's final top, with release 1.2's partitions
#
# The clusters go into free sites along the spine and in the channels at the places that the
# plan gives, with every released cell locked. Only their tie nets are new, and timing is read
# again on extracted wires with the partitions' new views.
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/rim_top/clock_report.tcl
source flow/lib/spares.tcl
set ::clock_tree_built 1
set base [setting SPARE_BASE]

# Release 1.1's final top, with its extracted wires
define_corners slow fast
foreach lib [setting LIBS] { read_liberty -corner slow $lib }
foreach lib [setting FAST_LIBS] { read_liberty -corner fast $lib }
read_db $base/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
read_spef $base/final.spef
report_corners spare_start released

add_spares [setting SPARE_PLAN] M7 M4-M7

# Final database
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners final spare_final
report_partition_clocks spare_final
report_crossings_by_corner spare_final [stage_file final crossings.rpt]
set_case_analysis 1 [get_ports scan_en]
set shift_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
set_case_analysis 0 [get_ports scan_en]
puts [format "spare_final hold with scan_en high: worst %.1f ps" $shift_hold]
if {min([corner_slack slow max], [corner_slack fast max], [corner_slack slow min], [corner_slack fast min], $shift_hold) < 0} {
  flow_fail "the spare stage broke timing on wires that the router moved"
}
