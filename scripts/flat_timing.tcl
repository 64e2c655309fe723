# Flat timing of rim_top with its eight routed correlator partitions

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set build [setting FLAT_BUILD build/flat]
set modes [setting FLAT_MODES {func shift}]
set corners [setting FLAT_CORNERS {ss ff}]
file mkdir $build

# Scenes
# Without FLAT_SCENE the script starts one session for each mode and corner, FLAT_JOBS at a
# time, and fails when any of them fails. A session holds one corner only, because several
# corners in one session mix clock latencies and signoff times each corner alone.
if {[setting FLAT_SCENE ""] eq ""} {
    set jobs [setting FLAT_JOBS 4]
    set tool [setting FLAT_TOOL [info nameofexecutable]]
    set pending {}
    foreach mode $modes { foreach corner $corners { lappend pending "${mode}_$corner" } }
    set failed {}
    while {[llength $pending]} {
        set running {}
        foreach scene [lrange $pending 0 [expr {$jobs - 1}]] {
            set ::env(FLAT_SCENE) $scene
            set log [file join $build $scene.log]
            puts "flat timing: $scene, log in $log"
            lappend running $scene [open "|[list $tool -threads 1 -exit [info script]] >& $log" w]
        }
        set pending [lrange $pending $jobs end]
        foreach {scene channel} $running {
            if {[catch {close $channel}]} { lappend failed $scene }
        }
    }
    unset ::env(FLAT_SCENE)
    foreach mode $modes {
        foreach corner $corners {
            set summary [file join $build ${mode}_$corner.summary]
            if {![file exists $summary]} continue
            set channel [open $summary]
            puts -nonewline [read $channel]
            close $channel
        }
    }
    if {[llength $failed]} {
        puts "flat timing FAILED: $failed"
        exit 1
    }
    puts "flat timing PASSED: [llength $modes] modes x [llength $corners] corners"
    exit 0
}

lassign [split $::env(FLAT_SCENE) _] mode corner
set report [file join $build ${mode}_$corner.rpt]
set summary [file join $build ${mode}_$corner.summary]
file delete -force $summary

proc fail {message} {
    puts "flat timing $::mode $::corner FAILED: $message"
    set channel [open $::summary w]
    puts $channel [format "%-6s %-3s FAILED: %s" $::mode $::corner $message]
    close $channel
    exit 1
}

# Inputs
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner_name [dict get {ss SS ff FF} $corner]
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}_${corner_name}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_${corner_name}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_${corner_name}_nldm_220123.lib
}
# The SRAM views are in ns and pF, so they are read after the cells, which set ps and fF.
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram_256x64.lib

set partition_dir [setting FLAT_PARTITION_DIR build/rim_corr]
set top_dir [setting FLAT_TOP_DIR build/route_top]
set partitions {u_corr0 u_corr1 u_corr2 u_corr3 u_corr4 u_corr5 u_corr6 u_corr7}
set left_out [setting FLAT_SKIP_SPEF ""]
# FLAT_SDC_SUFFIX picks a grade's constraints, such as rim_top_func_1200.sdc.
set sdc constraints/rim_top_$mode[setting FLAT_SDC_SUFFIX ""].sdc

set inputs [list $sdc $partition_dir/final.v $top_dir/final.v $top_dir/final.spef $partition_dir/final.spef {*}$libraries]
foreach path $inputs {
    if {![file readable $path]} { fail "missing $path" }
}

# Netlists
foreach library $libraries { read_liberty $library }
read_verilog $partition_dir/final.v
read_verilog $top_dir/final.v
link_design rim_top

# Parasitics
read_spef $top_dir/final.spef
foreach instance $partitions {
    if {$instance in $left_out} {
        puts "flat timing: SPEF of $instance left out"
        continue
    }
    read_spef -path $instance $partition_dir/final.spef
}

# Constraints
# FLAT_CORE_PERIOD (ps) replaces the SDC's own core_period in a copy under the build folder.
set ::clock_tree_built 1
set core_period [setting FLAT_CORE_PERIOD ""]
if {$core_period ne ""} {
    set channel [open $sdc]
    set constraints [read $channel]
    close $channel
    if {![regsub -line {^set core_period .*$} $constraints "set core_period $core_period" constraints]} {
        fail "no core_period in $sdc"
    }
    set sdc [file join $build rim_top_${mode}_$core_period.sdc]
    set channel [open $sdc w]
    puts -nonewline $channel $constraints
    close $channel
    puts "flat timing: clk_core period $core_period ps"
}

