# Correlator partition, 1.2 GHz grade: the specification's limits for the faster grade.
# The same function, SRAMs, layers, drop share and outline as the 1.0625 GHz grade;
# only the core clock's period is shorter.
kind = "block"
kit = "asap7"

# twice the planned 23,000 cells
cells = 46000

[limits]
# 1% of the 3% static drop is this level's share
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x128 = 4.0
fakeram_256x64 = 2.5

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline, the same as the 1.0625 GHz grade's, so that the faster grade drops into the
# same place in the SoC floorplan: 129.22 x 100.17 um, which holds the cells and SRAMs at 50%
[[goal]]
figure = "die_area_um2"
max = 12945
