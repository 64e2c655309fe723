# Correlator partition: outline, SRAMs, rows and taps
source flow/lib/flow.tcl
read_design
check_constrained
set block [ord::get_db_block]

# SRAMs, found by their masters
set bank [instances_of fakeram_256x128]
set stores [instances_of fakeram_256x64]
if {[llength $bank] != 1 || [llength $stores] != 2} {
  flow_fail "expected one fakeram_256x128 and two fakeram_256x64, found [llength $bank] and [llength $stores]"
}
set bank [lindex $bank 0]

# The replica store is written from the load bus, so it goes next to the port edge and the
# partial-sum store above it. Count the input-port registers behind each store's write data.
proc port_registers_behind {inst} {
  set found {}
  foreach pin [get_pins [$inst getName]/wd_in*] {
    foreach start [get_fanin -to $pin -startpoints_only -flat] {
      if {[get_property $start is_port]} continue
      set register [get_property $start instance]
      foreach data [get_pins -of_objects $register -filter "direction == input"] {
        set net [get_nets -quiet -of_objects $data]
        if {$net ne "" && [llength [get_ports -quiet -of_objects $net]]} {
          dict set found [get_full_name $register] 1
        }
      }
    }
  }
  return [dict size $found]
}
set stores [lsort -decreasing -command {apply {{a b} {
  expr {[port_registers_behind $a] - [port_registers_behind $b]}
}}} $stores]
lassign $stores replica partial_sums

# Outline
# Cells and SRAMs fill half of the core. The core is as tall as the SRAM columns plus a strip
# along the south edge, which leaves about 12 um of rows below the SRAMs' keep-outs for the
# port registers.
set utilization [setting UTILIZATION]
set port_strip 14.0
set margin 1.08
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set site [[[ord::get_db] findMaster [setting TAP_CELL]] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set column [expr {max([microns [[$bank getMaster] getHeight]],
                      [microns [[$replica getMaster] getHeight]] + [microns [[$partial_sums getMaster] getHeight]])}]
set core_height [expr {ceil(($column + $port_strip) / $row_height) * $row_height}]

# The outline was sized at RTL freeze for the utilization and is fixed since (see the
# specification, section RTL freeze), so that a change of netlist moves no pin or strap.
set core_width [setting CORE_WIDTH]
# A grade built on this outline may fill it a little more than the netlist that sized it
# (FILL_BAND, in the grade's settings); release 1.0 keeps to one point.
set band [expr {[info exists ::env(FILL_BAND)] ? $::env(FILL_BAND) : 0.01}]
set fill [expr {$area / ($core_width * $core_height)}]
puts [format "cells and SRAMs fill %.2f%% of the frozen core" [expr {100 * $fill}]]
if {abs($fill - $utilization) > $band} {
  flow_fail [format "cells and SRAMs fill %.1f%% of the frozen core, not %.0f%%" [expr {100 * $fill}] [expr {100 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source [setting TRACKS]

# Signals stay on M6 and below; M7 and up belong to the top.
set_routing_layers -signal [setting ROUTING_LAYERS] -clock [setting ROUTING_LAYERS]
puts [format "Outline: core %.2f x %.2f um for %.0f um2 of cells and SRAMs" $core_width $core_height $area]

# SRAMs on the north side of the core, flush with its edges
# The bank stands at the east edge with its pins facing west. The two stores stack at the west
# edge, mirrored so that their pins face east, the replica store below.
proc snap_down {value origin step} {
  return [expr {$origin + floor(($value - $origin) / $step + 1e-6) * $step}]
}
set core_left [expr {$margin}]
set core_right [expr {$margin + $core_width}]
set core_top [expr {$margin + $core_height}]
set bank_x [snap_down [expr {$core_right - [microns [[$bank getMaster] getWidth]]}] $core_left $site_width]
set bank_y [snap_down [expr {$core_top - [microns [[$bank getMaster] getHeight]]}] $margin $row_height]
place_macro -macro_name [$bank getName] -location [list $bank_x $bank_y] -orientation R0
set upper_y [snap_down [expr {$core_top - [microns [[$partial_sums getMaster] getHeight]]}] $margin $row_height]
place_macro -macro_name [$partial_sums getName] -location [list $core_left $upper_y] -orientation MY
set lower_y [snap_down [expr {$upper_y - [microns [[$replica getMaster] getHeight]]}] $margin $row_height]
place_macro -macro_name [$replica getName] -location [list $core_left $lower_y] -orientation MY
foreach macro [macros] { $macro setPlacementStatus FIRM }
check_macros

# Rows and taps
# Rows are cut 2 um around the SRAMs, which keeps cells off their edges.
set keepout 2.0
tapcell -distance 25 -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x $keepout -halo_width_y $keepout

save_stage 1_floorplan
