# Correlator partition of release 2.1 (1.2 GHz grade, power recovered), scan shift mode (times in ps, loads in fF)
# As release 1.0's shift mode, with the grade's hold budgets of the inputs.

# clk_core
set clock_period 10000
create_clock -name clk_core -period $clock_period [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so their own delays get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# Shift holds scan_en high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Ports
# Shift paths run from chain end to chain end through the top, so the partition keeps
# 2 ns of the 10 ns cycle for its chain ends and the top 8 ns.
set inside 2000
source constraints/rim_corr_hold_1200lp.sdc
source constraints/rim_corr_ports.sdc
