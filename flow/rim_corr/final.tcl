# Correlator partition: fill, final database and timing on extracted wires
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
set ::clock_tree_built 1
open_corners 9_route

# Fill
# Plain fillers carry no metal but the rails, so they go in after routing without touching
# a wire. Decap cells would, on M1.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies

# Final database
# Written ahead of extraction, which drops the router's patches from the database.
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]

# Timing on extracted wires
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners final extracted
