# Timing model of rim_top at one corner, flat over the top and its partitions
source flow/handoff/session.tcl

set out [setting HANDOFF]
set work [setting HANDOFF_WORK]
set corner [setting CORNER]
set model $out/rim_top_$corner.lib
file mkdir $work

load_block $out [setting PARTITION_MODULE]

# Constraints without driving cells
# The model counts the clock port's driving cell into every arc, so the SoC would count it twice.
proc without_drivers {file} {
  if {![file readable $file]} { flow_fail "missing $file" }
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
set sdc $work/rim_top_model_$corner.sdc
set handle [open $sdc w]
puts -nonewline $handle [without_drivers [setting MODEL_SDC]]
close $handle
read_block_constraints $sdc
record_timing $work/model_$corner.txt

# Model
file delete -force $model
write_timing_model -library_name rim_top -cell_name rim_top $model
if {![file exists $model] || [file size $model] == 0} { flow_fail "no model written" }
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {cell\s*\(\s*"?rim_top"?\s*\)} $text] || ![regexp {timing\s*\(} $text]} {
  file delete $model
  flow_fail "$model holds no rim_top cell with arcs"
}
puts "timing model $corner: [file size $model] bytes"
