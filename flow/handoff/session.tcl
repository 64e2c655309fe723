# Flat session of the block from its hand-off netlist and parasitics, shared by the hand-off scripts
source flow/lib/flow.tcl

# Both levels' netlists, the top's SPEF, and the partition's SPEF once for each copy under its path
proc load_block {out partition} {
  foreach path [list $out/rim_top.v $out/rim_top.spef $out/$partition.spef {*}[setting LIBS]] {
    if {![file readable $path] || [file size $path] == 0} { flow_fail "missing or empty $path" }
  }
  read_timing_libraries
  read_verilog $out/rim_top.v
  link_design rim_top

  read_spef $out/rim_top.spef
  set copies [lsort [lmap cell [get_cells -filter "ref_name == $partition" *] { get_full_name $cell }]]
  if {![llength $copies]} { flow_fail "rim_top holds no $partition" }
  foreach copy $copies {
    read_spef -path $copy $out/$partition.spef
  }
  puts "session: $partition at [join $copies {, }]"
}

# Constraints as the sign-off reads them after the tree, with a stop on names that match nothing
proc read_block_constraints {sdc} {
  if {![file readable $sdc]} { flow_fail "missing $sdc" }
  set ::clock_tree_built 1
  with_output_to_variable messages { read_sdc $sdc }
  puts -nonewline $messages
  set unmatched [regexp -all -inline -line {^.*STA-0(?:366|367|368|369|370|363).*$} $messages]
  if {[llength $unmatched]} { flow_fail "$sdc names objects that are not in the design:\n[join $unmatched \n]" }
  set_propagated_clock [all_clocks]
}

# Each clock's mean register arrival and the register nearest it, then the worst slacks,
# tab-separated, for the SDC and README generators
proc record_timing {file} {
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} { flow_fail "no annotation report" }
  # A hand-off SDC no longer sources the sign-off's helper, so it is read here for the figures.
  if {[info commands at_mean_arrival] eq ""} { source /opt/signoff/sdc.tcl }
  set handle [open $file w]
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    set reference [lindex [at_mean_arrival $clock] 3]
    if {$reference eq ""} { flow_fail "$clock has no propagated arrival" }
    puts $handle [join [list clock $clock [format %.1f [mean_clock_arrival $clock]] [get_full_name $reference]] \t]
  }
  set figures [list slack [format %.1f [worst_slack -max]] [format %.1f [worst_slack -min]] $unannotated]
  puts $handle [join $figures \t]
  close $handle
  puts "session: setup [lindex $figures 1] ps, hold [lindex $figures 2] ps, $unannotated unannotated drivers"
}
