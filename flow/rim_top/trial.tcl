# Block top trial: STATUS.ERROR from spare cells on release 1.2's routed top, in metal only
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/rim_top/clock_report.tcl
set ::clock_tree_built 1
set started [clock seconds]
set base [setting TRIAL_BASE]

# Release 1.2's final database, with its extracted wires
define_corners slow fast
foreach lib [setting LIBS] { read_liberty -corner slow $lib }
foreach lib [setting FAST_LIBS] { read_liberty -corner fast $lib }
read_db $base/final.odb
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
read_spef $base/final.spef
report_corners trial_start base

set block [ord::get_db_block]

# Every cell and its place, fill included
set cells {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set cells [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]]
}
puts "base cells: [dict size $cells]"

# Routing session
# The layers and adjustments are those of the routing stage.
set_routing_layers -signal [setting ROUTING_LAYERS] -clock M4-M7
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.3
set_global_routing_layer_adjustment M4-M7 0.2
global_route -start_incremental

set touched {}

proc touch {net} {
  if {$net ne "NULL"} { dict set ::touched [$net getName] 1 }
}

# A pin leaves its net, a tie net for a spare, and joins another
# The spare stage leaves spare cells dont_touch, and the database refuses to rewire such a
# cell, so the flag is lifted for the change and set again after it.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { flow_fail "[$inst getName] has no pin $pin" }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
  $iterm connect $net
  touch $net
  $inst setDoNotTouch $kept
}

proc instance {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} { flow_fail "$name is not in the database" }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { flow_fail "[$inst getName]/$pin is on no net" }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  if {[$block findNet $name] ne "NULL"} { flow_fail "the net $name exists already" }
  return [odb::dbNet_create $block $name]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  flow_fail "[$net getName] has no driver"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Nets that the new logic reads
# Register names are those of the synthesized netlist, with the database's escaped brackets.
set error_register [instance {u_regs.apb_pslverr$_DFF_P_}]
set pslverr_n [pin_net $error_register QN]
set read_register [instance {u_regs.apb_prdata\[24\]$_DFF_P_}]

# The register reset, active high, from an inverter on the pclk reset flop's QN
set reset_register [instance {u_reset_sync.pclk_reset$_DFF_P_}]
set reset ""
foreach iterm [[pin_net $reset_register QN] getITerms] {
  set inst [$iterm getInst]
  if {[string match INV* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
    set reset [pin_net $inst Y]
    break
  }
}
if {$reset eq ""} { flow_fail "no inverter on the QN of u_reset_sync.pclk_reset" }

# The STATUS read strobe (read data enabled, address of STATUS) is the input that the data gates
# of IGNORED's bits 1 and 2 share.
set gate_inputs {}
foreach bit {17 18} {
  set gate [[driver [pin_net [instance "u_regs.apb_prdata\\\[$bit\\\]\$_DFF_P_"] D]] getInst]
  set inputs {}
  foreach iterm [$gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
  }
  lappend gate_inputs $inputs
}
set shared {}
foreach name [lindex $gate_inputs 1] {
  if {$name in [lindex $gate_inputs 0]} { lappend shared $name }
}
if {[llength $shared] != 1} { flow_fail "the data gates of apb_prdata\[17\] and \[18\] share [llength $shared] inputs" }
set strobe [$block findNet [lindex $shared 0]]
puts "trial reads: [$pslverr_n getName] (apb_pslverr low), [$reset getName] (reset), [$strobe getName] (STATUS read)"

# Spare cells
# A spare is free while each of its inputs sits on a tie net. Each role takes the free spare of
# its kind nearest the cells that it joins.
proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {^spare_c\d+_(hi|lo)$} [$net getName]]} { return 0 }
  }
  return 1
}

set used {}
proc take_spare {kind role joined} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp "^spare_c\\d+_${kind}_\\d+\$" [$inst getName]] || ![is_free $inst]} continue
    if {[dict exists $::used [$inst getName]]} continue
    set farthest [tcl::mathfunc::max {*}[lmap other $joined { distance $inst $other }]]
    if {$best eq "" || $farthest < $best_distance} {
      set best $inst
      set best_distance $farthest
    }
  }
  if {$best eq ""} { flow_fail "no free spare $kind for $role" }
  dict set ::used [$best getName] [list [[$best getMaster] getName] $role $joined]
  return $best
}

set flop [take_spare dff "STATUS.ERROR" [list $error_register $read_register]]
set next_gate [take_spare aoi21 "next state" [list $flop $error_register [[driver $reset] getInst]]]
set read_gate [take_spare nor2 "read data" [list $flop $read_register]]
set strobe_gate [take_spare inv1 "read strobe, inverted" [list $read_gate [[driver $strobe] getInst]]]

# Sticky bit
# The flop gives !error_seen on QN, so AOI21 (A1 = QN, A2 = !apb_pslverr, B = reset) is its next
# state: !reset && (error_seen || apb_pslverr).
set error_seen_n [new_net trial_error_seen_n]
set error_seen_next [new_net trial_error_seen_next]
hook $flop QN $error_seen_n
hook $next_gate Y $error_seen_next
hook $next_gate A1 $error_seen_n
hook $next_gate A2 $pslverr_n
hook $next_gate B $reset
hook $flop D $error_seen_next

# Read data
# Bit 24 of apb_prdata, tied low until now, reads error_seen with the STATUS strobe, as NOR2 of
# the inverted strobe and QN. The tie cell that fed it keeps its place with no load.
set strobe_n [new_net trial_status_read_n]
set read_data [new_net trial_read_data_24]
hook $strobe_gate A $strobe
hook $strobe_gate Y $strobe_n
hook $read_gate A $strobe_n
hook $read_gate B $error_seen_n
hook $read_gate Y $read_data
hook $read_register D $read_data

