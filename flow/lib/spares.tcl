# Spare-cell clusters for metal-only fixes, shared by both levels' spare stages

# One cluster: kind, count and cell
set ::spare_kinds {
  dff   4 SDFHx1_ASAP7_75t_L
  icg   1 ICGx1_ASAP7_75t_L
  inv1  2 INVx1_ASAP7_75t_L
  inv4  1 INVx4_ASAP7_75t_L
  buf2  2 BUFx2_ASAP7_75t_L
  buf6  1 BUFx6f_ASAP7_75t_L
  nand2 3 NAND2x1_ASAP7_75t_L
  nor2  3 NOR2x1_ASAP7_75t_L
  aoi21 2 AOI21x1_ASAP7_75t_L
  oai21 2 OAI21x1_ASAP7_75t_L
  xor2  1 XOR2x1_ASAP7_75t_L
  xnor2 1 XNOR2x1_ASAP7_75t_L
}

# Inputs of the NAND2 gates go high and all others low, so that each cluster offers both
# constants to a fix and both tie nets have loads.
set ::spare_high_kinds {nand2}

proc is_filler {inst} {
  return [string match FILLER* [[$inst getMaster] getName]]
}

proc read_spare_plan {file} {
  set plan {}
  set handle [open $file]
  foreach line [split [read $handle] \n] {
    if {[string match #* $line] || [string trim $line] eq ""} continue
    lassign $line name x y
    lappend plan [list $name $x $y]
  }
  close $handle
  if {![llength $plan]} { flow_fail "$file holds no cluster" }
  return $plan
}

# Cells of one cluster, tied and unplaced
proc create_spare_cluster {cluster} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set cells {}
  set high [odb::dbNet_create $block ${cluster}_hi]
  set low [odb::dbNet_create $block ${cluster}_lo]
  foreach {kind net pin master_name} [list tiehi $high H TIEHIx1_ASAP7_75t_L tielo $low L TIELOx1_ASAP7_75t_L] {
    set inst [odb::dbInst_create $block [$db findMaster $master_name] ${cluster}_$kind]
    [$inst findITerm $pin] connect $net
    lappend cells $inst
  }
  foreach {kind count master_name} $::spare_kinds {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} { flow_fail "no master $master_name" }
    set tie [expr {$kind in $::spare_high_kinds ? $high : $low}]
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block $master ${cluster}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} { $iterm connect $tie }
      }
      lappend cells $inst
    }
  }
  return $cells
}

# Room for a cluster
# Fillers go in a window of about twice the cluster's width around its place, and the cells
# start in a block there. The gaps are filled again after routing.
proc clear_spare_window {x y cells} {
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set width 0
  foreach inst $cells { incr width [[$inst getMaster] getWidth] }
  set rows 8
  set half_width [expr {max([dbu 6.0], $width / $rows)}]
  set left [expr {[dbu $x] - $half_width}]
  set right [expr {[dbu $x] + $half_width}]
  set bottom [expr {[dbu $y] - $rows / 2 * $row_height}]
  set top [expr {[dbu $y] + $rows / 2 * $row_height}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![is_filler $inst]} continue
    set box [$inst getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  set column_x $left
  set row_y $bottom
  foreach inst $cells {
    $inst setLocation $column_x $row_y
    $inst setPlacementStatus PLACED
    set column_x [expr {$column_x + [[$inst getMaster] getWidth]}]
    if {$column_x > $right} {
      set column_x $left
      set row_y [expr {$row_y + $row_height}]
    }
  }
  return $removed
}

# Legal sites for the spares alone, every other cell locked
proc place_spares {spare_names} {
  set block [ord::get_db_block]
  set statuses {}
  foreach inst [$block getInsts] {
    if {[dict exists $spare_names [$inst getName]]} continue
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED LOCKED}} continue
    dict set statuses [$inst getName] $status
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {name status} $statuses { [$block findInst $name] setPlacementStatus $status }
}

# Placed cells, their sites and cells, for the check that none moved
proc placed_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_filler $inst]} continue
    set box [$inst getBBox]
    dict set cells [$inst getName] [list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]]
  }
  return $cells
}

