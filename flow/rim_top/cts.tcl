# Block top: clk_core trunk and tree, pclk tree, then repair at both corners
source flow/lib/flow.tcl
source flow/rim_corr/corners.tcl
source flow/rim_top/scan_ports.tcl
source flow/rim_top/clock_report.tcl
open_corners 7_place
set block [ord::get_db_block]

# Spare cells
# With the grade's SPARE_REACH the placement stage added spare clusters, whose flops stay
# out of the scan order.
set spare_names {}
if {[info exists ::env(SPARE_REACH)]} {
  source flow/lib/spares.tcl
  set spare_names [spare_cell_names]
}

# Port buffers
# Setup repair at placement can take out the buffer of a port on a tight path (it did so at
# m_axis_tready), and sign-off wants a buffer at every port that switches. Such a port gets a
# buffer again beside its pin, and every port buffer is kept from here on.
proc port_buffer {bterm index} {
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] port_buffer_$index]
  set inner [odb::dbNet_create $block port_net_$index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set name [[$iterm getMTerm] getName]
    $iterm disconnect
    [$inst findITerm $name] connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

proc is_port_buffer {iterms} {
  if {[llength $iterms] != 1} { return 0 }
  return [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]]
}

set port_buffers {}
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in {clk_core pclk}} continue
  set iterms [$net getITerms]
  if {[is_port_buffer $iterms]} {
    lappend port_buffers [[[lindex $iterms 0] getInst] getName]
    continue
  }
  set buffer [port_buffer $bterm [llength $added]]
  lappend added [$bterm getName]
  lappend port_buffers [$buffer getName]
}
puts "Port buffers added: [llength $added] ([join $added {, }])"
detailed_placement
set_dont_touch [get_cells $port_buffers]

# Spine centre
set north {}
set south {}
foreach partition [instances_of rim_corr] {
  if {[$partition getOrient] eq "MX"} { lappend south $partition } else { lappend north $partition }
}
set spine_bottom [[[lindex $south 0] getBBox] yMax]
set spine_top [[[lindex $north 0] getBBox] yMin]
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set centre_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set centre_y [expr {($spine_bottom + $spine_top) / 2}]

# Trunk
# clk_core enters at the foot of the centre channel, which has no rows, so the trunk is one
# wire up the channel to a root buffer at the spine centre. Every sink moves to the buffer's
# output. The trunk net and the buffer are kept out of the tree builder's hands, which then
# builds below the buffer. With the nets listed instead (-clk_nets), the trees behind the
# clock gates were not balanced, and the gated registers came up to 275 ps late at SS.
set trunk [$block findNet clk_core]
set root [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L] clkbuf_core_root]
set root_net [odb::dbNet_create $block clknet_core_root]
$root_net setSigType CLOCK
foreach iterm [$trunk getITerms] {
  set inst [$iterm getInst]
  set mterm [$iterm getMTerm]
  $iterm disconnect
  [$inst findITerm [$mterm getName]] connect $root_net
}
[$root findITerm A] connect $trunk
[$root findITerm Y] connect $root_net
$root setLocation [expr {$centre_x - [[$root getMaster] getWidth] / 2}] $centre_y
$root setPlacementStatus PLACED
detailed_placement
$root setPlacementStatus LOCKED
lassign [$root getLocation] root_x root_y
puts [format "Trunk: clk_core from (%.2f, 0) to the root buffer at (%.2f, %.2f)" \
  [microns $centre_x] [microns $root_x] [microns $root_y]]
set_dont_touch [get_nets clk_core]
set_dont_touch [get_cells clkbuf_core_root]

# Trees
# The partitions' views carry their insertion delay as a clock tree path, which the builder
# balances against the top's registers. pclk gets a small tree of its own near the foot of the
# spine. The skew bound and slew aim are the partition's.
set max_skew 10
set max_sink_slew 60
clock_tree_synthesis -max_skew $max_skew -max_slew $max_sink_slew \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L
global_connect
detailed_placement

# Scan order within the tree's leaves
source flow/lib/scan_order.tcl
reorder_scan_chains [stage_file 9_cts chains.txt] $spare_names
detailed_placement

# Constraints again, with port budgets from the built tree
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_corners 9_cts tree
report_partition_clocks tree
report_crossings_by_corner tree [stage_file 9_cts tree_crossings.rpt]

# Repair
repair_design
repair_timing -setup -setup_margin 10
repair_hold 6
repair_scan_port_hold 6

# Legal placement
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 9_cts repaired
report_partition_clocks repaired
report_crossings_by_corner repaired [stage_file 9_cts crossings.rpt]

save_stage 9_cts