# Clock leaf
# A leaf is a net of the pclk tree that reaches register clock pins, found through the tree's
# buffers from the port. The flop is not gated, so it takes the ungated leaf whose driver is
# nearest.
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
        lappend queue [pin_net $inst Y]
      } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      }
    }
    if {$sinks} { lappend leaves $net }
  }
  return $leaves
}

set leaf ""
set leaf_distance 0
foreach net [clock_leaves [[$block findBTerm pclk] getNet]] {
  set gap [distance $flop [[driver $net] getInst]]
  if {$leaf eq "" || $gap < $leaf_distance} {
    set leaf $net
    set leaf_distance $gap
  }
}
if {$leaf eq ""} { flow_fail "no pclk leaf" }
hook $flop CLK $leaf
set hookups [list "[$flop getName] CLK [$leaf getName]"]

# Scan chains as they stand
# A hop is traced from a scan input back through buffers and inverters to a flop or a port.
# Spare flops hang on tie nets and belong to no chain.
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

set chained {}
set next {}
set heads {}
foreach inst [instances_of SDF*] {
  if {[string match spare_c* [$inst getName]]} continue
  lassign [scan_source [$inst findITerm SI]] kind source
  switch $kind {
    port { lappend heads $inst }
    flop { dict set next [$source getName] [$inst getName] }
    default { flow_fail "the scan input of [$inst getName] comes from neither a flop nor a port" }
  }
  lappend chained $inst
}
set chain_length {}
set chain_of {}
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

# The flop into a chain
# It follows the nearest pclk flop whose chain has room, takes that flop's scan enable net, and
# feeds the flop that came next. A chain's last flop keeps its place.
set most_flops 500
set best ""
set best_distance 0
foreach inst $chained {
  set name [$inst getName]
  if {![dict exists $next $name] || [dict get $chain_length [dict get $chain_of $name]] >= $most_flops} continue
  set gap [distance $flop $inst]
  if {$best ne "" && $gap >= $best_distance} continue
  if {[clock_root $inst] ne "pclk"} continue
  set best $inst
  set best_distance $gap
}
if {$best eq ""} { flow_fail "no pclk chain has room" }
set after [instance [dict get $next [$best getName]]]
set hop [pin_net $after SI]
hook $flop SI $hop
hook $after SI $error_seen_n
hook $flop SE [pin_net $best SE]
set head [dict get $chain_of [$best getName]]
set length [dict get $chain_length $head]
lappend hookups "[$flop getName] SI after [$best getName], before [$after getName], chain of $head from $length to\
  [expr {$length + 1}] flops"

# Routing of the nets whose pins changed
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
  -output_drc [stage_file final drc.rpt] -droute_time_limit 1200 -verbose 1
puts "trial nets routed again: [dict size $touched] ([join [lsort [dict keys $touched]] {, }])"

# Cells that changed, which must be none
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set box [$inst getBBox]
  if {![dict exists $cells $name]
      || [list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]] ne [dict get $cells $name]} {
    lappend changed $name
  }
}
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} { lappend changed $name }
}
puts "trial cells added, removed, moved or resized: [llength $changed]"
if {[llength $changed]} { flow_fail "cells changed: [lrange $changed 0 9]" }

# Final database
write_db [stage_file final odb]
write_def [stage_file final def]
write_verilog [stage_file final v]

# Timing on extracted wires
extract_parasitics -ext_model_file [setting RCX_RULES]
write_spef [stage_file final spef]
read_spef [stage_file final spef]
report_corners final trial_final
set_case_analysis 1 [get_ports scan_en]
set shift_hold [expr {min([corner_slack slow min], [corner_slack fast min])}]
set_case_analysis 0 [get_ports scan_en]
puts [format "trial_final hold with scan_en high: worst %.1f ps" $shift_hold]
set worst [expr {min([corner_slack slow max], [corner_slack fast max], [corner_slack slow min], \
  [corner_slack fast min], $shift_hold)}]

# Slack of the paths into and out of the spare flop, in function and with scan_en high
set flop_cell [get_cells [$flop getName]]
foreach {mode held} {func 0 shift 1} {
  set_case_analysis $held [get_ports scan_en]
  foreach {label selection} [list into [list -to $flop_cell] from [list -from $flop_cell]] {
    puts [format "trial paths %s STATUS.ERROR, %s: setup %s / %s ps, hold %s / %s ps (slow / fast)" $label $mode \
      [crossing_slack slow max $selection] [crossing_slack fast max $selection] \
      [crossing_slack slow min $selection] [crossing_slack fast min $selection]]
  }
}
set_case_analysis 0 [get_ports scan_en]

# Records: the spares used with their distances, and the clock and scan hookups
set out [open [stage_file trial spares.txt] w]
dict for {name record} $used {
  lassign $record master role joined
  set inst [$block findInst $name]
  set farthest [tcl::mathfunc::max {*}[lmap other $joined { distance $inst $other }]]
  set line [format "%s %s %s: farthest joined cell %.2f um (%s)" $name $master $role [microns $farthest] \
    [join [lmap other $joined { $other getName }] ", "]]
  puts "trial spare $line"
  puts $out $line
}
close $out
set out [open [stage_file trial hookups.txt] w]
puts $out [join $hookups \n]
close $out
puts "trial hookups: [join $hookups {; }]"
puts "trial time: [expr {[clock seconds] - $started}] s"
if {$worst < 0} { flow_fail [format "timing misses by %.1f ps after the trial" $worst] }
