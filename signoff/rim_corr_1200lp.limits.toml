# Correlator partition, 1.2 GHz grade with recovered power: the limits of the 1.2 GHz
# grade, and the partition's power in the workload at most its release 2.0 figure less a
# tenth of the part that is not the SRAMs.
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

# Power at TT in the workload, as the sign-off counts it (36.938 mW in release 2.0, of which
# 17.79 mW is neither the specification's 9.0 mW of SRAM power nor the SRAM views' own):
# at most 36.938 - 1.779
[[goal]]
figure = "power_mw"
max = 35.159
