# Block top: outline, partitions, rows and taps
source flow/lib/flow.tcl
read_design
set block [ord::get_db_block]

# Partitions, found by their master
set partitions [instances_of rim_corr]
if {[llength $partitions] != 8} {
  flow_fail "expected eight rim_corr instances, found [llength $partitions]"
}
set master [[lindex $partitions 0] getMaster]
set width [microns [$master getWidth]]
set height [microns [$master getHeight]]

# Outline
# Four partitions stand in each row with plain channels between them, and the die is twice as
# wide as it is tall, so the spine between the rows takes whatever height the rows leave. Each
# partition's west edge falls on both the site grid and the M5 track grid, so that macro
# placement does not shift it and its pins stay on tracks.
set site [[[ord::get_db] findMaster [setting TAP_CELL]] getSite]
set site_width [$site getWidth]
set row_height [microns [$site getHeight]]
set track_pitch [[[ord::get_db_tech] findLayer M5] getPitch]
set divisor $site_width
set rest $track_pitch
while {$rest} { lassign [list $rest [expr {$divisor % $rest}]] divisor rest }
set step [microns [expr {$site_width * $track_pitch / $divisor}]]
set margin_x [expr {ceil(1.0 / $step) * $step}]
set margin_y [expr {ceil(1.0 / $row_height) * $row_height}]
set channel [expr {floor(($width + 12.0) / $step + 1e-6) * $step - $width}]
set core_width [expr {4 * $width + 3 * $channel}]
set die_width [expr {$core_width + 2 * $margin_x}]
set core_height [expr {round(($die_width / 2 - 2 * $margin_y) / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $margin_y}]
set spine [expr {$core_height - 2 * $height}]

# The spine carries about 1,350 wires across its centre on M2, M4 and M6, which needs about
# 70 um; less than that cannot route.
set least_spine 70.0
if {$spine < $least_spine} {
  flow_fail [format "the spine is %.1f um, under the %.0f um that its wires need" $spine $least_spine]
}

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source [setting TRACKS]
set_routing_layers -signal M2-M7 -clock M2-M7
puts [format "Outline: die %.3f x %.3f um, partitions %.3f x %.3f um, channels %.3f um, spine %.3f um" \
  $die_width $die_height $width $height $channel $spine]

# Partitions in two rows
# Partition p stands in column p mod 4, counted from the west. Partitions 0 to 3 form the north
# row in R0, 4 to 7 the south row in MX, so every port edge faces the spine and partitions p
# and p+4 share a column. Their ports then line up across the spine, so each column takes one
# tap from each horizontal bus, and partition numbers, like their delay ranges, rise from the
# samples in the west towards the reports in the east in both rows.
set north_y [expr {$margin_y + $core_height - $height}]
set south_y $margin_y
foreach partition $partitions {
  if {![regexp {(\d+)$} [$partition getName] -> index] || $index > 7} {
    flow_fail "partition [$partition getName] has no index 0 to 7 in its name"
  }
  set x [expr {$margin_x + ($index % 4) * ($width + $channel)}]
  if {$index < 4} {
    place_macro -macro_name [$partition getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$partition getName] -location [list $x $south_y] -orientation MX
  }
  $partition setPlacementStatus FIRM
}
check_macros

# Rows and taps
# A halo of half a channel takes the rows out of the channels, which stay plain wiring, and
# 1 um keeps cells off the partitions' port edges.
tapcell -distance 25 -tapcell_master [setting TAP_CELL] -endcap_master [setting TAP_CELL] \
  -halo_width_x [expr {$channel / 2 + [microns $site_width]}] -halo_width_y 1.08

save_stage 1_floorplan
