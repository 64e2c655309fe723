# Correlator partition abstract from the routed partition: LEF once, one timing view a corner
source flow/lib/flow.tcl

set out [setting ABSTRACT_DIR]
set corner [setting CORNER]
file mkdir $out

read_timing_libraries
set routed [setting CORR_ROUTED]
read_db $routed
source [setting SETRC]

# Constraints without driving cells, as for the placed views
proc without_drivers {file} {
  set text {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[regexp {^\s*set_driving_cell\M} $line]} continue
    if {[regexp {^\s*source\s+(constraints/\S+\.sdc)\s*$} $line -> inner]} {
      append text [without_drivers $inner]
      continue
    }
    append text $line\n
  }
  close $handle
  return $text
}
set sdc $out/rim_corr_model_$corner.sdc
set handle [open $sdc w]
puts -nonewline $handle [without_drivers [setting CORR_SDC]]
close $handle

# Extracted wires and the built tree
# The parasitics go in ahead of the constraints, so that the port budgets count from the
# registers' mean arrival on extracted wires, as at sign-off. The view then carries the
# partition's insertion delay in its clock tree path and in every clocked arc.
read_spef [file rootname $routed].spef
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name rim_corr -cell_name rim_corr $out/rim_corr_$corner.lib

if {$corner eq [setting LEF_CORNER]} {
  write_abstract_lef -bloat_occupied_layers $out/rim_corr.lef
}
