# Correlator partition of release 1.2: release 1.0's routed partition with its spare-cell
# clusters. The RTL, modes, port budgets and limits are release 1.0's.
include = "signoff/rim_corr.limits.toml"
design = "designs/rim_corr.json"

[vars]
build = "build/spare/corr"
base_build = "build/rim_corr"

[files]
synth = "$base_build/synth/rim_corr.v"
def = "$build/final.def"
gds = "$build/final.gds"
# Modes

[[mode]]
name = "func"
sdc = ["constraints/rim_corr_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_corr_shift.sdc"]

# Port budgets
# Every port meets a port register inside, and each crossing to the spine centre closes in one
# cycle. The first budgets gave the top's wire 771 ps of it everywhere; run budgets-1 moved each
# group to halfway between what the top's wires use in flat timing and what the partition gives.

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.649]

[[timing.port]]
name = ["xrq_valid", "xrq_bank*", "xrq_addr*"]
modes = ["func"]
output_ns = [0.0, 0.676]

[[timing.port]]
name = ["xrd_valid", "xrd_data*"]
modes = ["func"]
input_ns = [0.0, 0.674]

[[timing.port]]
name = ["xbq_valid", "xbq_addr*"]
modes = ["func"]
input_ns = [0.0, 0.675]

[[timing.port]]
name = ["xbd_valid", "xbd_data*"]
modes = ["func"]
output_ns = [0.0, 0.657]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.684]

[[timing.port]]
name = ["seq_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.682]

[[timing.port]]
name = ["pk_*"]
modes = ["func"]
output_ns = [0.0, 0.609]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.771]
output_ns = [0.0, 0.771]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

# SRAMs

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports only; flops become scan flops and are stitched during layout"

# Spare cells against release 1.0's routed partition
# Ports, pins, pin order, outline and every placed cell stay. The targets come from the plan in
# the specification (section Spare cells): ten clusters of 25 cells, ties included, two tie
# nets a cluster, and up to ten neighbours a cluster whose wires the router may move.

[frozen]
start = "$base_build/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]

[[goal]]
figure = "cells_added"
max = 250

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 120
