# Correlator partition: signal pins along the south edge on M5
source flow/lib/flow.tcl
open_stage 2_grid
set block [ord::get_db_block]

# Order along the edge, west to east
# The load bus comes from the ring writer in the west of the spine, the sequencer and the
# crossbar sit at its centre, and the merge is in the east. In the mirrored south row the
# pins keep their x, so both rows meet the top's buses in the same order. The clock takes
# the middle of the edge.
set west_groups {ld_valid ld_kind* ld_bank* ld_addr* ld_data* part_id* rst_n cfg_* seq_* xrd_valid xrd_data*}
set east_groups {xrq_valid xrq_bank* xrq_addr* xbq_valid xbq_addr* xbd_valid xbd_data* pk_* scan_en}

proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set group [lmap port [get_ports $pattern] { get_full_name $port }]
    if {![llength $group]} { flow_fail "no port matches $pattern" }
    # bus bits from 0 upwards
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}
set west [ports_of $west_groups]
set east [ports_of $east_groups]
set scan_inputs [ports_of scan_in*]
set scan_outputs [ports_of scan_out*]

set placed [concat $west $east $scan_inputs $scan_outputs clk_core]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $placed} { flow_fail "port [$bterm getName] has no place in the pin order" }
}

# Slots on the M5 tracks
set layer [[ord::get_db_tech] findLayer M5]
set pitch [microns [$layer getPitch]]
set track_offset 0.012
set corner_keepout 3.0
set die [$block getDieArea]
set left [expr {[microns [$die xMin]] + $corner_keepout}]
set right [expr {[microns [$die xMax]] - $corner_keepout}]
set middle [expr {([microns [$die xMin]] + [microns [$die xMax]]) / 2}]
proc on_track {x} {
  global pitch track_offset
  return [expr {$track_offset + round(($x - $track_offset) / $pitch) * $pitch}]
}
proc slots {from to count} {
  set step [expr {($to - $from) / $count}]
  set found {}
  for {set i 0} {$i < $count} {incr i} { lappend found [on_track [expr {$from + ($i + 0.5) * $step}]] }
  return $found
}

# Each scan chain takes a strip of the core, so its two pins sit at the middle of that strip.
# The stitching step divides the core into the same strips.
set chains [llength $scan_inputs]
set strip [expr {($right - $left) / $chains}]
set reserved {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set x [on_track [expr {$left + ($chain + 0.5) * $strip}]]
  lappend reserved [list [lindex $scan_inputs $chain] [expr {$x - $pitch}]] [list [lindex $scan_outputs $chain] [expr {$x + $pitch}]]
}

proc free_slots {from to count reserved} {
  # Widen the spacing until the slots miss the reserved ones
  set want $count
  while 1 {
    set found {}
    foreach x [slots $from $to $want] {
      set clear 1
      foreach pair $reserved {
        if {abs($x - [lindex $pair 1]) < 2.5 * $::pitch} { set clear 0 }
      }
      if {$clear} { lappend found $x }
    }
    if {[llength $found] >= $count} { return [lrange $found 0 [expr {$count - 1}]] }
    incr want
  }
}

set pin_length 0.384
set pin_width [microns [$layer getWidth]]
proc put_pin {name x} {
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size [list $::pin_width $::pin_length] -force_to_die_boundary
}
put_pin clk_core [on_track $middle]
foreach name $west x [free_slots $left [expr {$middle - 2 * $pitch}] [llength $west] $reserved] { put_pin $name $x }
foreach name $east x [free_slots [expr {$middle + 2 * $pitch}] $right [llength $east] $reserved] { put_pin $name $x }
foreach pair $reserved { put_pin {*}$pair }

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { flow_fail "pin [$bterm getName] is not placed" }
}

save_stage 3_pins
