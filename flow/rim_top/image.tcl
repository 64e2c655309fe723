# Block top: pictures of the placed layout and of the congestion at the spine's centre
source flow/lib/flow.tcl
read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
read_def [stage_file 7_place def]
set block [ord::get_db_block]

# Placement
# Single cells are too small to draw at the scale of the die, so the picture shows the density
# of the placed cells in 4 um bins.
gui::set_heatmap Placement rebuild
gui::set_heatmap Placement GridX 4
gui::set_heatmap Placement GridY 4
set hidden {}
foreach control {Nets/Power Nets/Ground Misc/Instances/Pins Misc/Regions} {
  lappend hidden -display_option [list $control false]
}
set density [list {*}$hidden -display_option {{Heat Maps/Placement Density} true}]
save_image -width 1200 {*}$density [setting IMAGE_DIR]/rim_top_placed.png

# OpenROAD draws a heat map's legend over the layout, so it goes into a second render, from
# which the key strip takes it.
gui::set_heatmap Placement ShowLegend 1
save_image -width 1200 {*}$density [setting IMAGE_DIR]/rim_top_placed_scale.png

# Congestion
# The placed design's global routes do not load here, so the picture is drawn from a global
# route of this session on the same placement and layers; the run's own figures are in
# 8_route_estimate.
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion
set spine_bottom {}
set spine_top {}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "rim_corr"} continue
  set box [$partition getBBox]
  if {[$partition getOrient] eq "MX"} { lappend spine_bottom [$box yMax] } else { lappend spine_top [$box yMin] }
}
set die [$block getDieArea]
set middle [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
set bottom [expr {[microns [tcl::mathfunc::max {*}$spine_bottom]] - 10}]
set top [expr {[microns [tcl::mathfunc::min {*}$spine_top]] + 10}]
set half_width [expr {($top - $bottom) * 0.9}]
set area [list [expr {$middle - $half_width}] $bottom [expr {$middle + $half_width}] $top]
set congestion [list {*}$hidden -display_option {{Heat Maps/Routing Congestion} true}]
save_image -area $area -width 560 {*}$congestion [setting IMAGE_DIR]/rim_top_congestion.png
gui::set_heatmap Routing ShowLegend 1
save_image -area $area -width 560 {*}$congestion [setting IMAGE_DIR]/rim_top_congestion_scale.png
