# Correlator partition of release 2.1 (1.2 GHz grade, power recovered), functional mode (times in ps, loads in fF)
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
# The first budgets took half of the 108 ps that the shorter period costs from each side of
# release 1.0's split. Flat timing of the grade's first layouts (run g1200-b1) then showed the
# top's wires using 346 to 453 ps, and each group was moved halfway between what the top uses
# and what the partition gives. The inputs' hold budgets are in their own file, which both
# modes read.
# Ports without a group of their own (the tied partition index) keep 170 ps inside.
set inside 170
array set outside_of {
    rst_n 529
    xrq 528
    xrd 525
    xbq 534
    xbd 515
    ld 545
    seq 544
    pk 481
}
source constraints/rim_corr_hold_1200lp.sdc
source constraints/rim_corr_ports.sdc

# Scan
# With scan_en held low every scan input is ignored and every scan output is idle, as at the top,
# so the chain ports have no functional setup path; they are timed in shift. Release 2.1's deeper
# lane tree left the chain ends with less than a cell's delay between a 0 ps hold budget at FF and
# setup at SS. Hold stays, so that the flow's repair with scan_en high still pads the chain ends
# for shift.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
