# Block top level, 1.2 GHz grade with recovered power: the limits of the 1.2 GHz grade,
# and the block's power in the workload at most its release 2.0 figure less a tenth of
# the part that is not the SRAMs.
kind = "block"
kit = "asap7"

# twice the planned 14,000 cells of the top's own logic
cells = 28000

[limits]
# 2% of the 3% static drop is this level's share
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Clocks

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets in functional mode

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Fixed latencies and throughput, from the testbench's FIGURE lines

[[goal]]
figure = "bench_xbar_latency_max_cycles"
max = 9

[[goal]]
figure = "xbar_latency_spread_cycles"
value = "bench_xbar_latency_max_cycles - bench_xbar_latency_min_cycles"
max = 0

[[goal]]
figure = "bench_xbar_pairs"
min = 64

# The occasion takes 524,288 / LANES cycles (65,536 at eight lanes), and the
# report may leave at most 1,000 cycles after that.
[[goal]]
figure = "report_excess_cycles"
value = "bench_report_latency_cycles - 524288 / bench_lanes"
max = 1000

[[goal]]
figure = "occasion_excess_cycles"
value = "bench_occasion_cycles - 524288 / bench_lanes"
max = 1000

# Outline, the same as the 1.0625 GHz grade's, so that the faster grade drops into the
# same place in the SoC floorplan: 554.31 x 277.02 um, 2:1 around partitions at 50%
[[goal]]
figure = "die_area_um2"
max = 153556

# Power at TT in the workload, as the sign-off counts it for the block (311.435 mW in
# release 2.0, of which 158.27 mW is neither the specification's 72 mW of SRAM power nor
# the SRAM views' own): at most 311.435 - 15.827
[[goal]]
figure = "power_mw"
max = 295.608
