# Port delays of one mode SDC, evaluated without a design: one line each on stdout,
# tab-separated as clock, period, direction, side, delay, source file, line and port patterns.
# Usage: tclsh budgets.tcl MODE.sdc

set mode_sdc [lindex $argv 0]
if {![file readable $mode_sdc]} { puts stderr "missing $mode_sdc"; exit 1 }

set ::clocks {}
set ::records {}

# Design queries stand for their patterns
proc get_ports {args} { return [list ports [lindex $args end]] }
proc get_clocks {args} { return [list clocks [lindex $args end]] }
proc get_lib_cells {args} { return [list lib_cells [lindex $args end]] }
proc get_pins {args} { return [list pins [lindex $args end]] }
proc all_inputs {args} { return [list ports *] }
proc all_outputs {args} { return [list ports *] }
proc at_mean_arrival {clock} { return [list -clock $clock] }

foreach command {set_clock_uncertainty set_timing_derate set_case_analysis set_driving_cell set_load
                 set_false_path set_max_delay set_min_delay set_multicycle_path set_clock_groups
                 set_propagated_clock set_input_transition set_max_transition set_max_fanout} {
  proc $command {args} {}
}

proc create_clock {args} {
  set name [lindex $args [expr {[lsearch $args -name] + 1}]]
  set period [lindex $args [expr {[lsearch $args -period] + 1}]]
  dict set ::clocks $name $period
}

proc record {direction arguments} {
  set clock [lindex $arguments [expr {[lsearch $arguments -clock] + 1}]]
  set object [lindex $arguments end]
  if {[lindex $object 0] ne "ports"} { error "a $direction delay on [lindex $object 0], not on ports" }
  foreach side {max min} {
    set at [lsearch $arguments -$side]
    if {$at < 0} continue
    set caller [info frame -2]
    if {![dict exists $caller file]} { error "a port delay outside a sourced file" }
    lappend ::records [list $clock [dict get $::clocks $clock] $direction $side \
      [lindex $arguments [expr {$at + 1}]] [dict get $caller file] [dict get $caller line] [lindex $object 1]]
  }
}
proc set_input_delay {args} { record input $args }
proc set_output_delay {args} { record output $args }

# The sign-off's helper needs a design, so it is left out.
rename source tcl_source
proc source {file} {
  if {[string match /opt/signoff/* $file]} return
  uplevel #0 [list tcl_source $file]
}

source $mode_sdc
if {![llength $::records]} { puts stderr "$mode_sdc sets no port delays"; exit 1 }
foreach record $::records { puts [join $record \t] }
