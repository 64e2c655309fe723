# Correlator partition, functional mode (times in ps, loads in fF)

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
# A crossing leaves about 750 ps after clock-to-output, setup, uncertainty and OCV, and the
# top's wire to the farthest partition takes about 360 ps of it. The partition kept 170 ps
# for its port buffer and the wire to its edge, so 771 ps of the cycle lay outside.
set inside 170

# Budgets rebalanced once from flat timing (run budgets-1): each group's outside time lies
# halfway between the most that any copy's top side uses and the most that the partition
# gives, so both levels keep the same setup margin. Scan and part_id keep 771 ps.
array set outside_of {
    rst_n 649
    xrq 676
    xrd 674
    xbq 675
    xbd 657
    ld 684
    seq 682
    pk 609
}
source constraints/rim_corr_ports.sdc
