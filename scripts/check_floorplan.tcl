# Floorplan and scan targets of the placed correlator partition (DEF in CHECK_DEF)
source flow/lib/flow.tcl

read_lef [setting TECH_LEF]
foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
read_def [setting CHECK_DEF]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set tech [ord::get_db_tech]

set failures 0
proc verdict {name pass text} {
  puts "floorplan [expr {$pass ? "pass" : "FAIL"}] $name: $text"
  if {!$pass} { incr ::failures }
}

# Utilization
# Cells and SRAMs were sized to half of the core; repair may add some tenths of that.
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set utilization [expr {$area / $core_area}]
verdict utilization [expr {abs([setting UTILIZATION] - 0.50) < 0.005 && $utilization >= 0.45 && $utilization <= 0.60}] \
  [format "%.1f%% of the core after placement, from a setting of %s" [expr {100 * $utilization}] [setting UTILIZATION]]

# SRAMs: the bank in R0 at the east edge, the two stores mirrored (MY) at the west edge
set tolerance [dbu 0.2]
set banks [instances_of fakeram_256x128]
set stores [instances_of fakeram_256x64]
set pass [expr {[llength $banks] == 1 && [llength $stores] == 2}]
set text "[llength $banks] bank and [llength $stores] stores"
foreach bank $banks {
  set box [$bank getBBox]
  if {[$bank getOrient] ne "R0" || abs([$core xMax] - [$box xMax]) > $tolerance} { set pass 0 }
  append text ", [$bank getName] [$bank getOrient] at x [format %.2f [microns [$box xMin]]]"
}
foreach store $stores {
  set box [$store getBBox]
  if {[$store getOrient] ne "MY" || abs([$box xMin] - [$core xMin]) > $tolerance} { set pass 0 }
  append text ", [$store getName] [$store getOrient] at x [format %.2f [microns [$box xMin]]]"
}
verdict macros $pass $text

# Keep-outs: no cell and no row within 2 um of an SRAM
set keepout [dbu 2.0]
set intruders {}
foreach macro [macros] {
  set box [$macro getBBox]
  set xlo [expr {[$box xMin] - $keepout}]
  set ylo [expr {[$box yMin] - $keepout}]
  set xhi [expr {[$box xMax] + $keepout}]
  set yhi [expr {[$box yMax] + $keepout}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set cell [$inst getBBox]
    if {[$cell xMin] < $xhi && [$cell xMax] > $xlo && [$cell yMin] < $yhi && [$cell yMax] > $ylo} {
      lappend intruders [$inst getName]
    }
  }
  foreach row [$block getRows] {
    set cell [$row getBBox]
    if {[$cell xMin] < $xhi && [$cell xMax] > $xlo && [$cell yMin] < $yhi && [$cell yMax] > $ylo} {
      lappend intruders [$row getName]
    }
  }
}
verdict keepouts [expr {![llength $intruders]}] "[llength $intruders] cells or rows within 2 um of an SRAM [lrange $intruders 0 4]"

# Pins: every signal pin on M5 at the south edge, the clock at its middle
set stray {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] ne "M5" || [$box yMin] != [$die yMin]} { lappend stray [$bterm getName] }
    }
  }
}
set clock_box [[$block findBTerm clk_core] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set clock_off [microns [expr {abs([$clock_box xCenter] - $middle)}]]
verdict pins [expr {![llength $stray] && $clock_off < 0.5}] \
  "[llength $stray] of $signal_pins signal pins off the south edge or off M5 [lrange $stray 0 4], clock [format %.2f $clock_off] um from the middle"

# Layers: signals up to M6, supply straps and pins on M6 and below
set top [lindex [split [setting ROUTING_LAYERS] -] end]
set top_level [[$tech findLayer $top] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        set layer [$box getTechLayer]
      } elseif {[$box getTechVia] ne "NULL"} {
        set layer [[$box getTechVia] getTopLayer]
      } else {
        set layer [[$box getBlockVia] getTopLayer]
      }
      if {[$layer getRoutingLevel] > 6} { lappend high [$layer getName] }
    }
  }
}
set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] { lappend supply_pins [[$box getTechLayer] getName] }
  }
}
verdict layers [expr {$top_level <= 6 && ![llength $high] && [lsort -unique $supply_pins] eq "M6"}] \
  "signals on [setting ROUTING_LAYERS], [llength $high] supply shapes above M6, supply pins on [lsort -unique $supply_pins]"

# Scan chains, traced from each scan_in through buffers and inverters
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        set output [[$inst getFirstOutput] getNet]
        if {$output ne "NULL"} { lappend nets $output }
      }
    }
  }
  return $found
}
# An idle spare flop, whose clock pin is on its cluster's tie net, stays out of the chains by design.
set flops 0
set spares 0
foreach inst [instances_of SDFH*] {
  set clock [[$inst findITerm CLK] getNet]
  if {[regexp {^spare_c[0-9][0-9]_} [$inst getName]] && $clock ne "NULL" && \
      [regexp {^spare_c[0-9][0-9]_(lo|hi)$} [$clock getName]]} {
    incr spares
    continue
  }
  incr flops
}
set chained {}
set longest 0
set broken {}
foreach bterm [lsort -command compare_names [$block getBTerms]] {
  if {![string match scan_in* [$bterm getName]]} continue
  set name [$bterm getName]
  set net [$bterm getNet]
  set length 0
  while 1 {
    set loads [expr {$net eq "NULL" ? {} : [scan_loads $net]}]
    set next [lsearch -all -inline -index 0 $loads flop]
    if {[llength $next] == 1} {
      set flop [lindex $next 0 1]
      if {[dict exists $chained [$flop getName]]} { lappend broken "$name loops"; break }
      dict set chained [$flop getName] 1
      incr length
      set net [[$flop findITerm QN] getNet]
      continue
    }
    if {[llength $next] > 1} { lappend broken "$name forks"; break }
    if {![llength [lsearch -all -inline -index 0 $loads port]]} { lappend broken "$name ends at no scan output" }
    break
  }
  set longest [expr {max($longest, $length)}]
}
verdict scan [expr {![llength $broken] && [dict size $chained] == $flops && $longest <= 500}] \
  "[dict size $chained] of $flops scan flops in chains, the longest [set longest] long, $spares idle spare flops apart [lrange $broken 0 4]"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
