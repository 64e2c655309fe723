# LEF abstract of the routed block
source flow/lib/flow.tcl

set out [setting HANDOFF]
set routed [setting TOP_ROUTED]
set lef $out/rim_top.lef
if {![file readable $routed]} { flow_fail "missing $routed" }

read_db $routed
set block [ord::get_db_block]
if {[$block getName] ne "rim_top"} { flow_fail "$routed holds [$block getName], not rim_top" }

file delete -force $lef
write_abstract_lef -bloat_occupied_layers $lef
if {![file exists $lef] || [file size $lef] == 0} { flow_fail "no LEF written" }
puts "abstract: [llength [$block getBTerms]] pins, [file size $lef] bytes"
