# Correlator partition: port buffers, repair and legal placement
source flow/lib/flow.tcl
open_stage 6_scan_stitch
set block [ord::get_db_block]

# Port buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# The timer holds scan_en at 0 in this mode, so neither buffer_ports nor repair sees its load.
# Lift the case analysis for the repair of slew, capacitance and fan-out, so that scan_en
# gets a buffer tree like any other net.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# Setup
repair_timing -setup -setup_margin 10

# Legal placement
detailed_placement
improve_placement
check_placement -verbose

check_constrained
check_vt_share 0.35
report_placed_timing 7_place

# Spare clusters, with the grade's SPARE_REACH only
# The chains are stitched by now and the spares' clock pins are tied, which keeps the spare
# flops out of scan and off the clock tree.
if {[info exists ::env(SPARE_REACH)]} {
  source flow/lib/spares.tcl
  place_spare_clusters [plan_spare_clusters 7_place]
}

save_stage 7_place
write_verilog [stage_file 7_place v]
