# Block top level of release 2.0 between occasions: the grade's routed top on the
# between-occasion bench, run for placement and power only. Each partition counts at the power of
# its own between-occasion run.
include = "signoff/rim_top_1200.limits.toml"
design = "$idle_build/designs/rim_top_idle.json"
# The flat top holds about 270,000 cells: every tool gets four times its usual time
patience = 4

[vars]
idle_build = "build/idle"
top_build = "build/g1200/route_top"
corr_build = "build/g1200/rim_corr"
corr_signoff = "build/idle/rim_corr/report.json"

[files]
synth = "$top_build/synth/rim_top.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rim_top_func_1200.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_top_shift_1200.sdc"]

# Port drivers and loads, as the workload's configuration gives them

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# SRAMs

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Correlator partitions: the grade's views and GDS, with the partition's between-occasion run

[[macro]]
name = "rim_corr"
lef = "$top_build/abstract/rim_corr.lef"
gds = "$corr_build/final.gds"
report = "$corr_signoff"
lib = { slow = "$top_build/abstract/rim_corr_SS.lib", typical = "$top_build/abstract/rim_corr_TT.lib", fast = "$top_build/abstract/rim_corr_FF.lib" }

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports only; the top's own flops become scan flops and are stitched during layout"

# Power over the bench's window, which leaves out reset, the register set-up and the warm-up
# beats. The description holds one run, which is therefore the workload.
[power]
from_ns = "idle_start_ns"
to_ns = "idle_end_ns"
