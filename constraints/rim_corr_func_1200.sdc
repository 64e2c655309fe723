# Correlator partition of the 1.2 GHz grade (release 2.0), functional mode (times in ps, loads in fF)
# The grade keeps release 1.0's uncertainty, OCV, modes and port grouping; only the period is shorter.

# clk_core
set clock_period 833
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

# Scan is off in functional operation; shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# Ports
# Each crossing loses 108 ps against the 1.0625 GHz grade. Release 1.0's split (run budgets-1)
# gave the top's wires and the partition the same margin on each group; the grade keeps that
# rule and takes half of the 108 ps from each side, so every group's outside time is 54 ps
# shorter. Ports without a group of their own (the tied partition index) keep 170 ps inside.
set inside 170
array set outside_of {
    rst_n 595
    xrq 622
    xrd 620
    xbq 621
    xbd 603
    ld 630
    seq 628
    pk 555
}
source constraints/rim_corr_ports.sdc
