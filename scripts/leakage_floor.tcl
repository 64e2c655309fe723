# Power of a final netlist with every clock stopped and every net still: leakage alone, per instance
set libraries $env(FLOOR_LIBS)
set netlist $env(FLOOR_NETLIST)
set top $env(FLOOR_TOP)
set parasitics $env(FLOOR_SPEF)
set table_path $env(FLOOR_TABLE)

foreach library $libraries { read_liberty $library }
read_verilog $netlist
link_design $top
read_spef $parasitics

# No clock is created, so every net, the clock nets too, takes the global density of 0. The duty
# of 0.5 weighs each cell's state-dependent leakage evenly.
set_power_activity -global -density 0 -duty 0.5
set_power_activity -input -density 0 -duty 0.5

set table [open $table_path w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set scene [sta::cmd_scene]
set rows 0
foreach instance [sta::network_leaf_instances] {
    set name [string map {\\ {}} [get_full_name $instance]]
    puts $table [join [list $name [get_property $instance ref_name] {*}[sta::instance_power $instance $scene]] \t]
    incr rows
}
close $table

puts "floor rows $rows"
puts "floor design [sta::design_power $scene]"
report_power
