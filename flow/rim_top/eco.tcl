# Block top ECO: release 1.1's carrier tag on release 1.0's routed top
#
# The changed registers' fan-in cones come from the patched RTL's synthesized netlist (the data
# file of eco_cones.py). They join the database beside the released logic, the changed
# registers' data pins move over to them, and what that leaves without a load goes. New cells
# take free sites near their loads while every released cell stays where it is, new flops go
# into a scan chain and onto a leaf of their own clock, and only the nets whose pins changed
# are routed again.
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/rim_top/scan_ports.tcl
source flow/rim_top/clock_report.tcl
set ::clock_tree_built 1
set base [setting ECO_BASE]

# Release 1.0's final database, with its extracted wires
define_corners slow fast
foreach lib [setting LIBS] { read_liberty -corner slow $lib }
foreach lib [setting FAST_LIBS] { read_liberty -corner fast $lib }
read_db $base/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
read_spef $base/final.spef
report_corners eco_start released

set block [ord::get_db_block]
set db [ord::get_db]
set started [clock seconds]

# Released cells and their places
set released {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set released [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "released cells: [dict size $released]"

# Routing session
# The layers and adjustments are those of the routing stage.
set_routing_layers -signal [setting ROUTING_LAYERS] -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

source [setting ECO_PATCH]
set touched {}
set anchored {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

# Net of a reference in the data file: a new net, or the output of a released register or block
proc eco_net {ref} {
  set block [ord::get_db_block]
  lassign $ref kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} { set net [odb::dbNet_create $block $name] }
    }
    pin {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { flow_fail "the cone reads $name, which the database lacks" }
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${name}_$pin]
        $iterm connect $net
      }
    }
    default { flow_fail "unexpected reference $ref" }
  }
  touch $net
  return $net
}

# New cells
# A new flop becomes the scan twin of the flop that synthesis chose, as in the scan swap stage.
set new_cells {}
set deferred {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  # Bus bits in instance names are escaped in the database, as in the released registers' names.
  set name [string map {[ \\[ ] \\]} $name]
  if {[regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master_name {SDFH\1} twin]} { set master_name $twin }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} { flow_fail "no master $master_name for $name" }
  if {[$block findInst $name] ne "NULL"} { flow_fail "$name is in the database already" }
  set inst [odb::dbInst_create $block $master $name]
  lappend new_cells $inst
  foreach connection $connections {
    set pin [lindex $connection 0]
    set kind [lindex $connection 1]
    if {$kind in {clock scan_enable}} {
      lappend deferred [list $inst $pin {*}[lrange $connection 1 end]]
      continue
    }
    set net [eco_net [lrange $connection 1 end]]
    [$inst findITerm $pin] connect $net
  }
}
puts "new cells: [llength $new_cells]"

# Changed registers read their new cones
set orphans {}
foreach change $eco_data_pins {
  lassign $change name pin
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { flow_fail "changed register $name is not in the database" }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  touch $old
  lappend orphans [$old getName]
  $iterm connect [eco_net [lrange $change 2 end]]
}

# Dead logic
# Only cells that fed the old data pins are candidates. A cell goes once none of its outputs
# has a load, and its inputs are looked at in turn. Registers, clock gates and blocks stay.
set removed {}
while {[llength $orphans]} {
  set net [$block findNet [lindex $orphans 0]]
  set orphans [lrange $orphans 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver $iterm } else { set loaded 1 }
  }
  if {$loaded} continue
  if {$driver eq ""} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAP|FILL)} [$master getName]]} {
    $driver disconnect
    odb::dbNet_destroy $net
    continue
  }
  set live 0
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm isOutputSignal]} {
      if {$other ne $net} {
        foreach load [$other getITerms] { if {[$load isInputSignal]} { set live 1 } }
        if {[llength [$other getBTerms]]} { set live 1 }
      }
    } else {
      lappend inputs $other
    }
  }
  if {$live} continue
  lappend removed [$inst getName]
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other ne "NULL" && [$iterm isOutputSignal] && $other ne $net} { lappend outputs $other }
  }
  odb::dbInst_destroy $inst
  foreach other [lsort -unique [concat $outputs [list $net]]] { odb::dbNet_destroy $other }
  foreach other $inputs {
    touch $other
    lappend orphans [$other getName]
  }
}
puts "removed cells: [llength $removed]"

