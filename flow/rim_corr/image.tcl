# Correlator partition: picture of the placed layout, without the supply grid
source flow/lib/flow.tcl
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
read_def [stage_file 7_place def]

set hidden {Nets/Power Nets/Ground Misc/Instances/Names Misc/Instances/Pins Misc/Instances/Blockages
  Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/V1 Layers/V2 Layers/V3}
set options {}
foreach control $hidden { lappend options -display_option [list $control false] }
save_image -width 800 {*}$options [setting IMAGE_DIR]/rim_corr_placed.png
