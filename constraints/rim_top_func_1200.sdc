# Block top of the 1.2 GHz grade (release 2.0), functional mode (times in ps, loads in fF)
# The grade keeps release 1.0's uncertainty, OCV, port budgets and crossings; only clk_core's
# period, and with it the bound on resets and crossings, is shorter.

# clk_core
set core_period 833
set crossing_bound 833
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# pclk
set register_period 10000
create_clock -name pclk -period $register_period [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks pclk]
set_clock_uncertainty -hold 8 [get_clocks pclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Scan is off in functional operation; shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Ports
set sample_delay 400
set report_delay 500
set register_delay 4000
set scan_delay 400
source constraints/rim_top_ports.sdc

# Scan
# With scan_en held low every scan input is ignored and every scan output is idle, so the chain
# ports have no functional path; they are timed in shift.
set_false_path -from [get_ports scan_in*]
set_false_path -to [get_ports scan_out*]
