# Block top: top logic guided into the spine, global placement
source flow/lib/flow.tcl
open_stage 4_scan_swap
set block [ord::get_db_block]

# Spine, between the two rows of partitions
set north_bottom {}
set south_top {}
foreach partition [instances_of rim_corr] {
  set box [$partition getBBox]
  if {[$partition getOrient] eq "MX"} { lappend south_top [$box yMax] } else { lappend north_bottom [$box yMin] }
}
set core [$block getCoreArea]
set spine_left [$core xMin]
set spine_right [$core xMax]
set spine_bottom [tcl::mathfunc::max {*}$south_top]
set spine_top [tcl::mathfunc::min {*}$north_bottom]

# Regions of the spine, as shares of its width and height from its south-west corner
# Samples enter in the west and reports leave in the east. The crossbar and the sequencer sit at
# the centre, where the crossings of the two halves are alike, and the registers at the centre of
# the south side, where the channel that brings the APB pins opens into the spine.
set regions {
  west   0.00 0.25 0.00 1.00
  centre 0.30 0.70 0.35 1.00
  south  0.40 0.60 0.00 0.35
  east   0.75 1.00 0.00 1.00
}
set spine_width [expr {$spine_right - $spine_left}]
set spine_height [expr {$spine_top - $spine_bottom}]
foreach {name left right bottom top} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region \
    [expr {round($spine_left + $left * $spine_width)}] [expr {round($spine_bottom + $bottom * $spine_height)}] \
    [expr {round($spine_left + $right * $spine_width)}] [expr {round($spine_bottom + $top * $spine_height)}]
  dict set region_of $name $region
}

# Registers of each unit to its region, by instance name
# Only registers and named cells keep their unit's name after synthesis. The stages of the long
# buses (the load bus out of the ring writer, the result words into the merge) stay free to
# spread along the spine, so that no stage has to cross it in one cycle.
set units {
  u_ring_writer.*  west   {u_ring_writer.ld_*}
  u_xbar.*         centre {}
  u_sequencer.*    centre {}
  u_regs.*         south  {}
  u_command.*      south  {}
  u_status.*       south  {}
  u_reset_sync.*   south  {}
  u_merge.*        east   {u_merge.data_a* u_merge.valid_a*}
  u_report.*       east   {}
}
set unit_of {}
set free {}
foreach {pattern name stages} $units {
  set group [odb::dbGroup_create [dict get $region_of $name] [string trimright $pattern .*]]
  set count 0
  foreach inst [$block getInsts] {
    set inst_name [$inst getName]
    if {![string match $pattern $inst_name]} continue
    if {[llength [lmap stage $stages { if {[string match $stage $inst_name]} { set stage } else continue }]]} {
      dict set free $inst 1
      continue
    }
    dict set unit_of $inst $group
    incr count
  }
  if {!$count} { flow_fail "no instance matches $pattern" }
  puts "Region $name: $count named cells of $pattern"
}

# Logic between the registers
# The placer keeps all other cells out of a region, so unnamed logic left outside piles up along
# its edges. Each unnamed cell joins the unit of most of its neighbours, pass by pass from the
# registers inwards. Nets of more than 32 pins (clocks, resets, enables) cast no vote.
set widest 32
for {set pass 0} {$pass < 12} {incr pass} {
  set joined {}
  foreach inst [$block getInsts] {
    if {[dict exists $unit_of $inst] || [dict exists $free $inst]} continue
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set pins [$net getITerms]
      if {[llength $pins] > $widest} continue
      foreach other $pins {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} { dict incr votes [dict get $unit_of $neighbour] }
      }
    }
    if {![dict size $votes]} continue
    dict set joined $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0]
  }
  if {![dict size $joined]} break
  set unit_of [dict merge $unit_of $joined]
}
dict for {inst group} $unit_of { $group addInst $inst }
puts "Cells in regions: [dict size $unit_of] of [llength [$block getInsts]]"

# The top's cells fill about a tenth of the spine. A target of 35% keeps each unit together and
# still leaves room for the buses that cross the spine's centre.
global_placement -timing_driven -routability_driven -density 0.35

# The regions have done their work. Buffers that repair adds join no group, and a region would
# keep them away from the nets they drive, so the regions go before repair and legalization.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

save_stage 5_global_place