# Port reference
# The block's ports count from the mean clock arrival at its own registers, as at the top's
# sign-off, where each partition is a macro and the integration notes give that insertion delay.
# Flat, the partitions' registers would pull the mean 25 to 50 ps earlier, so the ports' file
# is read from a copy that takes its reference register among the top's own registers.
proc top_reference {clock} {
    set_propagated_clock [all_clocks]
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        if {[regexp {^u_corr[0-7]/} $name]} continue
        set late [$pin arrival rise max]
        set early [$pin arrival rise min]
        if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6} continue
        lappend arrivals [list [expr {($early + $late) / 2}] $name $pin]
    }
    if {![llength $arrivals]} { fail "no top register of $clock has a clock arrival" }
    set mean [expr {[tcl::mathop::+ {*}[lmap item $arrivals { lindex $item 0 }]] / [llength $arrivals]}]
    set nearest [lindex [lsort -real -index 0 [lmap item $arrivals { list [expr {abs([lindex $item 0] - $mean)}] {*}[lrange $item 1 2] }]] 0]
    puts [format "flat timing: %s ports against %s, %d top registers' mean %.1f ps" $clock [lindex $nearest 1] \
        [llength $arrivals] [expr {$mean * 1e12}]]
    return [list -clock $clock -reference_pin [lindex $nearest 2]]
}
set ports_sdc constraints/rim_top_ports.sdc
set channel [open $ports_sdc]
set constraints [read $channel]
close $channel
foreach clock {clk_core pclk} {
    if {![regsub -all "\\\[at_mean_arrival $clock\\\]" $constraints "\[top_reference $clock\]" constraints]} {
        fail "no at_mean_arrival $clock in $ports_sdc"
    }
}
set flat_ports_sdc [file join $build rim_top_ports_${mode}_$corner.sdc]
set channel [open $flat_ports_sdc w]
puts -nonewline $channel $constraints
close $channel
set channel [open $sdc]
set constraints [read $channel]
close $channel
if {![regsub -all "source $ports_sdc" $constraints "source $flat_ports_sdc" constraints]} { fail "$sdc does not read $ports_sdc" }
set sdc [file join $build rim_top_${mode}_${corner}_flat.sdc]
set channel [open $sdc w]
puts -nonewline $channel $constraints
close $channel

source $sdc
set_propagated_clock [all_clocks]

# Annotation
# A net without parasitics is timed as an ideal wire, so an unannotated driver with any load
# fails the run. Unused outputs (SRAM read bits, half-adder CON) drive no net in the SPEF and
# time nothing, so they are listed but not counted.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} { fail "no annotation report" }
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin eq ""} { set pin [get_ports -quiet $name] }
    set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
    set loads 0
    if {$net ne ""} {
        set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
    }
    if {$loads} { lappend unannotated $name } else { incr unloaded }
}
puts "flat timing: [llength $unannotated] unannotated drivers with loads, $unloaded without"

# Figures
set setup_wns [worst_slack -max]
set hold_wns [worst_slack -min]
set setup_tns [total_negative_slack -max]
set hold_tns [total_negative_slack -min]
set figures [format "setup WNS %9.1f TNS %11.1f  hold WNS %8.1f TNS %10.1f ps  unannotated %d" \
    $setup_wns $setup_tns $hold_wns $hold_tns [llength $unannotated]]
set line [format "%-6s %-3s %s" $mode $corner $figures]
puts $line

# Reports
# with_output_to_variable runs its body in its own scope, so each report goes in as one list.
proc capture {args} {
    with_output_to_variable text $args
    return $text
}

set fields {-fields {slew cap fanout} -digits 1}
set channel [open $report w]
puts $channel "Flat timing of rim_top, mode $mode, corner $corner (ps)\n\n$annotation\n$line\n"
foreach delay {max min} {
    puts $channel [capture report_checks -path_delay $delay -group_path_count 10 -endpoint_path_count 1 {*}$fields]
}

# Crossings to the centre
foreach instance {u_corr0 u_corr3} {
    set outputs [get_pins $instance/* -filter "direction == output"]
    set inputs [get_pins $instance/* -filter "direction == input"]
    foreach delay {max min} {
        puts $channel "==== $instance to centre, $delay"
        puts $channel [capture report_checks -through $outputs -path_delay $delay -group_path_count 3 {*}$fields]
        puts $channel "==== centre to $instance, $delay"
        puts $channel [capture report_checks -through $inputs -path_delay $delay -group_path_count 3 {*}$fields]
    }
}
close $channel

# Verdict
if {[llength $unannotated]} { fail "[llength $unannotated] unannotated drivers with loads, first [lindex $unannotated 0]" }
if {$setup_wns < 0 || $hold_wns < 0} { fail "negative slack, $figures" }
set channel [open $summary w]
puts $channel $line
close $channel
