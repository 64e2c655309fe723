# Block top: setup slack of the crossbar crossings and of the report handshake

proc worst_path {args} {
  set paths [find_timing_paths -path_delay max {*}$args]
  if {![llength $paths]} { flow_fail "no path [join $args]" }
  set path [lindex $paths 0]
  return [format "%7.1f ps  %s -> %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# The corner partitions u_corr0 and u_corr3 are as far from the crossbar as any, so their four
# crossings (request, bank request, bank data, read data) bound the read. m_axis_tready must
# reach the enables of the report's output stage within its cycle.
proc report_crossings {file} {
  set selections {}
  foreach partition {u_corr0 u_corr3} {
    lappend selections "$partition request" [list -through [get_pins $partition/xrq_*]]
    lappend selections "$partition bank request" [list -to [get_pins $partition/xbq_*]]
    lappend selections "$partition bank data" [list -through [get_pins $partition/xbd_*]]
    lappend selections "$partition read data" [list -to [get_pins $partition/xrd_*]]
  }
  lappend selections "m_axis_tready" [list -from [get_ports m_axis_tready]]

  set handle [open $file w]
  foreach {name selection} $selections {
    puts $handle [format "%-22s %s" $name [worst_path {*}$selection]]
  }
  puts $handle ""
  close $handle
  foreach {name selection} $selections {
    report_checks -path_delay max {*}$selection -format full_clock_expanded -fields {cap fanout} -digits 1 >> $file
  }
  puts [exec head -[expr {[llength $selections] / 2}] $file]
}
