# Correlator partition: clock tree, then repair at both corners
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
open_corners 7_place
set block [ord::get_db_block]

# Spare cells
# With the grade's SPARE_REACH the placement stage added spare clusters. Their flops have no
# clock and no place in a chain, so they are left out of the mean arrival (the timer gives
# them -INF), the scan order and the check of timed endpoints.
set spare_names {}
if {[info exists ::env(SPARE_REACH)]} {
  source flow/lib/spares.tcl
  set spare_names [spare_cell_names]
}

# SRAM clock pins off the clock net
# The tree builder gives macros a tree of their own, which clocks them well ahead of the
# registers around them. The three clock pins are taken off for the build and joined to the
# register tree afterwards.
# Where a clock gate drives the SRAM's pin, the gate's clock pin is taken off in its place, and
# the gate later stands where the SRAM's buffer would.
proc clock_gate_of {pin} {
  foreach iterm [[$pin getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set sram_clocks {}
foreach macro [macros] {
  set pin [$macro findITerm clk]
  set gate [clock_gate_of $pin]
  if {$gate ne ""} {
    set pin [$gate findITerm CLK]
  }
  lappend sram_clocks $pin [[$pin getNet] getName]
  $pin disconnect
}

# Tree
# The skew bound sits well inside sign-off's 47 ps (5% of the period) for port registers
# against the mean arrival, because derates spread the registers further than the tree's
# own figure. The builder keeps about 40 ps in hand for routing, so 10 and 20 ps give the
# same tree. The slew aim holds at SS, which keeps the clock pins under the 60 ps limit at TT.
set max_skew 10
set max_sink_slew 60
clock_tree_synthesis -max_skew $max_skew -max_slew $max_sink_slew \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L

# SRAMs onto the register tree
# Each SRAM gets a buffer of its own beside its clock pin. The buffer's input goes on the net,
# of the twelve ungated tree nets driven nearest, that brings the SRAM's edge closest to the
# registers' mean late arrival. Hung on the nearest leaf net directly, the bank's pin saw
# twice the slew limit. The registers around the bank are all behind clock gates, so its
# nearest ungated leaf is about 100 um away.
proc pin_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether only buffers lie between the net and the buffer, so that no clock gate does
proc buffered_from {buffer root} {
  while 1 {
    set net [[$buffer findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
    if {[$net getName] eq $root} { return 1 }
    set buffer ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set buffer [$iterm getInst] }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} { return 0 }
  }
}

set tree_buffers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm Y] getNet]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { lappend tree_buffers $inst }
}

estimate_parasitics -placement
set late {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[dict exists $spare_names [get_full_name $cell]]} continue
  if {[string match SDFH* [get_property $cell ref_name]]} {
    lappend late [get_property $pin arrival_max]
  }
}
set target [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
puts [format "Registers' mean late clock arrival: %.1f ps" $target]

set sram_buffer BUFx4_ASAP7_75t_L
set sram_gate ICGx4_ASAP7_75t_L
set tries 12
set index 0
foreach {pin root} $sram_clocks {
  if {[string match ICG* [[[$pin getInst] getMaster] getName]]} {
    # the gate, resized to the buffer's drive, with its output net on the SRAM's pin
    set buffer [$pin getInst]
    $buffer swapMaster [[ord::get_db] findMaster $sram_gate]
    set output [[$buffer findITerm GCLK] getNet]
    $output setSigType CLOCK
    foreach iterm [$output getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} { set pin $iterm }
    }
    set input [$buffer findITerm CLK]
  } else {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $sram_buffer] clkbuf_sram_$index]
    set net [odb::dbNet_create $block clknet_sram_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set input [$buffer findITerm A]
  }
  set sram [$pin getInst]
  lassign [pin_centre $pin] x y

  # outside the SRAM's keep-out, on the side of its pins
  set macro_box [$sram getBBox]
  if {$x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {$x - [dbu 3.0] - [[$buffer getMaster] getWidth]}]
  } else {
    set buffer_x [expr {$x + [dbu 3.0]}]
  }
  $buffer setLocation $buffer_x $y
  $buffer setPlacementStatus PLACED

  set candidates {}
  foreach driver $tree_buffers {
    if {![buffered_from $driver $root]} continue
    lassign [pin_centre [$driver findITerm Y]] driver_x driver_y
    lappend candidates [list [expr {abs($driver_x - $x) + abs($driver_y - $y)}] $driver]
  }
  if {![llength $candidates]} { flow_fail "no ungated tree buffer of $root for [$sram getName]" }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$tries - 1}]] {
    lassign $candidate distance driver
    set source [[$driver findITerm Y] getNet]
    $input connect $source
    estimate_parasitics -placement
    set arrival [get_property [get_pins [$sram getName]/clk] arrival_max]
    set miss [expr {abs($arrival - $target)}]
    if {$best eq "" || $miss < [lindex $best 0]} { set best [list $miss $source $arrival $distance] }
    $input disconnect
  }
  lassign $best miss source arrival distance
  $input connect $source
  puts [format "SRAM clock: %s from %s, %.1f um away, late arrival %.1f ps" [$sram getName] \
    [$source getName] [microns $distance] $arrival]
  incr index
}
global_connect
detailed_placement

# Scan order within the tree's leaves
source flow/lib/scan_order.tcl
reorder_scan_chains [stage_file 8_cts chains.txt] $spare_names
detailed_placement

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners 8_cts tree

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 6

# Legal placement
detailed_placement
check_placement -verbose

if {[dict size $spare_names]} {
  check_constrained_but_spares
} else {
  check_constrained
}
estimate_parasitics -placement
report_corners 8_cts repaired

save_stage 8_cts
