# Block top level, as built by the make flow
include = "signoff/rim_top.limits.toml"
design = "design.json"

# SRAMs

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Layout

[vars]
top_build = "build/rim_top"

[files]
synth = "$top_build/synth/rim_top.v"
def = "$top_build/final.def"

# Modes

[[mode]]
name = "func"
sdc = ["constraints/rim_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rim_top_shift.sdc"]

# Port budgets beyond the specification's
# Scan ports are false paths in functional mode and get 400 ps there, like the samples. In shift
# every port has 40% of the 10 ns cycle outside. Every input is driven by a mid-size buffer and
# every output loads 4 fF, as at the partition.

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

# Correlator partitions, as views of the placed partition

[[macro]]
name = "rim_corr"
lef = "$top_build/abstract/rim_corr.lef"
lib = { slow = "$top_build/abstract/rim_corr_SS.lib", typical = "$top_build/abstract/rim_corr_TT.lib", fast = "$top_build/abstract/rim_corr_FF.lib" }

# Scan

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the RTL declares the scan ports only; the top's own flops become scan flops and are stitched during layout"

# Crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "preset_n"]
reason = "asynchronous reset levels, each through two plain flops in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["u_command.request_toggle", "u_command.acknowledge", "u_status.request", "u_status.acknowledge", "u_reset_sync.core_running"]
reason = "request and acknowledge toggles of the command and status handshakes, and the core's running flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.command_kind", "u_regs.command_data", "u_regs.command_index", "u_regs.replica_low", "u_regs.candidates", "u_regs.scale", "u_regs.occasions", "u_regs.threshold"]
reason = "command and settings bundle, held stable by pclk until the acknowledge returns and taken by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot", "u_command.busy_at_acknowledge"]
reason = "status snapshot and busy flag, held by the core until acknowledged and taken by pclk on its synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs are held by the tester in functional mode, where scan_en keeps every partition from reading them"

# Supply feed points on the M9 straps, at most 100 um apart on each rail, as the grid stage
# writes them to 2_grid.sources.toml for this outline
[power]
sources.VDD = [
  ["M9", 16.096, 35.431], ["M9", 16.096, 104.150], ["M9", 16.096, 172.870], ["M9", 16.096, 241.589],
  ["M9", 56.096, 35.431], ["M9", 56.096, 104.150], ["M9", 56.096, 172.870], ["M9", 56.096, 241.589],
  ["M9", 96.096, 35.431], ["M9", 96.096, 104.150], ["M9", 96.096, 172.870], ["M9", 96.096, 241.589],
  ["M9", 136.096, 35.431], ["M9", 136.096, 104.150], ["M9", 136.096, 172.870], ["M9", 136.096, 241.589],
  ["M9", 176.096, 35.431], ["M9", 176.096, 104.150], ["M9", 176.096, 172.870], ["M9", 176.096, 241.589],
  ["M9", 216.096, 35.431], ["M9", 216.096, 104.150], ["M9", 216.096, 172.870], ["M9", 216.096, 241.589],
  ["M9", 256.096, 35.431], ["M9", 256.096, 104.150], ["M9", 256.096, 172.870], ["M9", 256.096, 241.589],
  ["M9", 296.096, 35.431], ["M9", 296.096, 104.150], ["M9", 296.096, 172.870], ["M9", 296.096, 241.589],
  ["M9", 336.096, 35.431], ["M9", 336.096, 104.150], ["M9", 336.096, 172.870], ["M9", 336.096, 241.589],
  ["M9", 376.096, 35.431], ["M9", 376.096, 104.150], ["M9", 376.096, 172.870], ["M9", 376.096, 241.589],
  ["M9", 416.096, 35.431], ["M9", 416.096, 104.150], ["M9", 416.096, 172.870], ["M9", 416.096, 241.589],
  ["M9", 456.096, 35.431], ["M9", 456.096, 104.150], ["M9", 456.096, 172.870], ["M9", 456.096, 241.589],
  ["M9", 496.096, 35.431], ["M9", 496.096, 104.150], ["M9", 496.096, 172.870], ["M9", 496.096, 241.589],
  ["M9", 536.096, 35.431], ["M9", 536.096, 104.150], ["M9", 536.096, 172.870], ["M9", 536.096, 241.589],
]
sources.VSS = [
  ["M9", 11.296, 35.431], ["M9", 11.296, 104.150], ["M9", 11.296, 172.870], ["M9", 11.296, 241.589],
  ["M9", 51.296, 35.431], ["M9", 51.296, 104.150], ["M9", 51.296, 172.870], ["M9", 51.296, 241.589],
  ["M9", 91.296, 35.431], ["M9", 91.296, 104.150], ["M9", 91.296, 172.870], ["M9", 91.296, 241.589],
  ["M9", 131.296, 35.431], ["M9", 131.296, 104.150], ["M9", 131.296, 172.870], ["M9", 131.296, 241.589],
  ["M9", 171.296, 35.431], ["M9", 171.296, 104.150], ["M9", 171.296, 172.870], ["M9", 171.296, 241.589],
  ["M9", 211.296, 35.431], ["M9", 211.296, 104.150], ["M9", 211.296, 172.870], ["M9", 211.296, 241.589],
  ["M9", 251.296, 35.431], ["M9", 251.296, 104.150], ["M9", 251.296, 172.870], ["M9", 251.296, 241.589],
  ["M9", 291.296, 35.431], ["M9", 291.296, 104.150], ["M9", 291.296, 172.870], ["M9", 291.296, 241.589],
  ["M9", 331.296, 35.431], ["M9", 331.296, 104.150], ["M9", 331.296, 172.870], ["M9", 331.296, 241.589],
  ["M9", 371.296, 35.431], ["M9", 371.296, 104.150], ["M9", 371.296, 172.870], ["M9", 371.296, 241.589],
  ["M9", 411.296, 35.431], ["M9", 411.296, 104.150], ["M9", 411.296, 172.870], ["M9", 411.296, 241.589],
  ["M9", 451.296, 35.431], ["M9", 451.296, 104.150], ["M9", 451.296, 172.870], ["M9", 451.296, 241.589],
  ["M9", 491.296, 35.431], ["M9", 491.296, 104.150], ["M9", 491.296, 172.870], ["M9", 491.296, 241.589],
  ["M9", 531.296, 35.431], ["M9", 531.296, 104.150], ["M9", 531.296, 172.870], ["M9", 531.296, 241.589],
]