# First places
# Each new cell starts at the mean of the pins that it connects, released cells fixed, new
# ones as they stand, which settles in a few rounds. Clock, scan enable and scan input pins
# don't pull.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

set places {}
set new_names {}
foreach inst $new_cells { dict set new_names [$inst getName] 1 }
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {CLK SE SI}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        set other_name [$other_inst getName]
        if {[dict exists $new_names $other_name]} {
          if {![dict exists $places $other_name]} continue
          lassign [dict get $places $other_name] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} { dict set places [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} { flow_fail "[$inst getName] connects to nothing placed" }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# Room among the fillers
# Fillers that overlap a window of three widths and three rows around each new cell make way.
# The gaps that are left are filled again at the end.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set bucket [dbu 1.0]
set fillers {}
foreach inst [$block getInsts] {
  if {![is_filler $inst]} continue
  set box [$inst getBBox]
  dict lappend fillers [expr {[$box xMin] / $bucket}],[expr {[$box yMin] / $row_height}] $inst
}
set fillers_removed 0
foreach inst $new_cells {
  set width [[$inst getMaster] getWidth]
  lassign [dict get $places [$inst getName]] x y
  set left [expr {round($x) - $width}]
  set right [expr {round($x) + 2 * $width}]
  set bottom [expr {round($y) - $row_height}]
  set top [expr {round($y) + 2 * $row_height}]
  for {set column [expr {$left / $bucket - 1}]} {$column <= $right / $bucket} {incr column} {
    for {set row [expr {$bottom / $row_height}]} {$row <= $top / $row_height} {incr row} {
      if {![dict exists $fillers $column,$row]} continue
      set kept {}
      foreach filler [dict get $fillers $column,$row] {
        set box [$filler getBBox]
        if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
          odb::dbInst_destroy $filler
          incr fillers_removed
        } else {
          lappend kept $filler
        }
      }
      dict set fillers $column,$row $kept
    }
  }
}
unset fillers
puts "fillers removed for room: $fillers_removed"

# Legal sites for the new cells alone
proc place_new_cells {} {
  set statuses {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $::new_names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED LOCKED}} continue
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses { [[ord::get_db_block] findInst $name] setPlacementStatus $status }
}
place_new_cells
set displacement 0.0
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set box [$inst getBBox]
  set moved [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
  if {$moved > $displacement} { set displacement $moved }
}
puts [format "new cells legal, at most %.1f um from their first places" [microns $displacement]]

# Clock leaves
# A leaf is a net of the tree that reaches register clock pins. The ungated leaves of a port
# are found through its buffers, the leaves of a clock gate through the buffers after it.
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        lappend queue [[$inst findITerm Y] getNet]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

# Each leaf takes at most two new sinks while a leaf with fewer is left, so that no leaf's delay
# grows much against the released flops on it.
set leaf_loads {}
proc nearest_leaf {leaves inst} {
  lassign [centre $inst] x y
  set least_load [tcl::mathfunc::min {*}[lmap net $leaves { leaf_load $net }]]
  set most_load [expr {max(2, $least_load + 1)}]
  set best ""
  set best_distance 0
  foreach net $leaves {
    if {[leaf_load $net] >= $most_load} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [centre [$iterm getInst]] leaf_x leaf_y
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  dict incr ::leaf_loads [$best getName]
  return $best
}

proc leaf_load {net} {
  return [expr {[dict exists $::leaf_loads [$net getName]] ? [dict get $::leaf_loads [$net getName]] : 0}]
}

proc port_leaves {port} {
  return [clock_leaves [[[ord::get_db_block] findBTerm $port] getNet]]
}

proc gate_leaves {name} {
  set gate [[ord::get_db_block] findInst $name]
  if {$gate eq "NULL"} { flow_fail "clock gate $name is not in the database" }
  return [clock_leaves [[$gate findITerm GCLK] getNet]]
}

# Clock of each new cell, new clock gates first, so that their own leaves exist
set clocked {}
foreach kind {port gate new_gate} {
  foreach item $deferred {
    lassign $item inst pin what source name
    if {$what ne "clock" || $source ne $kind} continue
    switch $kind {
      port { set net [nearest_leaf [port_leaves $name] $inst] }
      gate { set net [nearest_leaf [gate_leaves $name] $inst] }
      new_gate { set net [[[$block findInst $name] findITerm GCLK] getNet] }
    }
    if {$net eq "" || $net eq "NULL"} { flow_fail "no clock leaf for [$inst getName]" }
    [$inst findITerm $pin] connect $net
    touch $net
    dict set anchored [$net getName] 1
    lappend clocked "[$inst getName] [$net getName]"
  }
}

# Clock root of a register: its clock pin traced back through buffers and gates to a port
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set driver ""
    foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver $iterm } }
    if {$driver eq ""} break
    set source [$driver getInst]
    set input [expr {[string match ICG* [[$source getMaster] getName]] ? "CLK" : "A"}]
    set net [[$source findITerm $input] getNet]
  }
  return ""
}

