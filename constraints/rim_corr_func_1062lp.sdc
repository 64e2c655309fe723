# Correlator partition of release 2.3 at the 1.0625 GHz grade, functional mode (times in ps, loads in fF)
# The partition laid out for 833 ps, timed at 941 ps. Each port keeps the time inside that the
# 1.2 GHz grade gives it, and the 108 ps that the longer period adds goes to the top's side.

# clk_core
set clock_period 941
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
# The 1.2 GHz grade's outside times plus 108 ps. Ports without a group of their own (the tied
# partition index) keep 170 ps inside, as in every release.
set inside 170
array set outside_of {
    rst_n 637
    xrq 636
    xrd 633
    xbq 642
    xbd 623
    ld 653
    seq 652
    pk 589
}
source constraints/rim_corr_hold_1200lp.sdc
source constraints/rim_corr_ports.sdc

# Scan
# As at 833 ps: with scan_en held low the chain ports have no functional setup path, and their
# hold stays timed.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
