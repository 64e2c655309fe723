# Hold of the top's scan ports, for the stages that repair hold

# The functional constraints make the scan ports false paths, so a chain's first and last hops
# from and to the ports would get no hold repair. With scan_en held high and those exceptions
# taken back, the ports keep the functional file's 0 ps minimum delay, the same as in shift
# mode, and the hops are repaired. The exceptions and scan_en go back to the functional ones.
proc repair_scan_port_hold {margin} {
  set_case_analysis 1 [get_ports scan_en]
  unset_path_exceptions -from [get_ports scan_in*]
  unset_path_exceptions -to [get_ports scan_out*]
  repair_timing -hold -hold_margin $margin {*}$::hold_repair_options
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
  set_case_analysis 0 [get_ports scan_en]
}