# Scan chains as they stand
# A hop is traced from a scan input back through buffers and inverters, the clock-type
# inverters that timing repair put on shared QN nets among them.
proc scan_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return [list flop $inst] }
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} break
    set net [[$inst findITerm A] getNet]
  }
  return [list none ""]
}

set released_flops {}
foreach flop [instances_of SDF*] {
  if {![dict exists $new_names [$flop getName]]} { lappend released_flops $flop }
}
set next {}
set previous {}
set heads {}
foreach flop $released_flops {
  lassign [scan_source [$flop findITerm SI]] kind source
  switch $kind {
    port { lappend heads $flop }
    flop {
      dict set next [$source getName] [$flop getName]
      dict set previous [$flop getName] [$source getName]
    }
    default { flow_fail "the scan input of [$flop getName] comes from neither a flop nor a port" }
  }
}
set chain_of {}
set chain_length {}
foreach head $heads {
  set name [$head getName]
  set length 0
  while {1} {
    dict set chain_of $name [$head getName]
    incr length
    if {![dict exists $next $name]} break
    set name [dict get $next $name]
  }
  dict set chain_length [$head getName] $length
}

# New flops into the chains
# Each new flop follows the nearest flop of its own clock root whose chain has room, and takes
# that flop's scan enable net. A chain's last flop keeps its place.
set most_flops 500
set inserted {}
foreach inst $new_cells {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set root [clock_root $inst]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach flop $released_flops {
    set name [$flop getName]
    if {![dict exists $chain_of $name] || ![dict exists $next $name]} continue
    if {[dict get $chain_length [dict get $chain_of $name]] >= $most_flops} continue
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best ne "" && $distance >= $best_distance} continue
    if {[clock_root $flop] ne $root} continue
    set best $flop
    set best_distance $distance
  }
  if {$best eq ""} { flow_fail "no chain of $root has room for [$inst getName]" }
  set after [dict get $next [$best getName]]
  set sink [[$block findInst $after] findITerm SI]
  set hop [$sink getNet]
  $sink disconnect
  [$inst findITerm SI] connect $hop
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block [$inst getName]_scan]
    [$inst findITerm QN] connect $output
  }
  $sink connect $output
  touch $hop
  touch $output
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm SE] connect $enable
  touch $enable
  dict set anchored [$enable getName] 1
  set head [dict get $chain_of [$best getName]]
  dict set chain_of [$inst getName] $head
  dict incr chain_length $head
  dict set next [$best getName] [$inst getName]
  dict set next [$inst getName] $after
  lappend inserted "[$inst getName] after [$best getName] ($root)"
}

