# Clock arrival at the port registers of the routed block, flat, at one corner

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

set corner [string tolower [setting PORT_CLOCK_CORNER ss]]
set build [setting PORT_CLOCK_BUILD build/own_checks/port_clock]
set partition_dir [setting FLAT_PARTITION_DIR build/rim_corr]
set top_dir [setting FLAT_TOP_DIR build/route_top]
set partitions {u_corr0 u_corr1 u_corr2 u_corr3 u_corr4 u_corr5 u_corr6 u_corr7}
file mkdir $build
set summary [file join $build $corner.summary]
file delete -force $summary

set failures 0
proc result {name pass text} {
    set line [format "port clock %s %s: %s %s" $::corner $name [string trim $text] [expr {$pass ? "PASS" : "FAIL"}]]
    puts $line
    lappend ::results $line
    if {!$pass} { incr ::failures }
}

proc finish {} {
    set channel [open $::summary w]
    puts $channel [join $::results \n]
    close $channel
    exit [expr {$::failures ? 1 : 0}]
}

proc give_up {message} {
    result session 0 $message
    finish
}
set results {}

# Inputs
if {![dict exists {ss SS tt TT ff FF} $corner]} { give_up "unknown corner '$corner'" }
set corner_name [dict get {ss SS tt TT ff FF} $corner]
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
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
# They have one corner only.
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram_256x64.lib
# A grade's constraints carry its suffix, such as rim_top_func_1200.sdc.
set sdc constraints/rim_top_func[expr {[info exists ::env(FLAT_SDC_SUFFIX)] ? $::env(FLAT_SDC_SUFFIX) : ""}].sdc
foreach path [list $sdc $partition_dir/final.v $partition_dir/final.spef $top_dir/final.v $top_dir/final.spef {*}$libraries] {
    if {![file readable $path]} { give_up "missing $path" }
}

# Netlists and parasitics
foreach library $libraries { read_liberty $library }
read_verilog $partition_dir/final.v
read_verilog $top_dir/final.v
link_design rim_top
read_spef $top_dir/final.spef
foreach instance $partitions {
    if {[get_cells -quiet $instance] eq ""} { give_up "no partition $instance in $top_dir/final.v" }
    read_spef -path $instance $partition_dir/final.spef
}

# Constraints
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]
set clock [get_clocks -quiet clk_core]
if {$clock eq ""} { give_up "no clk_core in $sdc" }
set period [get_property $clock period]

# Slow partition clock, for the fault run
# PORT_CLOCK_SLOW_ROOT is "INSTANCE PS". The first clock buffer inside that partition is given
# a delay of PS, which moves all of its registers. set_clock_latency on a pin does not serve here,
# because the timer drops it from propagated clocks.
set slow_root [setting PORT_CLOCK_SLOW_ROOT ""]
if {$slow_root ne ""} {
    lassign $slow_root instance delay
    set root_input ""
    foreach pin [get_fanout -from [get_pins $instance/clk_core] -pin_levels 1] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
        if {[string match "$instance/*" [get_full_name $pin]]} { set root_input $pin }
    }
    if {$root_input eq ""} { give_up "no clock buffer behind $instance/clk_core" }
    set root_output [get_pins -of_objects [get_cells -of_objects $root_input] -filter "direction == output"]
    set_assigned_delay -cell -from $root_input -to $root_output $delay
    puts "port clock $corner: [get_full_name $root_input] to [get_full_name $root_output] set to $delay ps"
}

# Annotation of the clock nets
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count]} { give_up "no annotation report" }
set bare_clock_drivers {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [get_property $pin clocks] ne ""} { lappend bare_clock_drivers $name }
}
result annotation [expr {![llength $bare_clock_drivers]}] \
    "[llength $bare_clock_drivers] clock drivers without parasitics of $unannotated_count unannotated [lrange $bare_clock_drivers 0 2]"

# Port registers
# A partition's port registers are the registers that its input pins reach and that reach its
# output pins. The clock, scan_en and the scan chain ends are left out, because they reach
# every flop and are not timed in this mode. part_id is tied off at the top, so its registers
# hold a constant and take no part in a crossing.
proc clock_pin_of {instance} {
    set pins [get_pins -quiet -of_objects $instance -filter "is_register_clock"]
    if {$pins eq ""} {
        foreach pin [get_pins -quiet -of_objects $instance -filter "direction == input"] {
            if {[get_property $pin clocks] ne ""} { lappend pins $pin }
        }
    }
    return $pins
}

