# Correlator partition of release 2.0, the 1.2 GHz grade, as built by make GRADE=1200: release
# 1.0's modes, SRAMs and scan at 0.833 ns, from the grade's sources and constraints
include = "signoff/rim_corr_1200.limits.toml"
design = "$grade_src/designs/rim_corr.json"

[vars]
grade_src = "build/g1200/src"
build = "build/g1200/rim_corr"

[files]
synth = "$build/synth/rim_corr.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rim_corr_func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_corr_shift.sdc"]

# Port budgets
# Every port meets a port register inside, and each crossing to the spine centre closes in one
# cycle. Each group's outside time is release 1.0's (run budgets-1) less half of the 108 ps
# that the shorter period takes, so the top's wires and the partition lose the same; other
# ports keep 170 ps inside (constraints of the grade's functional mode).

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.595]

[[timing.port]]
name = ["xrq_valid", "xrq_bank*", "xrq_addr*"]
modes = ["func"]
output_ns = [0.0, 0.622]

[[timing.port]]
name = ["xrd_valid", "xrd_data*"]
modes = ["func"]
input_ns = [0.0, 0.620]

[[timing.port]]
name = ["xbq_valid", "xbq_addr*"]
modes = ["func"]
input_ns = [0.0, 0.621]

[[timing.port]]
name = ["xbd_valid", "xbd_data*"]
modes = ["func"]
output_ns = [0.0, 0.603]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.0, 0.630]

[[timing.port]]
name = ["seq_*", "cfg_*"]
modes = ["func"]
input_ns = [0.0, 0.628]

[[timing.port]]
name = ["pk_*"]
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.663]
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
