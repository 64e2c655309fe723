# Flat timing report of the block in one mode at one corner, over both levels
source flow/handoff/session.tcl

set out [setting HANDOFF]
set mode [setting MODE]
set corner [setting CORNER]
set partition [setting PARTITION_MODULE]
set report_file [setting REPORT]
set sdc constraints/rim_top_$mode[expr {[info exists ::env(FLAT_SDC_SUFFIX)] ? $::env(FLAT_SDC_SUFFIX) : ""}].sdc
set budgets_file $out/${partition}_budgets.csv

load_block $out $partition
read_block_constraints $sdc

proc number {value} {
  if {![string is double -strict $value] || abs($value) > 1e20} { return "-" }
  return [format %.1f $value]
}

proc worst {values} {
  set values [lmap value $values { expr {$value eq "-" ? [continue] : $value} }]
  if {![llength $values]} { return "-" }
  return [format %.1f [tcl::mathfunc::min {*}$values]]
}

# Fields of one CSV row, where a quoted field may hold commas
proc csv_fields {row} {
  set fields {}
  set field ""
  set quoted 0
  foreach char [split $row ""] {
    if {$char eq "\""} {
      set quoted [expr {!$quoted}]
    } elseif {$char eq "," && !$quoted} {
      lappend fields $field
      set field ""
    } else {
      append field $char
    }
  }
  lappend fields $field
  return $fields
}

proc capture {args} {
  with_output_to_variable text $args
  return $text
}

set lines {}
proc line {text} { lappend ::lines $text }

# Header
set commit [string trim [exec git rev-parse --short HEAD]]
set changed [string trim [exec git status --porcelain -- constraints rtl models flow scripts]]
if {$changed ne ""} { append commit ", with changes in the work tree" }
set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
line "rim_top flat timing, mode $mode, corner $corner"
line "Layout runs: top [setting TOP_RUN], partition [setting CORR_RUN]"
line "Sign-off runs: top [setting TOP_SIGNOFF_RUN], partition [setting CORR_SIGNOFF_RUN]"
line "Commit: $commit"
line "Netlist: $out/rim_top.v"
line "Parasitics: $out/rim_top.spef, $out/$partition.spef at [join $copies {, }]"
line "Constraints: $sdc, clocks propagated"
line "Times in ps"
line ""

# Summary
set setup_wns [number [worst_slack -max]]
set hold_wns [number [worst_slack -min]]
line "== Summary"
line [format "%-6s %10s %12s %8s" check wns tns failing]
line [format "%-6s %10s %12s %8d" setup $setup_wns [number [total_negative_slack -max]] [sta::endpoint_violation_count max]]
line [format "%-6s %10s %12s %8d" hold $hold_wns [number [total_negative_slack -min]] [sta::endpoint_violation_count min]]
line ""

# Worst paths
# One path an endpoint, so that ten copies of one path through the same register do not
# fill the list.
foreach {side title} {max Setup min Hold} {
  set ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  set ranked [lsort -real -index 0 [lmap end $ends { list [get_property $end slack] $end }]]
  set ends [lmap item [lrange $ranked 0 9] { lindex $item 1 }]
  line "== $title paths"
  line [format "%-4s %8s %-9s %s" rank slack clock "startpoint -> endpoint"]
  set rank 0
  foreach end $ends {
    incr rank
    line [format "%-4d %8s %-9s %s -> %s" $rank [number [get_property $end slack]] \
      [get_name [get_property $end endpoint_clock]] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
  }
  line ""
  # report_checks sets the columns that report_path_end then prints.
  capture report_checks -path_delay $side -fields {slew cap fanout} -digits 1 -group_path_count 1
  set rank 0
  foreach end $ends {
    incr rank
    line "-- $title path $rank"
    foreach text [split [string trim [capture sta::report_path_end $end] \n] \n] { line $text }
    line ""
  }
}

# Block ports by interface
# Clock ports are left out, and every other port must fall in one group.
set port_groups {s_axis_* s_axis_* m_axis_* m_axis_* apb_* apb_* scan_* scan_* resets {rst_core_n preset_n}}
set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set grouped {}
line "== Block ports"
line [format "%-10s %-9s %5s %10s %10s" group direction ports setup hold]
foreach {group patterns} $port_groups {
  foreach direction {input output} {
    set ports [get_ports -quiet $patterns -filter "direction == $direction"]
    if {![llength $ports]} continue
    set setup {}
    set hold {}
    foreach port $ports {
      lappend grouped [get_full_name $port]
      lappend setup [number [get_property $port slack_max]]
      lappend hold [number [get_property $port slack_min]]
    }
    line [format "%-10s %-9s %5d %10s %10s" $group $direction [llength $ports] [worst $setup] [worst $hold]]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name ni $grouped && $name ni $clock_ports} { flow_fail "port $name is in no group" }
}
line ""

# Clock insertion delay and slew
# Each register's insertion delay is midway between its early and late arrival. Clock gates
# and SRAMs count for the slew at clock pins but not for the insertion delay.
proc insertion {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e20} { return "" }
  return [expr {($early + $late) / 2.0}]
}

proc is_gate {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $pin]} { return 1 }
  }
  return 0
}

# Registers on the paths of the data ports, found once for every clock
set data_inputs [get_ports {s_axis_* m_axis_* apb_*} -filter "direction == input"]
set data_outputs [get_ports {s_axis_* m_axis_* apb_*} -filter "direction == output"]
set port_cells {}
foreach pin [concat [get_fanout -from $data_inputs -endpoints_only] [get_fanin -to $data_outputs -startpoints_only]] {
  if {[catch { get_cells -of_objects $pin } cell] || $cell eq ""} continue
  dict set port_cells [get_full_name $cell] 1
}

