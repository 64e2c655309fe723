# Partition port budgets from flat timing, func mode at SS
#
# Run twice: PORT_BUDGET_SCENE=alone times the routed partition on its own SDC and writes each
# port's setup slack; PORT_BUDGET_SCENE=flat times the routed top flat with its eight partitions
# and writes the worst setup slack through each partition pin over the eight copies. With both
# files present, PORT_BUDGET_SCENE=split prints the balanced budget of each port group.
# The scenes alone_hold, flat_hold and split_hold do the same for the inputs' hold budgets at FF.
# FLAT_SDC_SUFFIX picks a grade's top constraints (rim_top_func$suffix.sdc), and PORT_BUDGET_CORR_SDC the partition's
# constraints of the release, which the partition's own flow reads (rim_corr_func.sdc without it). Each scene prints
# the constraints that it read.

set root [file normalize [file join [file dirname [info script]] ..]]
cd $root

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
    return $default
}

# Unconstrained pins give no number, and count as untimed.
proc slack_of {object {side max}} {
    set value [get_property $object slack_$side]
    if {![string is double -strict $value] || abs($value) > 1e20} { return 1e30 }
    return [expr {$value * 1.0}]
}

proc fail {message} {
    puts "port budgets FAILED: $message"
    exit 1
}

set build [setting PORT_BUDGET_BUILD build/port_budgets]
set scene [setting PORT_BUDGET_SCENE split]
set partition_dir [setting FLAT_PARTITION_DIR build/rim_corr]
set top_dir [setting FLAT_TOP_DIR build/route_top]
set partitions {u_corr0 u_corr1 u_corr2 u_corr3 u_corr4 u_corr5 u_corr6 u_corr7}
set suffix [setting FLAT_SDC_SUFFIX ""]
set corr_sdc [setting PORT_BUDGET_CORR_SDC constraints/rim_corr_func.sdc]
set top_sdc constraints/rim_top_func$suffix.sdc
file mkdir $build

# Port groups, as the partition's port constraints name them
set groups {
    rst_n rst_n in
    part_id part_id* in
    xrq {xrq_valid xrq_bank* xrq_addr*} out
    xrd {xrd_valid xrd_data*} in
    xbq {xbq_valid xbq_addr*} in
    xbd {xbd_valid xbd_data*} out
    ld ld_* in
    seq {seq_* cfg_*} in
    pk pk_* out
}

# Hold split
# An input's data changes no earlier than its hold budget after the partition's mean clock
# arrival. Flat, the top's register, its clock-to-output and wire put the earliest change at
# budget + flat - alone. The new budget of a group is half the earliest change of any port in
# any copy, so both levels keep the same hold margin, as the setup split does.
if {$scene eq "split_hold"} {
    foreach scene_name {alone_hold flat_hold} {
        set path [file join $build $scene_name.slack]
        if {![file readable $path]} { fail "missing $path" }
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {$line eq ""} continue
            set fields [expr {$scene_name eq "alone_hold" ? 3 : 2}]
            if {[llength $line] != $fields || ![string is double [lindex $line 1]]} { fail "unparsed line '$line' in $path" }
            set slack($scene_name,[lindex $line 0]) [lindex $line 1]
            if {$scene_name eq "alone_hold"} { set budget_of([lindex $line 0]) [lindex $line 2] }
        }
        close $channel
    }
    puts [format "%-8s %6s %9s %9s %9s %8s" group ports "earliest" "budget" "margin" change]
    foreach {group pattern direction} $groups {
        if {$direction ne "in"} continue
        set earliest {}
        set budgets {}
        set ports 0
        foreach name [array names slack alone_hold,*] {
            set port [string range $name 11 end]
            set base [regsub {\[\d+\]$} $port ""]
            set match 0
            foreach item $pattern { if {[string match $item $base] || [string match $item $port]} { set match 1 } }
            if {!$match} continue
            if {![info exists slack(flat_hold,$port)]} { fail "no flat hold slack for $port" }
            incr ports
            lappend budgets $budget_of($port)
            if {$slack(alone_hold,$port) > 1e5 || $slack(flat_hold,$port) > 1e5} continue
            lappend earliest [expr {$budget_of($port) + $slack(flat_hold,$port) - $slack(alone_hold,$port)}]
        }
        if {$ports == 0} { fail "group $group matches no port" }
        set old [tcl::mathfunc::max {*}$budgets]
        if {![llength $earliest]} {
            puts [format "%-8s %6d %9s %9s %9s %8s" $group $ports - $old - "none, untimed"]
            continue
        }
        set first [tcl::mathfunc::min {*}$earliest]
        set budget [expr {max(0, int(floor($first / 2.0)))}]
        puts [format "%-8s %6d %9.1f %9d %9.1f %+8d" $group $ports $first $budget [expr {$first - $budget}] [expr {$budget - $old}]]
    }
    exit 0
}

