# Correlator partition ports, shared by every mode (times in ps, loads in fF)
#
# The mode file sets clock_period and inside before sourcing this file. Each port goes
# straight into a port register or comes straight from one, so a port's path inside the
# partition is only a buffer and the wire to the south edge. The rest of the cycle
# belongs to the top's wire to the spine centre.

set outside [expr {$clock_period - $inside}]

# A mode may give a port group its own budget in outside_of(GROUP), and an input group the
# earliest time at which its data can change in early_of(GROUP); without one that is 0 ps.
proc outside {group} {
    if {[info exists ::outside_of($group)]} { return $::outside_of($group) }
    return $::outside
}
proc early {group} {
    if {[info exists ::early_of($group)]} { return $::early_of($group) }
    return 0
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk_core]

# Clock and reset
set_input_delay {*}$core_arrival -max [outside rst_n] [get_ports rst_n]
set_input_delay {*}$core_arrival -min [early rst_n] [get_ports rst_n]

# Partition index, tied at the top
set_input_delay {*}$core_arrival -max [outside part_id] [get_ports part_id*]
set_input_delay {*}$core_arrival -min [early part_id] [get_ports part_id*]

# Crossbar requests and read data
set_output_delay {*}$core_arrival -max [outside xrq] [get_ports {xrq_valid xrq_bank* xrq_addr*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {xrq_valid xrq_bank* xrq_addr*}]
set_input_delay {*}$core_arrival -max [outside xrd] [get_ports {xrd_valid xrd_data*}]
set_input_delay {*}$core_arrival -min [early xrd] [get_ports {xrd_valid xrd_data*}]

# Bank requests and bank data
set_input_delay {*}$core_arrival -max [outside xbq] [get_ports {xbq_valid xbq_addr*}]
set_input_delay {*}$core_arrival -min [early xbq] [get_ports {xbq_valid xbq_addr*}]
set_output_delay {*}$core_arrival -max [outside xbd] [get_ports {xbd_valid xbd_data*}]
set_output_delay {*}$core_arrival -min 0 [get_ports {xbd_valid xbd_data*}]

# Load bus
set_input_delay {*}$core_arrival -max [outside ld] [get_ports ld_*]
set_input_delay {*}$core_arrival -min [early ld] [get_ports ld_*]

# Sequencer and settings
set_input_delay {*}$core_arrival -max [outside seq] [get_ports {seq_* cfg_*}]
set_input_delay {*}$core_arrival -min [early seq] [get_ports {seq_* cfg_*}]

# Results
set_output_delay {*}$core_arrival -max [outside pk] [get_ports pk_*]
set_output_delay {*}$core_arrival -min 0 [get_ports pk_*]

# Scan
set_input_delay {*}$core_arrival -max [outside scan] [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_arrival -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_arrival -max [outside scan] [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
