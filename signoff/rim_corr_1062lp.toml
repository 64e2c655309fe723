# Correlator partition of release 2.3 at the 1.0625 GHz grade: the layout that make GRADE=1200lp
# builds for 833 ps, signed off against the specification's limits at 941 ps. Modes, SRAMs and scan
# are the 1.2 GHz grade's; each port group keeps its time inside, and the top's side gets 108 ps more.
include = "signoff/rim_corr.limits.toml"
design = "$grade_descriptions/designs/rim_corr.json"

[vars]
grade_descriptions = "build/g1200lp/src_1062"
build = "build/g1200lp/rim_corr"

[files]
synth = "$build/synth/rim_corr.v"
def = "$build/final.def"
gds = "$build/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rim_corr_func_1062lp.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_corr_shift_1200lp.sdc"]

# Port budgets
# The 1.2 GHz grade's budgets, which flat timing of its first layouts (run g1200-b1) set, with the
# 108 ps of the longer period added outside. The earliest changes are the grade's.

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.048, 0.637]

[[timing.port]]
name = ["part_id*"]
modes = ["func"]
input_ns = [0.048, 0.771]

[[timing.port]]
name = ["xrq_valid", "xrq_bank*", "xrq_addr*"]
modes = ["func"]
output_ns = [0.0, 0.636]

[[timing.port]]
name = ["xrd_valid", "xrd_data*"]
modes = ["func"]
input_ns = [0.018, 0.633]

[[timing.port]]
name = ["xbq_valid", "xbq_addr*"]
modes = ["func"]
input_ns = [0.028, 0.642]

[[timing.port]]
name = ["xbd_valid", "xbd_data*"]
modes = ["func"]
output_ns = [0.0, 0.623]

[[timing.port]]
name = ["ld_*"]
modes = ["func"]
input_ns = [0.020, 0.653]

[[timing.port]]
name = ["seq_*", "cfg_*"]
modes = ["func"]
input_ns = [0.025, 0.652]

[[timing.port]]
name = ["pk_*"]
modes = ["func"]
output_ns = [0.0, 0.589]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.771]
output_ns = [0.0, 0.771]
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
