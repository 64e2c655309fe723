# Block top of the 1.2 GHz grade (release 2.0), scan shift mode (times in ps, loads in fF)
# As release 1.0's shift mode, with the grade's bound on resets and crossings.

# clk_core
set core_period 10000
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

# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Ports
# The tester drives every port in shift, at 40% of the cycle outside.
set sample_delay 4000
set report_delay 4000
set register_delay 4000
set scan_delay 4000
source constraints/rim_top_ports.sdc
