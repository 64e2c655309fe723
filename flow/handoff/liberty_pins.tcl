# Pins of a timing model as the timer reads it back: name and direction of each bit, one a line
# Usage: sta -no_init -exit liberty_pins.tcl, with MODEL and PINS in the environment

read_liberty $env(MODEL)
set cell [get_lib_cells rim_top/rim_top]
if {$cell eq ""} { puts "no cell rim_top in $env(MODEL)"; exit 1 }
set handle [open $env(PINS) w]
foreach pin [get_lib_pins -of_objects $cell] {
  if {[$pin is_bus]} continue
  puts $handle "[get_name $pin] [get_property $pin direction]"
}
close $handle
