# Block top: samples west, reports east, registers, scan, clocks and resets south
source flow/lib/flow.tcl
open_stage 2_grid
set block [ord::get_db_block]

# Spine and channels, from where the partitions stand
set north {}
set south {}
foreach partition [instances_of rim_corr] {
  if {[$partition getOrient] eq "MX"} { lappend south $partition } else { lappend north $partition }
}
set spine_bottom [microns [[[lindex $south 0] getBBox] yMax]]
set spine_top [microns [[[lindex $north 0] getBBox] yMin]]
proc by_x {a b} { expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]} }
set south [lsort -command by_x $south]
set channels {}
foreach west [lrange $south 0 end-1] east [lrange $south 1 end] {
  lappend channels [list [microns [[$west getBBox] xMax]] [microns [[$east getBBox] xMin]]]
}
lassign $channels west_channel centre_channel east_channel

# Groups of ports
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $group]} { flow_fail "no port matches $pattern" }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set samples [ports_of s_axis_*]
set reports [ports_of m_axis_*]
set registers [ports_of {apb_* pclk rst_core_n preset_n}]

# Scan ports by the side of the chains they serve
# Every partition in columns 0 and 1 has its chain outputs in the west channel, columns 2 and 3
# in the east channel. The shared chain inputs and the enable enter in the west, the top's own
# chain outputs leave in the east.
set partition_chains [llength [get_pins u_corr0/scan_out*]]
set west_scan [ports_of {scan_en scan_in*}]
set east_scan {}
foreach port [ports_of scan_out*] {
  regexp {\[(\d+)\]} $port -> bit
  set partition [expr {$bit / $partition_chains}]
  if {$partition < 8 && $partition % 4 < 2} { lappend west_scan $port } else { lappend east_scan $port }
}

set placed [concat $samples $reports $registers $west_scan $east_scan clk_core]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { flow_fail "port [$bterm getName] has no place in the pin plan" }
}

# A grade on release 1.0's outline takes every pin from 1.0's plan, so that it drops into the
# same place in the SoC floorplan.
if {[info exists ::env(PIN_PLAN)]} {
  set tech [ord::get_db_tech]
  set handle [open $::env(PIN_PLAN)]
  set planned 0
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string match #* $line] || [string match pin,* $line]} continue
    lassign [split $line ,] name layer_name x0 y0 x1 y1 status
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} { flow_fail "the pin plan names $name, which is not a port" }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] $x0 $y0 $x1 $y1
    # The database calls a DEF's FIXED status FIRM
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr planned
  }
  close $handle
  puts "pins from the plan: $planned"
} else {
  # Clock
  # clk_core enters at the middle of the centre channel, where its trunk rises to the spine centre.
  set layer [[ord::get_db_tech] findLayer M5]
  set pitch [microns [$layer getPitch]]
  set middle [expr {([lindex $centre_channel 0] + [lindex $centre_channel 1]) / 2}]
  set middle [expr {0.012 + round(($middle - 0.012) / $pitch) * $pitch}]
  place_pin -pin_name clk_core -layer M5 -location [list $middle 0] -pin_size [list [microns [$layer getWidth]] 0.384] \
    -force_to_die_boundary

  # Regions
  # Edge pins stay 2 um clear of the partitions, so their wires turn into the spine or the
  # channel without running along a partition's edge.
  set clear 2.0
  proc span {edge range} {
    lassign $range from to
    return [format "%s:%.3f-%.3f" $edge [expr {$from + $::clear}] [expr {$to - $::clear}]]
  }
  set spine [list $spine_bottom $spine_top]
  set_io_pin_constraint -pin_names $samples -region [span left $spine]
  set_io_pin_constraint -pin_names $reports -region [span right $spine]
  set_io_pin_constraint -pin_names $registers -region [span bottom $centre_channel]
  set_io_pin_constraint -pin_names $west_scan -region [span bottom $west_channel]
  set_io_pin_constraint -pin_names $east_scan -region [span bottom $east_channel]
  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { flow_fail "pin [$bterm getName] is not placed" }
}

save_stage 3_pins