set groups {}
set unregistered {}
foreach instance $partitions {
    set found {}
    foreach pin [get_pins $instance/*] {
        set name [get_full_name $pin]
        if {[regexp {/(clk_core|scan_en|scan_in\[\d+\]|scan_out\[\d+\]|part_id\[\d+\])$} $name]} continue
        if {[get_property $pin direction] eq "input"} {
            set reached [get_fanout -from $pin -endpoints_only -flat -only_cells]
        } else {
            set reached [get_fanin -to $pin -startpoints_only -flat -only_cells]
        }
        set before [dict size $found]
        foreach cell $reached {
            set cell_name [get_full_name $cell]
            if {![string match "$instance/*" $cell_name]} continue
            if {[string match ICG* [get_property $cell ref_name]]} continue
            foreach clock_pin [clock_pin_of $cell] { dict set found [get_full_name $clock_pin] 1 }
        }
        if {[dict size $found] == $before} { lappend unregistered $name }
    }
    dict set groups $instance [dict keys $found]
}

# Crossbar centre registers: every register of u_xbar in the top's own netlist
# A clock gate's own clock pin is driven ahead of its registers on purpose, so gates are left out
# here and above, and the registers behind them count, as in the sign-off's clock check.
set centre {}
foreach cell [get_cells -filter "is_sequential" u_xbar.*] {
    if {[string match ICG* [get_property $cell ref_name]]} continue
    foreach clock_pin [clock_pin_of $cell] { lappend centre [get_full_name $clock_pin] }
}
dict set groups centre $centre

# Arrivals
# Each register's arrival is the middle of its early and late arrival, so that the derates of
# on-chip variation do not count as skew.
set arrivals {}
set missing {}
dict for {group pins} $groups {
    foreach name $pins {
        set pin [get_pins $name]
        set late [$pin arrival rise max]
        set early [$pin arrival rise min]
        if {abs($late) > 1e-6 || abs($early) > 1e-6} {
            lappend missing $name
            continue
        }
        dict set arrivals $group $name [expr {($early + $late) / 2 * 1e12}]
    }
}
result arrivals [expr {![llength $missing]}] "[llength $missing] port registers without a clk_core arrival [lrange $missing 0 2]"

# Registers of each group
set partition_counts [lsort -unique [lmap instance $partitions { llength [dict get $groups $instance] }]]
result registers [expr {[llength $partition_counts] == 1 && $partition_counts > 0 && [llength $centre] > 0
                        && ![llength $unregistered]}] \
    "[join $partition_counts /] port registers in each partition, [llength $centre] crossbar centre registers,\
    [llength $unregistered] partition pins without a register [lrange $unregistered 0 2]"

# Insertion delay
set all {}
dict for {group values} $arrivals { lappend all {*}[dict values $values] }
if {![llength $all]} { give_up "no port register has an arrival" }
set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
foreach group [dict keys $arrivals] {
    set values [dict values [dict get $arrivals $group]]
    set line [format "port clock %s %-7s %5d registers: mean %6.1f ps, min %6.1f, max %6.1f" $corner $group \
        [llength $values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    puts $line
    lappend results $line
}
set earliest [tcl::mathfunc::min {*}$all]
set latest [tcl::mathfunc::max {*}$all]
set line [format "port clock %s insertion: mean %.1f ps, min %.1f, max %.1f over %d port registers" \
    $corner $mean $earliest $latest [llength $all]]
puts $line
lappend results $line

# Spread against the sign-off's port-skew bar
# The bar is the sign-off's one for ASAP7 with macros: every port register within 5% of the
# period of the mean arrival, and never less than 30 ps.
set limit [expr {max(0.05 * $period, 30.0)}]
set worst 0.0
set worst_pin ""
dict for {group values} $arrivals {
    dict for {name value} $values {
        if {abs($value - $mean) > $worst} {
            set worst [expr {abs($value - $mean)}]
            set worst_pin $name
        }
    }
}
result spread [expr {$worst <= $limit}] [format "%.1f ps from the mean at %s, range %.1f ps, func mode\
    (at most %.2f ps from the mean, the sign-off's port-skew bar for ASAP7 with macros, 5%% of %g ps)" \
    $worst $worst_pin [expr {$latest - $earliest}] $limit $period]
finish
