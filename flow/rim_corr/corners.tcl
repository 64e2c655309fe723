# Slow and fast corners for the stages from the clock tree on

# A stage after the tree sets ::clock_tree_built first, so that the port budgets count from
# the registers' mean clock arrival.
proc open_corners {previous} {
  define_corners slow fast
  foreach lib [setting LIBS] { read_liberty -corner slow $lib }
  foreach lib [setting FAST_LIBS] { read_liberty -corner fast $lib }
  read_db [stage_file $previous odb]
  read_constraints
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_wire_rc -clock -layer M5
}

# Hold of the scan chains is repaired with scan_en held high, as in shift mode, and then the
# functional paths with it low. The functional constraints hold scan_en at 0, so the chains'
# short QN to SI hops would otherwise stay untimed.
proc repair_hold {margin} {
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_case_analysis 0 [get_ports scan_en]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
}

proc corner_slack {corner side} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]]
}

proc corner_tns {corner side} {
  return [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene $corner] $side]]
}

# Register clock pins, the SRAMs' included, with the worst slew of either corner
proc clock_pin_slew {} {
  set worst 0.0
  set where ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set where [get_full_name $pin]
    }
  }
  return [list $worst $where]
}

# One line a figure, then the reports behind them
# The insertion line gives the registers' spread, which is the skew that matters here.
# report_clock_skew, in the report file, also counts the clock gates' own clock pins, which
# the tree drives early on purpose.
proc report_corners {stage label} {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "%s setup %s: worst %.1f ps, total %.1f ps" $label $corner \
      [corner_slack $corner max] [corner_tns $corner max]]
    lappend lines [format "%s hold %s: worst %.1f ps, total %.1f ps" $label $corner \
      [corner_slack $corner min] [corner_tns $corner min]]
  }
  set propagated [expr {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated]}]
  if {$propagated} {
    set sinks [::clock_arrival::sinks clk_core]
    foreach corner {slow fast} {
      set latencies [dict values [dict get $sinks $corner]]
      lappend lines [format "%s insertion %s: mean %.1f ps, registers %.1f to %.1f ps" $label $corner \
        [mean_clock_arrival clk_core $corner] \
        [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
    }
    lassign [clock_pin_slew] slew pin
    lappend lines [format "%s clock pin slew: worst %.1f ps at %s" $label $slew $pin]
  }
  foreach line $lines { puts $line }

  set file [stage_file $stage timing.rpt]
  set out [open $file w]
  puts $out [join $lines \n]
  if {$propagated} {
    foreach corner {slow fast} {
      with_output_to_variable text { report_clock_skew -setup -corner $corner -digits 1 }
      puts $out "\n$corner\n$text"
      with_output_to_variable text { report_clock_latency -corner $corner -digits 1 }
      puts $out $text
    }
  }
  set paths {-group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1}
  foreach corner {slow fast} {
    with_output_to_variable text { report_checks -path_delay max -corner $corner {*}$paths }
    puts $out "\nsetup $corner\n$text"
    with_output_to_variable text { report_checks -path_delay min -corner $corner {*}$paths }
    puts $out "\nhold $corner\n$text"
  }
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $out $text
  close $out
}
