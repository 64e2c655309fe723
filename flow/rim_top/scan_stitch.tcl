# Block top: the top's own scan chains, one set for clk_core and one chain for pclk
source flow/lib/flow.tcl
open_stage 5_global_place
set block [ord::get_db_block]

set longest 500

# Chain ports
# scan_in and scan_out start with the partitions' chains. The top's clk_core chains follow, and
# its pclk chain is the last bit of each.
set partition_chains [llength [get_pins u_corr0/scan_in*]]
set partition_outputs [expr {8 * $partition_chains}]
set inputs [llength [get_ports scan_in*]]
set outputs [llength [get_ports scan_out*]]
set core_chains [expr {$inputs - $partition_chains - 1}]
if {$core_chains < 1 || $outputs - $partition_outputs != $core_chains + 1} {
  flow_fail "scan ports do not fit: $inputs inputs and $outputs outputs for $partition_chains partition chains"
}

# Clock domains
# Follow each flop's clock back through buffers, inverters and clock gates to its port.
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# First stages of synchronizers
# A flop whose D comes, through buffers and inverters alone, from a flop of the other clock or
# from a reset port is the first stage of a synchronizer. A chain must not end on one, since
# the chain's output would then carry the unresolved stage out of the block.
proc source_of {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] { return [list port [$bterm getName]] }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return [list flop $inst] }
    if {![regexp {^(BUF|INV|HB)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return {}
}

set flops {core {} register {}}
set domain_of {}
foreach flop [instances_of SDF*] {
  set port [clock_port [$flop findITerm CLK]]
  switch $port {
    clk_core { set domain core }
    pclk { set domain register }
    default { flow_fail "flop [$flop getName] is clocked by neither clk_core nor pclk" }
  }
  dict lappend flops $domain $flop
  dict set domain_of $flop $domain
}
set first_stages {}
foreach flop [dict keys $domain_of] {
  lassign [source_of [$flop findITerm D]] kind source
  if {$kind eq "port" && $source in {rst_core_n preset_n}} { dict set first_stages $flop 1 }
  if {$kind eq "flop" && [dict get $domain_of $source] ne [dict get $domain_of $flop]} { dict set first_stages $flop 1 }
}
puts "Scan flops: [llength [dict get $flops core]] on clk_core, [llength [dict get $flops register]] on pclk,\
  [dict size $first_stages] capturing from the other clock or a reset port"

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

# One chain through the flops in the given order, from scan_in[input] to scan_out[output]
proc stitch {order input output} {
  global first_stages report
  set block [ord::get_db_block]
  if {[dict exists $first_stages [lindex $order end]]} {
    set order [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
  }
  set previous [port_net scan_in\[$input\]]
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$flop getName]_scan]
      [$flop findITerm QN] connect $previous
    }
  }

  # The chain's last QN drives scan_out through a buffer of its own, in place of the tie cell
  set port [port_net scan_out\[$output\]]
  foreach iterm [$port getITerms] {
    set driver [$iterm getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} { odb::dbInst_destroy $driver }
  }
  set last [lindex $order end]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_out_buffer_$output]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port
  $buffer setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $buffer setPlacementStatus PLACED
  puts $report "$input $output [llength $order] [[lindex $order 0] getName] [$last getName]"
}

# clk_core chains by strips
# The flops are cut into strips of equal count from west to east, one strip a chain, and each
# chain climbs the west half of its strip and comes back down the east half.
set core [lsort -command by_x [dict get $flops core]]
if {[llength $core] > $core_chains * $longest} {
  flow_fail "[llength $core] clk_core scan flops do not fit in $core_chains chains of $longest"
}
set per_chain [expr {int(ceil(double([llength $core]) / $core_chains))}]
set report [open [stage_file 6_scan_stitch chains.txt] w]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set strip [lrange $core [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  set half [expr {[llength $strip] / 2}]
  set order [concat [lsort -command by_y [lrange $strip 0 [expr {$half - 1}]]] \
                    [lsort -decreasing -command by_y [lrange $strip $half end]]]
  stitch $order [expr {$partition_chains + $chain}] [expr {$partition_outputs + $chain}]
}

# pclk chain, west to east
set register [lsort -command by_x [dict get $flops register]]
if {[llength $register] > $longest} {
  flow_fail "[llength $register] pclk scan flops do not fit in one chain of $longest"
}
stitch $register [expr {$inputs - 1}] [expr {$outputs - 1}]
close $report

global_connect
save_stage 6_scan_stitch