# Split
# A pin's top side uses its present budget less the slack that flat timing adds to the
# partition's own: used = budget + alone - flat. The new budget lies halfway between the most
# that any copy's top side uses and the most that the partition gives, so both levels keep
# the same margin.
if {$scene eq "split"} {
    foreach scene_name {alone flat} {
        set path [file join $build $scene_name.slack]
        if {![file readable $path]} { fail "missing $path" }
        set channel [open $path]
        foreach line [split [read $channel] \n] {
            if {$line eq ""} continue
            set fields [expr {$scene_name eq "alone" ? 3 : 2}]
            if {[llength $line] != $fields || ![string is double [lindex $line 1]]} { fail "unparsed line '$line' in $path" }
            set slack($scene_name,[lindex $line 0]) [lindex $line 1]
            if {$scene_name eq "alone"} { set budget_of([lindex $line 0]) [lindex $line 2] }
        }
        close $channel
    }
    puts [format "%-8s %-4s %6s %9s %9s %9s %9s %9s %8s" group dir ports "used" "gives" "budget" "top" "partition" change]
    foreach {group pattern direction} $groups {
        set used {}
        set gives {}
        set budgets {}
        set ports 0
        foreach name [array names slack alone,*] {
            set port [string range $name 6 end]
            set base [regsub {\[\d+\]$} $port ""]
            set match 0
            foreach item $pattern { if {[string match $item $base] || [string match $item $port]} { set match 1 } }
            if {!$match} continue
            if {![info exists slack(flat,$port)]} { fail "no flat slack for $port" }
            incr ports
            set alone $slack(alone,$port)
            set flat $slack(flat,$port)
            set old $budget_of($port)
            lappend budgets $old
            if {$alone > 1e5 || $flat > 1e5} continue
            lappend used [expr {$old + $alone - $flat}]
            lappend gives [expr {$old + $alone}]
        }
        set old [tcl::mathfunc::max {*}$budgets]
        if {$ports == 0} { fail "group $group matches no port" }
        if {![llength $used]} {
            puts [format "%-8s %-4s %6d %9s %9s %9s %9s %9s %8s" $group $direction $ports - - $old - - "none, untimed"]
            continue
        }
        set most_used [tcl::mathfunc::max {*}$used]
        set least_given [tcl::mathfunc::min {*}$gives]
        set budget [expr {int(floor(($most_used + $least_given) / 2.0))}]
        puts [format "%-8s %-4s %6d %9.1f %9.1f %9d %9.1f %9.1f %+8d" $group $direction $ports $most_used $least_given \
            $budget [expr {$budget - $most_used}] [expr {$least_given - $budget}] [expr {$budget - $old}]]
        if {$most_used > $least_given} { fail "group $group: the top uses $most_used ps and the partition gives $least_given ps" }
    }
    exit 0
}

# Libraries
# Setup at SS, hold at FF
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner [expr {[string match *_hold $scene] ? "FF" : "SS"}]
set side [expr {[string match *_hold $scene] ? "min" : "max"}]
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries \
        $library_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
        $library_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
        $library_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
lappend libraries $library_dir/fakeram_256x128.lib $library_dir/fakeram_256x64.lib
foreach path $libraries {
    if {![file readable $path]} { fail "missing $path" }
    read_liberty $path
}

# Slack of every partition port, alone or flat
set ::clock_tree_built 1
set output [open [file join $build $scene.slack.new] w]
if {$scene in {alone alone_hold}} {
    foreach path [list $partition_dir/final.v $partition_dir/final.spef $corr_sdc] {
        if {![file readable $path]} { fail "missing $path" }
    }
    read_verilog $partition_dir/final.v
    link_design rim_corr
    read_spef $partition_dir/final.spef
    source $corr_sdc
    puts "port budgets: $scene read the partition's constraints $corr_sdc"
    set_propagated_clock [all_clocks]
    foreach port [get_ports *] {
        set name [get_full_name $port]
        if {$name eq "clk_core"} continue
        set budget [expr {$side eq "max" ? $::outside : 0}]
        foreach {group pattern direction} $groups {
            foreach item $pattern {
                if {[string match $item [regsub {\[\d+\]$} $name ""]]} {
                    set budget [expr {$side eq "max" ? [outside $group] : [early $group]}]
                }
            }
        }
        puts $output [list $name [slack_of $port $side] $budget]
    }
} elseif {$scene in {flat flat_hold}} {
    foreach path [list $partition_dir/final.v $partition_dir/final.spef $top_dir/final.v $top_dir/final.spef \
                      $top_sdc] {
        if {![file readable $path]} { fail "missing $path" }
    }
    read_verilog $partition_dir/final.v
    read_verilog $top_dir/final.v
    link_design rim_top
    read_spef $top_dir/final.spef
    foreach instance $partitions { read_spef -path $instance $partition_dir/final.spef }
    source $top_sdc
    puts "port budgets: $scene read the top's constraints $top_sdc"
    set_propagated_clock [all_clocks]
    foreach pin [get_pins u_corr0/*] {
        set port [string range [get_full_name $pin] 8 end]
        if {$port eq "clk_core"} continue
        set worst 1e30
        foreach instance $partitions {
            set value [slack_of [get_pins $instance/$port] $side]
            if {$value < $worst} { set worst $value }
        }
        puts $output [list $port $worst]
    }
} else {
    fail "unknown scene $scene"
}
close $output
file rename -force [file join $build $scene.slack.new] [file join $build $scene.slack]
puts "port budgets: $scene slacks written to [file join $build $scene.slack]"
