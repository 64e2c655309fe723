# Correlator partition abstract for the top: LEF once, one timing view a corner
source flow/lib/flow.tcl

set out [setting ABSTRACT_DIR]
set corner [setting CORNER]
file mkdir $out

read_timing_libraries
read_db [setting CORR_PLACED]
source [setting SETRC]

# Constraints without driving cells
# The timing view counts a port's driving cell into every arc, so the top would see the
# partition's own input buffer twice. Read the partition's SDC with those lines left out.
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
read_sdc $sdc

estimate_parasitics -placement
write_timing_model -library_name rim_corr -cell_name rim_corr $out/rim_corr_$corner.lib

if {$corner eq [setting LEF_CORNER]} {
  write_abstract_lef -bloat_occupied_layers $out/rim_corr.lef
}
