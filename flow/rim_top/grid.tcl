# Block top: rails in the spine, M7 straps, M8 and M9 mesh, partitions joined on M6
source flow/lib/flow.tcl
open_stage 1_floorplan
set block [ord::get_db_block]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# M7 straps run north-south over the whole die, across the spine's rails and the partitions'
# M6 straps alike. M8 and M9 form the mesh that the bumps feed.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.96 -pitch 10.8 -offset 2.16
# M8 and M9 carry no signals, so their straps are as wide as the rules allow (2 um) and stand
# 10 um apart for each rail. Each partition draws about 48 mA, and with straps of 1.6 um 40 um
# apart the top's own cells beside the partitions already dropped 1.4% (run top-r1).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5
add_pdn_stripe -grid top -layer M9 -width 2.0 -spacing 3.0 -pitch 10.0 -offset 2.5

# Centre straps over the partitions
# The drop analysis draws each partition's current from the midpoints of its M6 straps, and in
# run top-s3 about half of the worst drop lay on the M6 between those midpoints and the next M7
# straps, 4 to 7 um away. Four more M7 straps (VDD and VSS interleaved) therefore run down each
# partition column, the two inner ones 0.35 um either side of the midpoints. M7 takes no strap
# wider than 0.544 um, so more straps are the only way to more V6 cuts. The group leans west,
# since the regular straps come within 1.1 um east of the midpoints in the eastern columns.
# pdngen leaves out, without a message, a strap closer than about 0.15 um to a strap of the
# other net, so the stage checks the group after pdngen.
set strap_width 0.544
set strap_gap 0.15
set strap_pitch [expr {$strap_width + $strap_gap}]
set columns {}
foreach partition [instances_of rim_corr] {
  set pins [[$partition findITerm VDD] getBBox]
  lappend columns [format %.3f [microns [expr {([$pins xMin] + [$pins xMax]) / 2}]]]
}
set columns [lsort -real -unique $columns]
set column_pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
foreach west [lrange $columns 0 end-1] east [lrange $columns 1 end] {
  if {abs($east - $west - $column_pitch) > 0.002} {
    flow_fail "the partition columns are not evenly spaced: $columns"
  }
}
set first [expr {[lindex $columns 0] - [microns [[$block getCoreArea] xMin]] - 2.5 * $strap_pitch}]
foreach offset [list $first [expr {$first + 2 * $strap_pitch}]] {
  add_pdn_stripe -grid top -layer M7 -width $strap_width -spacing $strap_gap -pitch $column_pitch \
    -offset $offset -starts_with GROUND
}

add_pdn_connect -grid top -layers {M1 M2}
# The stacks from the spine's rails up to M7 end in V6 arrays, which need the same wider pitch as
# the partitions' (see below).
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8}
# The default via arrays between M8 and M9 break the cut spacing, so they get a wider pitch.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Partitions
# Their supply pins are M6 straps, which take vias from the M7 straps above them. The default
# V6 arrays stand 34 nm apart, under the 45 nm that the rules ask for.
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells rim_corr
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
check_supplies

# Each column must keep its four centre straps
foreach column $columns {
  foreach net {VDD VSS} {
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
        set x [microns [$box xCenter]]
        if {$x > $column - 3 * $strap_pitch && $x < $column + $strap_pitch} { lappend straps $x }
      }
    }
    set straps [lsort -real -unique $straps]
    if {[llength $straps] != 2} {
      flow_fail "$net has [llength $straps] M7 straps by the partition midpoint at x = $column, not 2"
    }
  }
}

# Feed points for the drop analysis
# Bumps of each rail stand 40 um apart east-west, in rows about 70 um apart. Each bump pad of
# 12 um is centred between two M9 straps of its rail and feeds both, at three points along each.
# VSS bumps stand 15 um east of the VDD bumps, since the rails' straps interleave 5 um apart.
set bump_pitch 40.0
set bump_pad 12.0
set die [$block getDieArea]
set die_height [microns [$die yMax]]
set rows [expr {int(ceil($die_height / 80.0))}]
set file [open [stage_file 2_grid sources.toml] w]
puts $file "\[power\]"
foreach net {VDD VSS} first {0 2} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [microns [$box xCenter]]
    }
  }
  if {![llength $straps]} { flow_fail "$net has no M9 strap to feed" }
  set straps [lsort -real -unique $straps]
  set points {}
  set step [expr {round($bump_pitch / ([lindex $straps 1] - [lindex $straps 0]))}]
  for {set index $first} {$index + 1 < [llength $straps]} {incr index $step} {
    set column [expr {([lindex $straps $index] + [lindex $straps $index+1]) / 2}]
    for {set row 0} {$row < $rows} {incr row} {
      set y [expr {($row + 0.5) * $die_height / $rows}]
      foreach x $straps {
        if {abs($x - $column) > $bump_pad / 2} continue
        foreach offset {-6.0 0.0 6.0} {
          lappend points [format {["M9", %.3f, %.3f]} $x [expr {$y + $offset}]]
        }
      }
    }
  }
  if {![llength $points]} { flow_fail "no bump of $net lies over an M9 strap" }
  puts $file "sources.$net = \["
  foreach point $points { puts $file "  $point," }
  puts $file "\]"
}
close $file

save_stage 2_grid
