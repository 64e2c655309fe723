# Block top ports and crossings, shared by every mode (times in ps, loads in fF)

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]
set register_arrival [at_mean_arrival pclk]

# Samples
set sample_inputs [get_ports {s_axis_tdata* s_axis_tuser* s_axis_tvalid}]
set_input_delay {*}$core_arrival -max $sample_delay $sample_inputs
set_input_delay {*}$core_arrival -min 0 $sample_inputs
set_output_delay {*}$core_arrival -max $sample_delay [get_ports s_axis_tready]
set_output_delay {*}$core_arrival -min 0 [get_ports s_axis_tready]

# Reports
set report_outputs [get_ports {m_axis_tdata* m_axis_tlast m_axis_tvalid}]
set_output_delay {*}$core_arrival -max $report_delay $report_outputs
set_output_delay {*}$core_arrival -min 0 $report_outputs
set_input_delay {*}$core_arrival -max $report_delay [get_ports m_axis_tready]
set_input_delay {*}$core_arrival -min 0 [get_ports m_axis_tready]

# Registers
set register_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set register_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$register_arrival -max $register_delay $register_inputs
set_input_delay {*}$register_arrival -min 0 $register_inputs
set_output_delay {*}$register_arrival -max $register_delay $register_outputs
set_output_delay {*}$register_arrival -min 0 $register_outputs

# Scan
# The last scan_in and scan_out belong to the pclk chain, all others to clk_core.
set last_input [expr {[llength [get_ports scan_in*]] - 1}]
set last_output [expr {[llength [get_ports scan_out*]] - 1}]
set core_scan_inputs [list scan_en]
for {set chain 0} {$chain < $last_input} {incr chain} { lappend core_scan_inputs "scan_in\[$chain\]" }
set core_scan_outputs {}
for {set chain 0} {$chain < $last_output} {incr chain} { lappend core_scan_outputs "scan_out\[$chain\]" }
set_input_delay {*}$core_arrival -max $scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_arrival -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_arrival -max $scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_arrival -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$register_arrival -max $scan_delay [get_ports "scan_in\[$last_input\]"]
set_input_delay {*}$register_arrival -min 0 [get_ports "scan_in\[$last_input\]"]
set_output_delay {*}$register_arrival -max $scan_delay [get_ports "scan_out\[$last_output\]"]
set_output_delay {*}$register_arrival -min 0 [get_ports "scan_out\[$last_output\]"]

# Resets
# rst_core_n and preset_n are asynchronous and each enters a two-flop synchronizer in every
# domain that it resets. Bound them to one clk_core period, so that all of those
# synchronizers see an edge in the same cycle, and cut hold, which has no edge to refer to.
# A grade's mode file may set its own bound; release 1.0's is one period at 1.0625 GHz.
if {![info exists crossing_bound]} { set crossing_bound 941 }
set resets [get_ports {rst_core_n preset_n}]
set_max_delay $crossing_bound -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# Crossings between clk_core and pclk
# The clocks are asynchronous. Single bits cross through two-flop synchronizers and the
# settings, replica and status bundles are held stable under a request and acknowledge
# handshake. Bounding both directions to one clk_core period keeps every bit of a bundle
# within one cycle of its request, and hold between unrelated edges is cut.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
