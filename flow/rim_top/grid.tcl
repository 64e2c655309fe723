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
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.2 -pitch 40.0 -offset 10.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.2 -pitch 40.0 -offset 10.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M7}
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

# Feed points for the drop analysis
# Each rail is fed at points on its M9 straps at most 100 um apart, as bumps would be.
set spacing 80.0
set die [$block getDieArea]
set file [open [stage_file 2_grid sources.toml] w]
puts $file "\[power\]"
foreach net {VDD VSS} {
  set points {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [microns [$box xCenter]]
      set bottom [microns [$box yMin]]
      set top [microns [$box yMax]]
      set count [expr {int(ceil(($top - $bottom) / $spacing))}]
      for {set i 0} {$i < $count} {incr i} {
        lappend points [list $x [expr {$bottom + ($i + 0.5) * ($top - $bottom) / $count}]]
      }
    }
  }
  if {![llength $points]} { flow_fail "$net has no M9 strap to feed" }
  set points [lsort -real -index 0 [lsort -real -index 1 [lsort -unique $points]]]
  puts $file "sources.$net = \["
  foreach x [lsort -real -unique [lmap point $points { lindex $point 0 }]] {
    set strap [lmap point $points { if {[lindex $point 0] == $x} { format {["M9", %.3f, %.3f]} {*}$point } else continue }]
    puts $file "  [join $strap {, }],"
  }
  puts $file "\]"
}
close $file

save_stage 2_grid
