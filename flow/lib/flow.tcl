# Procedures shared by the stages of the layout flow

proc setting {name} {
  if {![info exists ::env($name)]} { flow_fail "the setting $name is missing" }
  return [string trim $::env($name)]
}

proc flow_fail {message} {
  puts "FLOW FAILED: $message"
  exit 1
}

proc stage_file {stage extension} {
  return [setting BLOCK_BUILD]/$stage.$extension
}

# Kit and netlist, for the first stage
proc read_design {} {
  read_lef [setting TECH_LEF]
  foreach lef [concat [setting SC_LEFS] [setting MACRO_LEFS]] { read_lef $lef }
  read_timing_libraries
  read_verilog [setting NETLIST]
  link_design [setting DESIGN]
  read_constraints
}

proc read_timing_libraries {} {
  foreach lib [setting LIBS] { read_liberty $lib }
}

# A later stage starts from the database of the one before
proc open_stage {previous} {
  read_timing_libraries
  read_db [stage_file $previous odb]
  read_constraints
}

# Constraints, with a stop on any name that matches nothing
proc read_constraints {} {
  with_output_to_variable messages { read_sdc [setting SDC] }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*STA-0(?:366|367|368|369|370|363).*$} $messages]
  if {[llength $unmatched]} {
    flow_fail "the constraints name objects that are not in the design:\n[join $unmatched \n]"
  }
  source [setting SETRC]
  set_dont_use [setting DONT_USE_CELLS]
  source [setting ROUTER_SETTINGS]
}

proc save_stage {stage} {
  write_db [stage_file $stage odb]
  write_def [stage_file $stage def]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances by master name, in a stable order
proc instances_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} { lappend found $inst }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend found $inst }
  }
  return $found
}

# Every endpoint must be timed
proc check_constrained {} {
  if {[info exists ::env(UNTIMED_ENDPOINTS)]} {
    check_constrained_but [list {*}$::env(UNTIMED_ENDPOINTS)]
    return
  }
  with_output_to_variable report { check_setup -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay }
  if {[string trim $report] ne ""} {
    flow_fail "some endpoints or ports are not constrained:\n$report"
  }
}

# Every endpoint but those matching the patterns, such as those that a false path takes out
proc check_constrained_but {patterns} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  }
  set loose {}
  set warning ""
  set listed 0
  foreach line [concat [split $report \n] {{}}] {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      incr listed
      set matched 0
      foreach pattern $patterns {
        if {[string match $pattern $name]} { set matched 1 }
      }
      if {!$matched} { lappend loose $name }
      continue
    }
    if {$warning ne "" && !$listed} { lappend loose $warning }
    set warning [string trim $line]
    set listed 0
  }
  if {[llength $loose]} { flow_fail "some endpoints or ports are not constrained: [join $loose {, }]" }
}

# Macros fixed inside the core, overlapping nothing
proc check_macros {} {
  set core [[ord::get_db_block] getCoreArea]
  set boxes {}
  foreach macro [macros] {
    set name [$macro getName]
    if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
      flow_fail "macro $name is not fixed in place"
    }
    set box [$macro getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      flow_fail "macro $name leaves the core"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
          && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
        flow_fail "macros $name and $other overlap"
      }
    }
    lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin on its supply net, and both nets reached by the grid
proc check_supplies {} {
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        flow_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      flow_fail "the $net grid is broken: $message"
    }
  }
}

# SLVT cells as a share of all logic cells, taps and endcaps aside
proc check_vt_share {most} {
  set cells 0
  set fast 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} { incr fast }
  }
  set share [expr {double($fast) / $cells}]
  puts [format "SLVT: %d of %d cells (%.1f%%)" $fast $cells [expr {100 * $share}]]
  if {$share > $most} { flow_fail [format "SLVT cells are %.1f%% of all, over %.0f%%" [expr {100 * $share}] [expr {100 * $most}]] }
}

# Setup slack and the worst paths, with wires estimated from the placement
proc report_placed_timing {name} {
  estimate_parasitics -placement
  set file [stage_file $name timing.rpt]
  report_wns > $file
  report_tns >> $file
  report_worst_slack -max >> $file
  report_worst_slack -min >> $file
  report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -4 $file]
}
