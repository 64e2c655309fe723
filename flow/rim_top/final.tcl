# Block top: fill, final database and timing on extracted wires
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/rim_top/clock_report.tcl
set ::clock_tree_built 1
open_corners 10_route

# Fill
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Final database, ahead of extraction as at the partition
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]

# Timing on extracted wires
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners final extracted
report_partition_clocks extracted
report_crossings_by_corner extracted [stage_file final crossings.rpt]
