# Block top level of release 2.3 at the 1.0625 GHz grade: the layout that make GRADE=1200lp builds
# for 833 ps, on its routed partition, signed off against the specification's limits at 941 ps with
# release 1.0's top constraints. Macros, crossings and port budgets are the 1.2 GHz grade's.
include = "signoff/rim_top.limits.toml"
design = "$grade_descriptions/design.json"
# The flat top holds about 270,000 cells: every tool gets four times its usual time
patience = 4

# SRAMs

[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# Layout

[vars]
grade_descriptions = "build/g1200lp/src_1062"
top_build = "build/g1200lp/route_top"
corr_build = "build/g1200lp/rim_corr"
corr_signoff = "build/g1200lp/signoff/rim_corr_1062lp/report.json"

[files]
synth = "$top_build/synth/rim_top.v"
def = "$top_build/final.def"
gds = "$top_build/final.gds"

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

# Correlator partitions: the grade's views of its routed partition, its GDS and its own
# sign-off run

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

# Structure

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "the registers are 32-bit words on word addresses, so the APB byte offset is not decoded (interface, section Registers)"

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
from = ["u_regs.command_kind", "u_regs.command_data", "u_regs.command_index", "u_regs.replica_low", "u_regs.candidates", "u_regs.scale", "u_regs.occasions", "u_regs.threshold", "u_regs.carrier"]
reason = "command and settings bundle, held stable by pclk until the acknowledge returns and taken by the core on its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_status.snapshot", "u_command.busy_at_acknowledge"]
reason = "status snapshot and busy flag, held by the core until acknowledged and taken by pclk on its synchronized request or acknowledge"

[[crossing]]
scheme = "static"
from = ["scan_in"]
reason = "scan inputs are held by the tester in functional mode, where scan_en keeps every partition from reading them"


