# Block top: figures of the trees and of the crossings, at the slow and fast corners

# Mean of early and late clock arrival at a pin, at one corner
proc pin_clock_arrival {pin corner clock} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    flow_fail "no $clock arrival at [get_full_name $pin] ($corner)"
  }
  return [expr {($early + $late) / 2}]
}

# Partitions' clock pins against the top registers' mean arrival. The gap is what the views'
# insertion delay must fill for the crossbar and the partitions' port registers to share an edge.
proc report_partition_clocks {label} {
  set lines {}
  foreach corner {slow fast} {
    set mean [mean_clock_arrival clk_core $corner]
    set arrivals [lmap pin [get_pins u_corr*/clk_core] { pin_clock_arrival $pin $corner clk_core }]
    set earliest [tcl::mathfunc::min {*}$arrivals]
    set latest [tcl::mathfunc::max {*}$arrivals]
    lappend lines [format "%s partitions %s: clock pins %.1f to %.1f ps, top registers' mean %.1f ps, gap %.1f to %.1f ps" \
      $label $corner $earliest $latest $mean [expr {$mean - $latest}] [expr {$mean - $earliest}]]
    set sinks [::clock_arrival::sinks pclk]
    if {[dict exists $sinks $corner]} {
      set latencies [dict values [dict get $sinks $corner]]
      lappend lines [format "%s pclk insertion %s: mean %.1f ps, registers %.1f to %.1f ps" $label $corner \
        [mean_clock_arrival pclk $corner] [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
  }
  foreach line $lines { puts $line }
  return $lines
}

# Setup and hold of the crossings at each corner
proc crossing_slack {corner side selection} {
  set paths [find_timing_paths -path_delay $side -corner $corner {*}$selection]
  if {![llength $paths]} { return "none" }
  set path [lindex $paths 0]
  return [format "%.1f" [get_property $path slack]]
}

proc report_crossings_by_corner {label file} {
  set selections {}
  foreach partition {u_corr0 u_corr3} {
    lappend selections "$partition request" [list -through [get_pins $partition/xrq_*]]
    lappend selections "$partition bank request" [list -to [get_pins $partition/xbq_*]]
    lappend selections "$partition bank data" [list -through [get_pins $partition/xbd_*]]
    lappend selections "$partition read data" [list -to [get_pins $partition/xrd_*]]
  }
  lappend selections "m_axis_tready" [list -from [get_ports m_axis_tready]]

  set handle [open $file w]
  set heading [format "%-22s %10s %10s %10s %10s" "$label crossing" "setup SS" "setup FF" "hold SS" "hold FF"]
  puts $heading
  puts $handle $heading
  foreach {name selection} $selections {
    set line [format "%-22s %10s %10s %10s %10s" "$label $name" \
      [crossing_slack slow max $selection] [crossing_slack fast max $selection] \
      [crossing_slack slow min $selection] [crossing_slack fast min $selection]]
    puts $line
    puts $handle $line
  }
  puts $handle ""
  foreach {name selection} $selections {
    foreach {corner side} {slow max fast min} {
      with_output_to_variable text {
        report_checks -path_delay $side -corner $corner {*}$selection -format full_clock_expanded -fields {cap fanout} -digits 1
      }
      puts $handle "$name, $side at $corner\n$text"
    }
  }
  close $handle
}
