# Correlator partition ECO: spare-cell clusters on release 1.0's routed partition
#
# The clusters go into free sites at the places that the plan gives, with every released cell
# locked. Only their tie nets are new, and timing is read again on extracted wires.
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/lib/spares.tcl
set ::clock_tree_built 1
set base [setting SPARE_BASE]

# Release 1.0's final partition, with its extracted wires
define_corners slow fast
foreach lib [setting LIBS] { read_liberty -corner slow $lib }
foreach lib [setting FAST_LIBS] { read_liberty -corner fast $lib }
read_db $base/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
read_spef $base/final.spef
report_corners spare_start released

add_spares [setting SPARE_PLAN] M6 M4-M6

# Final database
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners final spare_final
if {min([corner_slack slow max], [corner_slack fast max], [corner_slack slow min], [corner_slack fast min]) < 0} {
  flow_fail "the spare stage broke timing on wires that the router moved"
}