line "== Clocks"
line [format "%-9s %-10s %6s %8s %8s %8s %8s %8s" clock registers count mean min max spread slew]
set reference {}
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set latencies {all {} top {} partitions {} ports {}}
  set slews {all {} top {} partitions {} ports {}}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set copy [lindex [split $name /] 0]
    set sets [list all [expr {$copy in $copies ? "partitions" : "top"}]]
    if {[dict exists $port_cells $name]} { lappend sets ports }
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && abs($slew) < 1e20} {
      foreach label $sets { dict lappend slews $label $slew }
    }
    if {[get_property $cell is_macro] || [is_gate $cell]} continue
    set latency [insertion $pin]
    if {$latency eq ""} continue
    foreach label $sets { dict lappend latencies $label $latency }
    if {$copy in $copies} { dict lappend reference $clock,$copy $latency }
  }
  if {![llength [dict get $latencies all]]} { flow_fail "$clock reaches no register" }
  dict for {label values} $latencies {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    line [format "%-9s %-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $clock $label [llength $values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low $high [expr {$high - $low}] \
      [tcl::mathfunc::max {*}[dict get $slews $label]]]
  }
}
line ""

# Partition ports against their budgets
# The flat slack through a partition pin is split where the budget puts the boundary: an input
# must reach the partition's port buffer by the copy's mean register arrival plus the outside
# delay, and an output must leave its driver by the next edge plus that arrival less the outside
# delay. The capture side keeps the clock uncertainty, and the two shares add up to the flat slack.
if {![file readable $budgets_file]} { flow_fail "missing $budgets_file" }
set handle [open $budgets_file]
set rows [lrange [split [string trim [read $handle]] \n] 1 end]
close $handle
line "== Partition ports"
line [format "%-36s %-9s %5s %8s %8s %8s %10s %8s" group direction pins outside setup top partition hold]
set covered {}
set budget_clocks {}
foreach row $rows {
  lassign [csv_fields $row] row_mode group patterns direction bits clock period outside
  if {$row_mode ne $mode} continue
  lappend budget_clocks $clock
  set setup {}
  set top {}
  set inside {}
  set hold {}
  set pins 0
  foreach copy $copies {
    if {![dict exists $reference $clock,$copy]} { flow_fail "$copy has no $clock register" }
    set arrivals [dict get $reference $clock,$copy]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    foreach pin [get_pins $copy/* -filter "direction == $direction"] {
      set port [string range [get_full_name $pin] [string length $copy/] end]
      set base [regsub {\[\d+\]$} $port ""]
      set match 0
      foreach pattern $patterns {
        if {[string match $pattern $base] || [string match $pattern $port]} { set match 1 }
      }
      if {!$match} continue
      dict set covered $copy/$port 1
      incr pins
      set slack [number [get_property $pin slack_max]]
      lappend setup $slack
      lappend hold [number [get_property $pin slack_min]]
      if {$slack eq "-"} continue
      # An input is measured at the buffers inside the copy, past the top's last wire.
      set probes [list $pin]
      if {$direction eq "input"} {
        set loads [get_pins -quiet -of_objects [get_nets $copy/$port] -filter "direction == input"]
        set loads [lmap load $loads { expr {[get_property $load is_hierarchical] ? [continue] : $load} }]
        if {[llength $loads]} { set probes $loads }
      }
      set arrival -1e30
      foreach probe $probes {
        foreach edge {rise fall} {
          set value [get_property $probe arrival_max_$edge]
          if {[string is double -strict $value] && abs($value) < 1e20 && $value > $arrival} { set arrival $value }
        }
      }
      if {$arrival < -1e20} continue
      if {$direction eq "input"} {
        set top_share [expr {$mean + $outside - $arrival}]
        set inside_share [expr {$slack - $top_share}]
      } else {
        set inside_share [expr {$period + $mean - $outside - $arrival}]
        set top_share [expr {$slack - $inside_share}]
      }
      lappend top [format %.1f $top_share]
      lappend inside [format %.1f $inside_share]
    }
  }
  if {!$pins} { flow_fail "no $direction pin of $partition matches $patterns" }
  line [format "%-36s %-9s %5d %8.0f %8s %8s %10s %8s" $group $direction $pins $outside [worst $setup] [worst $top] \
    [worst $inside] [worst $hold]]
}
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    set name [get_full_name $pin]
    set port [string range $name [string length $copy/] end]
    if {![dict exists $covered $name] && $port ni $budget_clocks} { flow_fail "$name has no budget in $mode" }
  }
}
line ""

# Parasitics
# A driver that drives nothing (an unused SRAM bit or adder output) has no net in the SPEF and
# times nothing. Any other driver without parasitics would be timed as an ideal wire.
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
if {![regexp {Found \d+ unannotated drivers} $annotation]} { flow_fail "no annotation report" }
set loaded 0
set unloaded 0
foreach name [split $annotation \n] {
  set name [string trim $name]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  if {$pin eq ""} { set pin [get_ports -quiet $name] }
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  set loads 0
  if {$net ne ""} {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  }
  if {$loads} { incr loaded } else { incr unloaded }
}
if {$loaded} { flow_fail "$loaded drivers with loads have no parasitics" }
line "== Annotation"
line "unannotated drivers with loads $loaded, without $unloaded"
line ""
line "== End"

file mkdir [file dirname $report_file]
set handle [open $report_file.tmp w]
puts -nonewline $handle [join $lines \n]\n
close $handle
file rename -force $report_file.tmp $report_file
puts "timing report $mode $corner: setup $setup_wns ps, hold $hold_wns ps"
