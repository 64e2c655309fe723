# Correlator partition of release 2.0 between occasions: the grade's routed partition on the
# between-occasion bench, run for placement and power only
include = "signoff/rim_corr_1200.limits.toml"
design = "$idle_build/designs/rim_corr_idle.json"

[vars]
idle_build = "build/idle"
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
sdc = ["constraints/rim_corr_shift_1200.sdc"]

# Port drivers and loads, as the workload's configuration gives them. The budgets themselves
# matter only to timing, which this configuration does not judge.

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

# Power over the bench's window, which leaves out reset, the replica loads and the warm-up beats.
# The description holds one run, which is therefore the workload.
[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