# The whole stage: clusters placed, tie nets routed, fill, extraction and records
proc add_spares {plan_file top_layer clock_layers} {
  set block [ord::get_db_block]
  set started [clock seconds]
  set released [placed_cells]
  set released_nets {}
  foreach net [$block getNets] { dict set released_nets [$net getName] 1 }

  set_routing_layers -signal [setting ROUTING_LAYERS] -clock $clock_layers
  set_global_routing_layer_adjustment M2 0.5
  set_global_routing_layer_adjustment M3 0.3
  set_global_routing_layer_adjustment M4-$top_layer 0.2
  global_route -start_incremental

  set spare_names {}
  set spares {}
  set fillers_removed 0
  set plan [read_spare_plan $plan_file]
  foreach entry $plan {
    lassign $entry cluster x y
    set cells [create_spare_cluster $cluster]
    incr fillers_removed [clear_spare_window $x $y $cells]
    foreach inst $cells {
      dict set spare_names [$inst getName] $cluster
      lappend spares $inst
    }
  }
  place_spares $spare_names
  global_connect
  puts "spare cells: [llength $spares] in [llength $plan] clusters, fillers removed for room: $fillers_removed"

  # Farthest spare from its cluster's planned place
  set spread 0.0
  foreach entry $plan {
    lassign $entry cluster x y
    foreach inst $spares {
      if {[dict get $spare_names [$inst getName]] ne $cluster} continue
      set box [$inst getBBox]
      set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - [dbu $x], ([$box yMin] + [$box yMax]) / 2.0 - [dbu $y])}]
      set spread [expr {max($spread, $distance)}]
    }
  }
  puts [format "spare cells placed at most %.1f um from their cluster's planned place" [microns $spread]]

  # Tie nets
  # Only the new nets have no wires. The router may still move a neighbour's wires to make
  # room, and those nets are counted below.
  global_route -end_incremental
  detailed_route -bottom_routing_layer M2 -top_routing_layer $top_layer \
    -output_drc [stage_file final drc.rpt] -droute_time_limit 1200 -verbose 1

  filler_placement -prefix SPAREFILL_ {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
  check_supplies
  puts "spare antennas: [check_antennas]"

  # Spares keep out of later repair and sizing
  foreach inst $spares { $inst setDoNotTouch 1 }

  # Released cells that moved
  set moved {}
  dict for {name place} $released {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { lappend moved $name; continue }
    set box [$inst getBBox]
    if {[list [$box xMin] [$box yMin] [$inst getOrient] [[$inst getMaster] getName]] ne $place} { lappend moved $name }
  }
  if {[llength $moved]} { flow_fail "released cells moved or changed: [lrange $moved 0 9]" }

  # Records
  set out [open [stage_file spares txt] w]
  foreach inst $spares {
    set box [$inst getBBox]
    puts $out [format "%s %s %.3f %.3f %s %s" [$inst getName] [[$inst getMaster] getName] \
      [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient] [dict get $spare_names [$inst getName]]]
  }
  close $out
  set tie_nets 0
  foreach net [$block getNets] {
    if {![dict exists $released_nets [$net getName]]} { incr tie_nets }
  }
  puts "spare tie nets: $tie_nets"
  puts "spare time: [expr {[clock seconds] - $started}] s"
}

# Clusters placed in the flow
# The plan is made on the stage's own legal placement, written to a DEF for the planner and
# dropped afterwards.
proc plan_spare_clusters {stage} {
  set placed [stage_file $stage unspared.def]
  set plan [stage_file $stage spare_plan.txt]
  write_def $placed
  set arguments [list $placed --lef {*}[setting SC_LEFS] --limit [setting SPARE_REACH] \
    --min-clusters [setting SPARE_MIN_CLUSTERS] -o $plan]
  if {[info exists ::env(SPARE_BESIDE)]} { lappend arguments --beside {*}[setting SPARE_BESIDE] }
  if {[catch {exec python3 flow/lib/spare_plan.py {*}$arguments 2>@1} output]} {
    flow_fail "no spare plan: $output"
  }
  puts $output
  file delete $placed
  return $plan
}

proc place_spare_clusters {plan_file} {
  set block [ord::get_db_block]
  set plan [read_spare_plan $plan_file]
  set spare_names {}
  set spares {}
  foreach entry $plan {
    lassign $entry cluster x y
    set cells [create_spare_cluster $cluster]
    clear_spare_window $x $y $cells
    foreach inst $cells {
      dict set spare_names [$inst getName] $cluster
      lappend spares $inst
    }
  }
  place_spares $spare_names
  check_placement -verbose
  global_connect

  # Kept from repair
  # The tie nets are kept too, so that no repair splits them or buffers their loads.
  foreach inst $spares { $inst setDoNotTouch 1 }
  foreach entry $plan {
    foreach side {hi lo} { [$block findNet [lindex $entry 0]_$side] setDoNotTouch 1 }
  }

  # Figures
  set served 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]] || [dict exists $spare_names [$inst getName]]} continue
    incr served
  }
  set places {}
  foreach entry $plan { dict set places [lindex $entry 0] [lrange $entry 1 2] }
  set spread 0.0
  foreach inst $spares {
    lassign [dict get $places [dict get $spare_names [$inst getName]]] x y
    set box [$inst getBBox]
    set spread [expr {max($spread, hypot([microns [$box xCenter]] - $x, [microns [$box yCenter]] - $y))}]
  }
  puts [format "spare cells: %d in %d clusters, %.2f%% of %d placed cells" [llength $spares] [llength $plan] \
    [expr {100.0 * [llength $spares] / $served}] $served]
  puts [format "spare spread: every cell within %.1f um of its cluster's planned place" $spread]
  return $spares
}

# Spare cells of a database that the flow placed, by name
proc spare_cell_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match spare_c* [$inst getName]] && [$inst isDoNotTouch]} { dict set names [$inst getName] 1 }
  }
  return $names
}

# Every endpoint timed but the spares' own
# The spare flops' clock pins sit on a tie net, so the timer lists them as unclocked. Any
# other pin that the check lists, or a warning with no pin, stops the flow.
proc check_constrained_but_spares {} {
  with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
  }
  set lines [split $report \n]
  lappend lines ""
  set loose {}
  set warning ""
  set listed 0
  foreach line $lines {
    if {[regexp {^\s+(\S+)\s*$} $line -> name]} {
      incr listed
      set matched [string match spare_c* $name]
      if {[info exists ::env(UNTIMED_ENDPOINTS)]} {
        foreach pattern $::env(UNTIMED_ENDPOINTS) {
          if {[string match $pattern $name]} { set matched 1 }
        }
      }
      if {!$matched} { lappend loose $name }
      continue
    }
    if {$warning ne "" && !$listed} { lappend loose $warning }
    set warning [string trim $line]
    set listed 0
  }
  if {[llength $loose]} { flow_fail "some endpoints or ports are not constrained: [join $loose {, }]" }
}
