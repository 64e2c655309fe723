# Correlator partition: scan chains stitched by location
source flow/lib/flow.tcl
open_stage 5_global_place
set block [ord::get_db_block]

set longest 500
set chains [llength [get_ports scan_in*]]
set flops [instances_of SDFH*]
if {[llength $flops] > $chains * $longest} {
  flow_fail "[llength $flops] scan flops do not fit in $chains chains of $longest"
}

proc centre_x {inst} { [$inst getBBox] xCenter }
proc centre_y {inst} { [$inst getBBox] yCenter }
proc by_x {a b} { expr {[centre_x $a] - [centre_x $b]} }
proc by_y {a b} { expr {[centre_y $a] - [centre_y $b]} }

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# Chains by strips
# The flops are cut into strips of equal count from west to east, one strip a chain. A chain
# climbs the west half of its strip and comes back down the east half, so both of its ends lie
# near its pins on the south edge.
set flops [lsort -command by_x $flops]
set per_chain [expr {int(ceil(double([llength $flops]) / $chains))}]
set report [open [stage_file 6_scan_stitch chains.txt] w]
for {set chain 0} {$chain < $chains} {incr chain} {
  set strip [lrange $flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set up [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]]
  set down [lsort -decreasing -command by_y [lrange $strip $half end]]
  set order [concat $up $down]

  set previous [port_net scan_in\[$chain\]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  # The chain's last QN drives scan_out through a buffer of its own, in place of the tie cell
  set output [port_net scan_out\[$chain\]]
  foreach iterm [$output getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $output
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED

  puts $report "$chain [llength $order] [[lindex $order 0] getName] [$last getName]"
}
close $report

global_connect
save_stage 6_scan_stitch
