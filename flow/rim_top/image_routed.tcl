# Block top: picture of the routed layout, without the supply grid
source flow/lib/flow.tcl
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
read_def [stage_file final def]

# The partitions show as their abstracts. Fill cells are left out, so that the
# top's own cells and wires stand out in the channels and the spine.
set hidden {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages
  {Instances/Physical/Fill cell} Layers/M1 Layers/V1}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 1400 {*}$options [setting IMAGE_DIR]/rim_top_routed.png
