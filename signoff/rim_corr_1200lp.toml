# Correlator partition of release 2.1, the 1.2 GHz grade with its power recovered, as built by
# make GRADE=1200lp: release 2.0's modes, SRAMs, scan and constraints, from release 2.1's sources
include = "signoff/rim_corr_1200lp.limits.toml"
design = "$grade_src/designs/rim_corr.json"

[vars]
grade_src = "build/g1200lp/src"
build = "build/g1200lp/rim_corr"

[files]
synth = "$build/synth/rim_corr.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rim_corr_func_1200lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_corr_shift_1200lp.sdc"]

# Port budgets
# Every port meets a port register inside, and each crossing to the spine centre closes in one
# cycle. Flat timing of the grade's first layouts (run g1200-b1) set each group halfway between
# what the top's wires use and what the partition gives, and each input group's earliest change
# at half of the earliest that flat timing found at FF. Other ports keep 170 ps inside. The
# partition index, which the top ties to a constant, has rst_n's earliest change.

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.048, 0.529]

[[timing.port]]
name = ["part_id*"]
modes = ["func"]
input_ns = [0.048, 0.663]

[[timing.port]]
name = ["xrq_valid", "xrq_bank*", "xrq_addr*"]
modes = ["func"]
output_ns = [0.0, 0.528]

[[timing.port]]
name = ["xrd_valid", "xrd_data*"]
modes = ["func"]
input_ns = [0.018, 0.525]

[[timing.port]]
name = ["xbq_valid", "xbq_addr*"]
modes = ["func"]
input_ns = [0.028, 0.534]

[[timing.port]]
name = ["xbd_valid", "xbd_data*"]
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.020, 0.545]

[[timing.port]]
name = ["seq_*", "cfg_*"]
modes = ["func"]
input_ns = [0.025, 0.544]

[[timing.port]]
name = ["pk_*"]
modes = ["func"]
output_ns = [0.0, 0.481]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.663]
output_ns = [0.0, 0.663]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
against = "mean"

# Shift keeps 8 ns outside, and the inputs' hold budgets of the functional mode.

[[timing.port]]
name = ["rst_n", "part_id*"]
modes = ["shift"]
input_ns = [0.048, 8.0]

[[timing.port]]
name = ["xrd_valid", "xrd_data*"]
modes = ["shift"]
input_ns = [0.018, 8.0]

[[timing.port]]
name = ["xbq_valid", "xbq_addr*"]
modes = ["shift"]
input_ns = [0.028, 8.0]

[[timing.port]]
name = ["ld_*"]
modes = ["shift"]
input_ns = [0.020, 8.0]

[[timing.port]]
name = ["seq_*", "cfg_*"]
modes = ["shift"]
input_ns = [0.025, 8.0]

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