# Supply feed points: bumps of 12 um on a 40 um grid for each rail, each centred between two M9
# straps of its rail and feeding both at three points, as the grid stage writes them to
# 2_grid.sources.toml for this outline
[power]
sources.VDD = [
  ["M9", 8.796, 28.627],
  ["M9", 8.796, 34.627],
  ["M9", 8.796, 40.627],
  ["M9", 18.796, 28.627],
  ["M9", 18.796, 34.627],
  ["M9", 18.796, 40.627],
  ["M9", 8.796, 97.882],
  ["M9", 8.796, 103.882],
  ["M9", 8.796, 109.882],
  ["M9", 18.796, 97.882],
  ["M9", 18.796, 103.882],
  ["M9", 18.796, 109.882],
  ["M9", 8.796, 167.137],
  ["M9", 8.796, 173.137],
  ["M9", 8.796, 179.137],
  ["M9", 18.796, 167.137],
  ["M9", 18.796, 173.137],
  ["M9", 18.796, 179.137],
  ["M9", 8.796, 236.392],
  ["M9", 8.796, 242.392],
  ["M9", 8.796, 248.392],
  ["M9", 18.796, 236.392],
  ["M9", 18.796, 242.392],
  ["M9", 18.796, 248.392],
  ["M9", 48.796, 28.627],
  ["M9", 48.796, 34.627],
  ["M9", 48.796, 40.627],
  ["M9", 58.796, 28.627],
  ["M9", 58.796, 34.627],
  ["M9", 58.796, 40.627],
  ["M9", 48.796, 97.882],
  ["M9", 48.796, 103.882],
  ["M9", 48.796, 109.882],
  ["M9", 58.796, 97.882],
  ["M9", 58.796, 103.882],
  ["M9", 58.796, 109.882],
  ["M9", 48.796, 167.137],
  ["M9", 48.796, 173.137],
  ["M9", 48.796, 179.137],
  ["M9", 58.796, 167.137],
  ["M9", 58.796, 173.137],
  ["M9", 58.796, 179.137],
  ["M9", 48.796, 236.392],
  ["M9", 48.796, 242.392],
  ["M9", 48.796, 248.392],
  ["M9", 58.796, 236.392],
  ["M9", 58.796, 242.392],
  ["M9", 58.796, 248.392],
  ["M9", 88.796, 28.627],
  ["M9", 88.796, 34.627],
  ["M9", 88.796, 40.627],
  ["M9", 98.796, 28.627],
  ["M9", 98.796, 34.627],
  ["M9", 98.796, 40.627],
  ["M9", 88.796, 97.882],
  ["M9", 88.796, 103.882],
  ["M9", 88.796, 109.882],
  ["M9", 98.796, 97.882],
  ["M9", 98.796, 103.882],
  ["M9", 98.796, 109.882],
  ["M9", 88.796, 167.137],
  ["M9", 88.796, 173.137],
  ["M9", 88.796, 179.137],
  ["M9", 98.796, 167.137],
  ["M9", 98.796, 173.137],
  ["M9", 98.796, 179.137],
  ["M9", 88.796, 236.392],
  ["M9", 88.796, 242.392],
  ["M9", 88.796, 248.392],
  ["M9", 98.796, 236.392],
  ["M9", 98.796, 242.392],
  ["M9", 98.796, 248.392],
  ["M9", 128.796, 28.627],
  ["M9", 128.796, 34.627],
  ["M9", 128.796, 40.627],
  ["M9", 138.796, 28.627],
  ["M9", 138.796, 34.627],
  ["M9", 138.796, 40.627],
  ["M9", 128.796, 97.882],
  ["M9", 128.796, 103.882],
  ["M9", 128.796, 109.882],
  ["M9", 138.796, 97.882],
  ["M9", 138.796, 103.882],
  ["M9", 138.796, 109.882],
  ["M9", 128.796, 167.137],
  ["M9", 128.796, 173.137],
  ["M9", 128.796, 179.137],
  ["M9", 138.796, 167.137],
  ["M9", 138.796, 173.137],
  ["M9", 138.796, 179.137],
  ["M9", 128.796, 236.392],
  ["M9", 128.796, 242.392],
  ["M9", 128.796, 248.392],
  ["M9", 138.796, 236.392],
  ["M9", 138.796, 242.392],
  ["M9", 138.796, 248.392],
  ["M9", 168.796, 28.627],
  ["M9", 168.796, 34.627],
  ["M9", 168.796, 40.627],
  ["M9", 178.796, 28.627],
  ["M9", 178.796, 34.627],
  ["M9", 178.796, 40.627],
  ["M9", 168.796, 97.882],
  ["M9", 168.796, 103.882],
  ["M9", 168.796, 109.882],
  ["M9", 178.796, 97.882],
  ["M9", 178.796, 103.882],
  ["M9", 178.796, 109.882],
  ["M9", 168.796, 167.137],
  ["M9", 168.796, 173.137],
  ["M9", 168.796, 179.137],
  ["M9", 178.796, 167.137],
  ["M9", 178.796, 173.137],
  ["M9", 178.796, 179.137],
  ["M9", 168.796, 236.392],
  ["M9", 168.796, 242.392],
  ["M9", 168.796, 248.392],
  ["M9", 178.796, 236.392],
  ["M9", 178.796, 242.392],
  ["M9", 178.796, 248.392],
  ["M9", 208.796, 28.627],
  ["M9", 208.796, 34.627],
  ["M9", 208.796, 40.627],
  ["M9", 218.796, 28.627],
  ["M9", 218.796, 34.627],
  ["M9", 218.796, 40.627],
  ["M9", 208.796, 97.882],
  ["M9", 208.796, 103.882],
  ["M9", 208.796, 109.882],
  ["M9", 218.796, 97.882],
  ["M9", 218.796, 103.882],
  ["M9", 218.796, 109.882],
  ["M9", 208.796, 167.137],
  ["M9", 208.796, 173.137],
  ["M9", 208.796, 179.137],
  ["M9", 218.796, 167.137],
  ["M9", 218.796, 173.137],
  ["M9", 218.796, 179.137],
  ["M9", 208.796, 236.392],
  ["M9", 208.796, 242.392],
  ["M9", 208.796, 248.392],
  ["M9", 218.796, 236.392],
  ["M9", 218.796, 242.392],
  ["M9", 218.796, 248.392],
  ["M9", 248.796, 28.627],
  ["M9", 248.796, 34.627],
  ["M9", 248.796, 40.627],
  ["M9", 258.796, 28.627],
  ["M9", 258.796, 34.627],
  ["M9", 258.796, 40.627],
  ["M9", 248.796, 97.882],
  ["M9", 248.796, 103.882],
  ["M9", 248.796, 109.882],
  ["M9", 258.796, 97.882],
  ["M9", 258.796, 103.882],
  ["M9", 258.796, 109.882],
  ["M9", 248.796, 167.137],
  ["M9", 248.796, 173.137],
  ["M9", 248.796, 179.137],
  ["M9", 258.796, 167.137],
  ["M9", 258.796, 173.137],
  ["M9", 258.796, 179.137],
  ["M9", 248.796, 236.392],
  ["M9", 248.796, 242.392],
  ["M9", 248.796, 248.392],
  ["M9", 258.796, 236.392],
  ["M9", 258.796, 242.392],
  ["M9", 258.796, 248.392],
  ["M9", 288.796, 28.627],
  ["M9", 288.796, 34.627],
  ["M9", 288.796, 40.627],
  ["M9", 298.796, 28.627],
  ["M9", 298.796, 34.627],
  ["M9", 298.796, 40.627],
  ["M9", 288.796, 97.882],
  ["M9", 288.796, 103.882],
  ["M9", 288.796, 109.882],
  ["M9", 298.796, 97.882],
  ["M9", 298.796, 103.882],
  ["M9", 298.796, 109.882],
  ["M9", 288.796, 167.137],
  ["M9", 288.796, 173.137],
  ["M9", 288.796, 179.137],
  ["M9", 298.796, 167.137],
  ["M9", 298.796, 173.137],
  ["M9", 298.796, 179.137],
  ["M9", 288.796, 236.392],
  ["M9", 288.796, 242.392],
  ["M9", 288.796, 248.392],
  ["M9", 298.796, 236.392],
  ["M9", 298.796, 242.392],
  ["M9", 298.796, 248.392],
  ["M9", 328.796, 28.627],
  ["M9", 328.796, 34.627],
  ["M9", 328.796, 40.627],
  ["M9", 338.796, 28.627],
  ["M9", 338.796, 34.627],
  ["M9", 338.796, 40.627],
  ["M9", 328.796, 97.882],
  ["M9", 328.796, 103.882],
  ["M9", 328.796, 109.882],
  ["M9", 338.796, 97.882],
  ["M9", 338.796, 103.882],
  ["M9", 338.796, 109.882],
  ["M9", 328.796, 167.137],
  ["M9", 328.796, 173.137],
  ["M9", 328.796, 179.137],
  ["M9", 338.796, 167.137],
  ["M9", 338.796, 173.137],
  ["M9", 338.796, 179.137],
  ["M9", 328.796, 236.392],
  ["M9", 328.796, 242.392],
  ["M9", 328.796, 248.392],
  ["M9", 338.796, 236.392],
  ["M9", 338.796, 242.392],
  ["M9", 338.796, 248.392],
  ["M9", 368.796, 28.627],
  ["M9", 368.796, 34.627],
  ["M9", 368.796, 40.627],
  ["M9", 378.796, 28.627],
  ["M9", 378.796, 34.627],
  ["M9", 378.796, 40.627],
  ["M9", 368.796, 97.882],
  ["M9", 368.796, 103.882],
  ["M9", 368.796, 109.882],
  ["M9", 378.796, 97.882],
  ["M9", 378.796, 103.882],
  ["M9", 378.796, 109.882],
  ["M9", 368.796, 167.137],
  ["M9", 368.796, 173.137],
  ["M9", 368.796, 179.137],
  ["M9", 378.796, 167.137],
  ["M9", 378.796, 173.137],
  ["M9", 378.796, 179.137],
  ["M9", 368.796, 236.392],
  ["M9", 368.796, 242.392],
  ["M9", 368.796, 248.392],
  ["M9", 378.796, 236.392],
  ["M9", 378.796, 242.392],
  ["M9", 378.796, 248.392],
  ["M9", 408.796, 28.627],
  ["M9", 408.796, 34.627],
  ["M9", 408.796, 40.627],
  ["M9", 418.796, 28.627],
  ["M9", 418.796, 34.627],
  ["M9", 418.796, 40.627],
  ["M9", 408.796, 97.882],
  ["M9", 408.796, 103.882],
  ["M9", 408.796, 109.882],
  ["M9", 418.796, 97.882],
  ["M9", 418.796, 103.882],
  ["M9", 418.796, 109.882],
  ["M9", 408.796, 167.137],
  ["M9", 408.796, 173.137],
  ["M9", 408.796, 179.137],
  ["M9", 418.796, 167.137],
  ["M9", 418.796, 173.137],
  ["M9", 418.796, 179.137],
  ["M9", 408.796, 236.392],
  ["M9", 408.796, 242.392],
  ["M9", 408.796, 248.392],
  ["M9", 418.796, 236.392],
  ["M9", 418.796, 242.392],
  ["M9", 418.796, 248.392],
  ["M9", 448.796, 28.627],
  ["M9", 448.796, 34.627],
  ["M9", 448.796, 40.627],
  ["M9", 458.796, 28.627],
  ["M9", 458.796, 34.627],
  ["M9", 458.796, 40.627],
  ["M9", 448.796, 97.882],
  ["M9", 448.796, 103.882],
  ["M9", 448.796, 109.882],
  ["M9", 458.796, 97.882],
  ["M9", 458.796, 103.882],
  ["M9", 458.796, 109.882],
  ["M9", 448.796, 167.137],
  ["M9", 448.796, 173.137],
  ["M9", 448.796, 179.137],
  ["M9", 458.796, 167.137],
  ["M9", 458.796, 173.137],
  ["M9", 458.796, 179.137],
  ["M9", 448.796, 236.392],
  ["M9", 448.796, 242.392],
  ["M9", 448.796, 248.392],
  ["M9", 458.796, 236.392],
  ["M9", 458.796, 242.392],
  ["M9", 458.796, 248.392],
  ["M9", 488.796, 28.627],
  ["M9", 488.796, 34.627],
  ["M9", 488.796, 40.627],
  ["M9", 498.796, 28.627],
  ["M9", 498.796, 34.627],
  ["M9", 498.796, 40.627],
  ["M9", 488.796, 97.882],
  ["M9", 488.796, 103.882],
  ["M9", 488.796, 109.882],
  ["M9", 498.796, 97.882],
  ["M9", 498.796, 103.882],
  ["M9", 498.796, 109.882],
  ["M9", 488.796, 167.137],
  ["M9", 488.796, 173.137],
  ["M9", 488.796, 179.137],
  ["M9", 498.796, 167.137],
  ["M9", 498.796, 173.137],
  ["M9", 498.796, 179.137],
  ["M9", 488.796, 236.392],
  ["M9", 488.796, 242.392],
  ["M9", 488.796, 248.392],
  ["M9", 498.796, 236.392],
  ["M9", 498.796, 242.392],
  ["M9", 498.796, 248.392],
  ["M9", 528.796, 28.627],
  ["M9", 528.796, 34.627],
  ["M9", 528.796, 40.627],
  ["M9", 538.796, 28.627],
  ["M9", 538.796, 34.627],
  ["M9", 538.796, 40.627],
  ["M9", 528.796, 97.882],
  ["M9", 528.796, 103.882],
  ["M9", 528.796, 109.882],
  ["M9", 538.796, 97.882],
  ["M9", 538.796, 103.882],
  ["M9", 538.796, 109.882],
  ["M9", 528.796, 167.137],
  ["M9", 528.796, 173.137],
  ["M9", 528.796, 179.137],
  ["M9", 538.796, 167.137],
  ["M9", 538.796, 173.137],
  ["M9", 538.796, 179.137],
  ["M9", 528.796, 236.392],
  ["M9", 528.796, 242.392],
  ["M9", 528.796, 248.392],
  ["M9", 538.796, 236.392],
  ["M9", 538.796, 242.392],
  ["M9", 538.796, 248.392],
]
sources.VSS = [
  ["M9", 23.796, 28.627],
  ["M9", 23.796, 34.627],
  ["M9", 23.796, 40.627],
  ["M9", 33.796, 28.627],
  ["M9", 33.796, 34.627],
  ["M9", 33.796, 40.627],
  ["M9", 23.796, 97.882],
  ["M9", 23.796, 103.882],
  ["M9", 23.796, 109.882],
  ["M9", 33.796, 97.882],
  ["M9", 33.796, 103.882],
  ["M9", 33.796, 109.882],
  ["M9", 23.796, 167.137],
  ["M9", 23.796, 173.137],
  ["M9", 23.796, 179.137],
  ["M9", 33.796, 167.137],
  ["M9", 33.796, 173.137],
  ["M9", 33.796, 179.137],
  ["M9", 23.796, 236.392],
  ["M9", 23.796, 242.392],
  ["M9", 23.796, 248.392],
  ["M9", 33.796, 236.392],
  ["M9", 33.796, 242.392],
  ["M9", 33.796, 248.392],
  ["M9", 63.796, 28.627],
  ["M9", 63.796, 34.627],
  ["M9", 63.796, 40.627],
  ["M9", 73.796, 28.627],
  ["M9", 73.796, 34.627],
  ["M9", 73.796, 40.627],
  ["M9", 63.796, 97.882],
  ["M9", 63.796, 103.882],
  ["M9", 63.796, 109.882],
  ["M9", 73.796, 97.882],
  ["M9", 73.796, 103.882],
  ["M9", 73.796, 109.882],
  ["M9", 63.796, 167.137],
  ["M9", 63.796, 173.137],
  ["M9", 63.796, 179.137],
  ["M9", 73.796, 167.137],
  ["M9", 73.796, 173.137],
  ["M9", 73.796, 179.137],
  ["M9", 63.796, 236.392],
  ["M9", 63.796, 242.392],
  ["M9", 63.796, 248.392],
  ["M9", 73.796, 236.392],
  ["M9", 73.796, 242.392],
  ["M9", 73.796, 248.392],
  ["M9", 103.796, 28.627],
  ["M9", 103.796, 34.627],
  ["M9", 103.796, 40.627],
  ["M9", 113.796, 28.627],
  ["M9", 113.796, 34.627],
  ["M9", 113.796, 40.627],
  ["M9", 103.796, 97.882],
  ["M9", 103.796, 103.882],
  ["M9", 103.796, 109.882],
  ["M9", 113.796, 97.882],
  ["M9", 113.796, 103.882],
  ["M9", 113.796, 109.882],
  ["M9", 103.796, 167.137],
  ["M9", 103.796, 173.137],
  ["M9", 103.796, 179.137],
  ["M9", 113.796, 167.137],
  ["M9", 113.796, 173.137],
  ["M9", 113.796, 179.137],
  ["M9", 103.796, 236.392],
  ["M9", 103.796, 242.392],
  ["M9", 103.796, 248.392],
  ["M9", 113.796, 236.392],
  ["M9", 113.796, 242.392],
  ["M9", 113.796, 248.392],
  ["M9", 143.796, 28.627],
  ["M9", 143.796, 34.627],
  ["M9", 143.796, 40.627],
  ["M9", 153.796, 28.627],
  ["M9", 153.796, 34.627],
  ["M9", 153.796, 40.627],
  ["M9", 143.796, 97.882],
  ["M9", 143.796, 103.882],
  ["M9", 143.796, 109.882],
  ["M9", 153.796, 97.882],
  ["M9", 153.796, 103.882],
  ["M9", 153.796, 109.882],
  ["M9", 143.796, 167.137],
  ["M9", 143.796, 173.137],
  ["M9", 143.796, 179.137],
  ["M9", 153.796, 167.137],
  ["M9", 153.796, 173.137],
  ["M9", 153.796, 179.137],
  ["M9", 143.796, 236.392],
  ["M9", 143.796, 242.392],
  ["M9", 143.796, 248.392],
  ["M9", 153.796, 236.392],
  ["M9", 153.796, 242.392],
  ["M9", 153.796, 248.392],
  ["M9", 183.796, 28.627],
  ["M9", 183.796, 34.627],
  ["M9", 183.796, 40.627],
  ["M9", 193.796, 28.627],
  ["M9", 193.796, 34.627],
  ["M9", 193.796, 40.627],
  ["M9", 183.796, 97.882],
  ["M9", 183.796, 103.882],
  ["M9", 183.796, 109.882],
  ["M9", 193.796, 97.882],
  ["M9", 193.796, 103.882],
  ["M9", 193.796, 109.882],
  ["M9", 183.796, 167.137],
  ["M9", 183.796, 173.137],
  ["M9", 183.796, 179.137],
  ["M9", 193.796, 167.137],
  ["M9", 193.796, 173.137],
  ["M9", 193.796, 179.137],
  ["M9", 183.796, 236.392],
  ["M9", 183.796, 242.392],
  ["M9", 183.796, 248.392],
  ["M9", 193.796, 236.392],
  ["M9", 193.796, 242.392],
  ["M9", 193.796, 248.392],
  ["M9", 223.796, 28.627],
  ["M9", 223.796, 34.627],
  ["M9", 223.796, 40.627],
  ["M9", 233.796, 28.627],
  ["M9", 233.796, 34.627],
  ["M9", 233.796, 40.627],
  ["M9", 223.796, 97.882],
  ["M9", 223.796, 103.882],
  ["M9", 223.796, 109.882],
  ["M9", 233.796, 97.882],
  ["M9", 233.796, 103.882],
  ["M9", 233.796, 109.882],
  ["M9", 223.796, 167.137],
  ["M9", 223.796, 173.137],
  ["M9", 223.796, 179.137],
  ["M9", 233.796, 167.137],
  ["M9", 233.796, 173.137],
  ["M9", 233.796, 179.137],
  ["M9", 223.796, 236.392],
  ["M9", 223.796, 242.392],
  ["M9", 223.796, 248.392],
  ["M9", 233.796, 236.392],
  ["M9", 233.796, 242.392],
  ["M9", 233.796, 248.392],
  ["M9", 263.796, 28.627],
  ["M9", 263.796, 34.627],
  ["M9", 263.796, 40.627],
  ["M9", 273.796, 28.627],
  ["M9", 273.796, 34.627],
  ["M9", 273.796, 40.627],
  ["M9", 263.796, 97.882],
  ["M9", 263.796, 103.882],
  ["M9", 263.796, 109.882],
  ["M9", 273.796, 97.882],
  ["M9", 273.796, 103.882],
  ["M9", 273.796, 109.882],
  ["M9", 263.796, 167.137],
  ["M9", 263.796, 173.137],
  ["M9", 263.796, 179.137],
  ["M9", 273.796, 167.137],
  ["M9", 273.796, 173.137],
  ["M9", 273.796, 179.137],
  ["M9", 263.796, 236.392],
  ["M9", 263.796, 242.392],
  ["M9", 263.796, 248.392],
  ["M9", 273.796, 236.392],
  ["M9", 273.796, 242.392],
  ["M9", 273.796, 248.392],
  ["M9", 303.796, 28.627],
  ["M9", 303.796, 34.627],
  ["M9", 303.796, 40.627],
  ["M9", 313.796, 28.627],
  ["M9", 313.796, 34.627],
  ["M9", 313.796, 40.627],
  ["M9", 303.796, 97.882],
  ["M9", 303.796, 103.882],
  ["M9", 303.796, 109.882],
  ["M9", 313.796, 97.882],
  ["M9", 313.796, 103.882],
  ["M9", 313.796, 109.882],
  ["M9", 303.796, 167.137],
  ["M9", 303.796, 173.137],
  ["M9", 303.796, 179.137],
  ["M9", 313.796, 167.137],
  ["M9", 313.796, 173.137],
  ["M9", 313.796, 179.137],
  ["M9", 303.796, 236.392],
  ["M9", 303.796, 242.392],
  ["M9", 303.796, 248.392],
  ["M9", 313.796, 236.392],
  ["M9", 313.796, 242.392],
  ["M9", 313.796, 248.392],
  ["M9", 343.796, 28.627],
  ["M9", 343.796, 34.627],
  ["M9", 343.796, 40.627],
  ["M9", 353.796, 28.627],
  ["M9", 353.796, 34.627],
  ["M9", 353.796, 40.627],
  ["M9", 343.796, 97.882],
  ["M9", 343.796, 103.882],
  ["M9", 343.796, 109.882],
  ["M9", 353.796, 97.882],
  ["M9", 353.796, 103.882],
  ["M9", 353.796, 109.882],
  ["M9", 343.796, 167.137],
  ["M9", 343.796, 173.137],
  ["M9", 343.796, 179.137],
  ["M9", 353.796, 167.137],
  ["M9", 353.796, 173.137],
  ["M9", 353.796, 179.137],
  ["M9", 343.796, 236.392],
  ["M9", 343.796, 242.392],
  ["M9", 343.796, 248.392],
  ["M9", 353.796, 236.392],
  ["M9", 353.796, 242.392],
  ["M9", 353.796, 248.392],
  ["M9", 383.796, 28.627],
  ["M9", 383.796, 34.627],
  ["M9", 383.796, 40.627],
  ["M9", 393.796, 28.627],
  ["M9", 393.796, 34.627],
  ["M9", 393.796, 40.627],
  ["M9", 383.796, 97.882],
  ["M9", 383.796, 103.882],
  ["M9", 383.796, 109.882],
  ["M9", 393.796, 97.882],
  ["M9", 393.796, 103.882],
  ["M9", 393.796, 109.882],
  ["M9", 383.796, 167.137],
  ["M9", 383.796, 173.137],
  ["M9", 383.796, 179.137],
  ["M9", 393.796, 167.137],
  ["M9", 393.796, 173.137],
  ["M9", 393.796, 179.137],
  ["M9", 383.796, 236.392],
  ["M9", 383.796, 242.392],
  ["M9", 383.796, 248.392],
  ["M9", 393.796, 236.392],
  ["M9", 393.796, 242.392],
  ["M9", 393.796, 248.392],
  ["M9", 423.796, 28.627],
  ["M9", 423.796, 34.627],
  ["M9", 423.796, 40.627],
  ["M9", 433.796, 28.627],
  ["M9", 433.796, 34.627],
  ["M9", 433.796, 40.627],
  ["M9", 423.796, 97.882],
  ["M9", 423.796, 103.882],
  ["M9", 423.796, 109.882],
  ["M9", 433.796, 97.882],
  ["M9", 433.796, 103.882],
  ["M9", 433.796, 109.882],
  ["M9", 423.796, 167.137],
  ["M9", 423.796, 173.137],
  ["M9", 423.796, 179.137],
  ["M9", 433.796, 167.137],
  ["M9", 433.796, 173.137],
  ["M9", 433.796, 179.137],
  ["M9", 423.796, 236.392],
  ["M9", 423.796, 242.392],
  ["M9", 423.796, 248.392],
  ["M9", 433.796, 236.392],
  ["M9", 433.796, 242.392],
  ["M9", 433.796, 248.392],
  ["M9", 463.796, 28.627],
  ["M9", 463.796, 34.627],
  ["M9", 463.796, 40.627],
  ["M9", 473.796, 28.627],
  ["M9", 473.796, 34.627],
  ["M9", 473.796, 40.627],
  ["M9", 463.796, 97.882],
  ["M9", 463.796, 103.882],
  ["M9", 463.796, 109.882],
  ["M9", 473.796, 97.882],
  ["M9", 473.796, 103.882],
  ["M9", 473.796, 109.882],
  ["M9", 463.796, 167.137],
  ["M9", 463.796, 173.137],
  ["M9", 463.796, 179.137],
  ["M9", 473.796, 167.137],
  ["M9", 473.796, 173.137],
  ["M9", 473.796, 179.137],
  ["M9", 463.796, 236.392],
  ["M9", 463.796, 242.392],
  ["M9", 463.796, 248.392],
  ["M9", 473.796, 236.392],
  ["M9", 473.796, 242.392],
  ["M9", 473.796, 248.392],
  ["M9", 503.796, 28.627],
  ["M9", 503.796, 34.627],
  ["M9", 503.796, 40.627],
  ["M9", 513.796, 28.627],
  ["M9", 513.796, 34.627],
  ["M9", 513.796, 40.627],
  ["M9", 503.796, 97.882],
  ["M9", 503.796, 103.882],
  ["M9", 503.796, 109.882],
  ["M9", 513.796, 97.882],
  ["M9", 513.796, 103.882],
  ["M9", 513.796, 109.882],
  ["M9", 503.796, 167.137],
  ["M9", 503.796, 173.137],
  ["M9", 503.796, 179.137],
  ["M9", 513.796, 167.137],
  ["M9", 513.796, 173.137],
  ["M9", 513.796, 179.137],
  ["M9", 503.796, 236.392],
  ["M9", 503.796, 242.392],
  ["M9", 503.796, 248.392],
  ["M9", 513.796, 236.392],
  ["M9", 513.796, 242.392],
  ["M9", 513.796, 248.392],
]
