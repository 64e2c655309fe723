# Correlator partition: global placement
source flow/lib/flow.tcl
open_stage 4_scan_swap

# Cells fill about 40% of the rows, so a target of 60% keeps the lanes together without
# crowding the port strip.
global_placement -timing_driven -density 0.60

save_stage 5_global_place
