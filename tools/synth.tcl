# gatesyn script for one block; make passes the settings in the environment
proc setting {name} { return [string trim $::env($name)] }

set design [setting DESIGN]
set out [setting SYNTH_DIR]
file mkdir $out

set_thread_count [setting THREADS]

# Libraries: the first gives the units, so the SRAMs' views come last
foreach lib [setting SYNTH_LIBS] { read_liberty $lib }
read_lef [setting TECH_LEF]
foreach lef [setting SC_LEFS] { read_lef $lef }
flow_source [setting SETRC]

# Cells
set_dont_use [setting DONT_USE_CELLS]
set_tie_cells -high [setting TIE_HIGH] -low [setting TIE_LOW] -per_port

# Registers stay as written, so equivalence and scan see the RTL's flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates beyond those the RTL places
set_clock_gating -cells [setting CLOCK_GATE_CELL] -min_bits 4

# Leakage price steers SLVT to the late paths only.
set_layout_estimate -figures [list leak_price [setting SLVT_PRICE]]

read_rtl -top $design -include rtl -ignore_assertions {*}[setting RTL_FILES]
read_sdc -read_dir /opt/signoff [setting SDC]

# The SDC's port budgets count from the registers' mean clock arrival, which an ideal
# clock gives here; gatesyn would otherwise take the tree's depth off every output.
set_clock_latency 0 [all_clocks]

synthesize -effort [setting SYNTH_EFFORT] -stages $out/stages

report_results > $out/results.txt
report_estimate > $out/estimate.txt
report_cell_usage -flat > $out/cells.txt
report_self_check > $out/self_check.txt
write_netlist $out/$design.v
write_register_record $out/registers.tsv
write_hints $out/hints