# Scan enable of new clock gates: that of the nearest flop
foreach item $deferred {
  lassign $item inst pin what
  if {$what ne "scan_enable" || [[$inst findITerm $pin] getNet] ne "NULL"} continue
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach flop $released_flops {
    lassign [centre $flop] flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  set enable [[$best findITerm SE] getNet]
  [$inst findITerm $pin] connect $enable
  touch $enable
  dict set anchored [$enable getName] 1
}

# Routing of the nets whose pins changed
proc route_touched {label} {
  set block [ord::get_db_block]
  set rerouted 0
  foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc [stage_file final drc.rpt] -droute_time_limit 1200 -verbose 1
  puts "$label: $rerouted nets routed again"
}
global_connect
route_touched routed

# Timing on extracted wires
proc time_extracted {label} {
  extract_parasitics -ext_model_file [setting RCX_RULES]
  write_spef [stage_file final spef]
  read_spef [stage_file final spef]
  report_corners final $label
  set_case_analysis 1 [get_ports scan_en]
  set shift_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
  set_case_analysis 0 [get_ports scan_en]
  puts [format "%s hold with scan_en high: worst %.1f ps" $label $shift_hold]
  set worst [expr {min([corner_slack slow max], [corner_slack fast max], [corner_slack slow min], \
    [corner_slack fast min], $shift_hold)}]
  return $worst
}
set worst [time_extracted eco]

# Repair of what the ECO touched
# Every released cell, every net that the ECO left alone and every clock and scan enable net
# is dont_touch, so repair can only size new cells and buffer the new and rewired nets. The
# flops that now follow a new flop in a chain stay free, since a buffer ahead of a cell's pin
# needs that cell free; the check of released cells below catches any that repair resized.
# The margins are those of the routing stage.
if {$worst < 0} {
  set kept_cells {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} continue
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] ne "NULL" && [dict exists $touched [[$scan_input getNet] getName]]} continue
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
  set kept_nets {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $touched $name] || [dict exists $anchored $name] || [$net getSigType] eq "CLOCK"} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  set before [llength [$block getInsts]]
  global_route -start_incremental
  repair_timing -setup -setup_margin 5
  repair_hold 9
  repair_scan_port_hold 5
  repair_timing -setup -setup_margin 5
  foreach inst [$block getInsts] {
    if {![dict exists $released [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
      dict set new_names [$inst getName] 1
      lappend new_cells $inst
      foreach iterm [$inst getITerms] { touch [$iterm getNet] }
    }
  }
  puts "repair cells: [expr {[llength [$block getInsts]] - $before}]"
  place_new_cells
  route_touched repaired
  foreach inst $kept_cells { $inst setDoNotTouch 0 }
  foreach net $kept_nets { $net setDoNotTouch 0 }
  set worst [time_extracted eco_repaired]
}

# Fill, and the checks of a final database
filler_placement -prefix ECOFILL_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
check_supplies
set antennas [check_antennas]
puts "eco antennas: $antennas"

# Released cells that moved
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $released $name]} continue
  set box [$inst getBBox]
  if {[list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $released $name]} {
    lappend moved $name
  }
}

# Final database
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners final eco_final
report_partition_clocks eco_final
report_crossings_by_corner eco_final [stage_file final crossings.rpt]

# Records: removed cells, clock and scan hookups, chains and counts
set out [open [stage_file eco removed.txt] w]
puts $out [join [lsort $removed] \n]
close $out
set out [open [stage_file eco hookups.txt] w]
puts $out [join [concat $clocked $inserted] \n]
close $out
# The stitch stage's chain list with the new lengths; a chain is known by its last flop, which
# keeps its place.
set length_by_last {}
dict for {head length} $chain_length {
  set name $head
  while {[dict exists $next $name]} { set name [dict get $next $name] }
  dict set length_by_last [string map {\\ ""} $name] $length
}
set in [open $base/6_scan_stitch.chains.txt]
set out [open [stage_file eco chains.txt] w]
foreach line [split [string trim [read $in]] \n] {
  lassign [regexp -all -inline {\S+} $line] scan_in scan_out flops first last
  set key [string map {\\ ""} $last]
  if {![dict exists $length_by_last $key]} { flow_fail "no chain ends on $key" }
  puts $out "$scan_in $scan_out [dict get $length_by_last $key] $first $last"
}
close $in
close $out

set added 0
set fill_added 0
foreach inst [$block getInsts] {
  if {[dict exists $released [$inst getName]]} continue
  if {[is_filler $inst]} { incr fill_added } else { incr added }
}
puts "eco cells added: $added (fillers $fill_added), removed: [llength $removed] (fillers $fillers_removed), released cells moved or resized: [llength $moved]"
puts "eco nets routed again: [dict size $touched]"
puts "eco time: [expr {[clock seconds] - $started}] s"
if {[llength $moved]} { flow_fail "released cells moved or changed: [lrange $moved 0 9]" }
if {$worst < 0} { flow_fail [format "timing misses by %.1f ps after the ECO's repair" $worst] }
