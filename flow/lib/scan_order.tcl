# Scan order within the clock tree's leaves, for both levels once the tree is built
#
# The chains are stitched by location before the tree exists, so about half of the hops join
# flops on different leaves of the tree. Such a hop sees the skew between the leaves and the
# derates on their own paths, and almost every one needed a hold buffer, while hops within a
# leaf needed none. Each chain keeps its flops and its ends, and is walked again leaf by leaf.
# Repair may hang a scan input on a copy of its source through inverters, clock inverters too.

proc scan_trace_back {iterm} {
  # SI back through buffers and inverters to a flop's QN or a port
  set net [$iterm getNet]
  set inversions 0
  set passed {}
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm $inversions $passed] }
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver $other }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} { return [list flop $inst $inversions $passed] }
    if {[regexp {^(BUF|HB)} $master]} {
    } elseif {[regexp {^(INV|CKINV)} $master]} {
      incr inversions
    } else {
      break
    }
    lappend passed $inst
    set net [[$inst findITerm A] getNet]
  }
  return [list none "" $inversions $passed]
}

proc scan_leaf {flop} {
  set net [[$flop findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Flops named in the dict skipped (spares) stay out of the chains.
proc reorder_scan_chains {report_file {skipped {}}} {
  set block [ord::get_db_block]

  # Chains as stitched
  set next {}
  set heads {}
  set passed_all {}
  foreach flop [instances_of SDF*] {
    if {[dict exists $skipped [$flop getName]]} continue
    lassign [scan_trace_back [$flop findITerm SI]] kind source inversions passed
    if {$inversions % 2} { flow_fail "the scan input of [$flop getName] passes an odd number of inverters" }
    foreach inst $passed { lappend passed_all [$inst getName] }
    switch $kind {
      port { lappend heads $flop }
      flop { dict set next $source $flop }
      default { flow_fail "the scan input of [$flop getName] comes from neither a flop nor a port" }
    }
  }
  # Each chain's tail: the pin, next to its last flop, of the way out to a scan_out port
  set tails {}
  foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set sink $bterm
    set inversions 0
    while {$net ne "NULL"} {
      set driver ""
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} { set driver $other }
      }
      if {$driver eq ""} break
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master]} {
        if {$inversions % 2} { flow_fail "[$bterm getName] is fed through an odd number of inverters" }
        dict set tails $inst [list $sink [$bterm getName]]
        break
      }
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      } elseif {![regexp {^(BUF|HB)} $master]} {
        break
      }
      set sink [$inst findITerm A]
      set net [$sink getNet]
    }
  }

  set report [open $report_file w]
  set hops_before 0
  set hops_after 0
  set flops_total 0
  foreach head $heads {
    set order [list $head]
    while {[dict exists $next [lindex $order end]]} {
      lappend order [dict get $next [lindex $order end]]
    }
    set last [lindex $order end]
    if {![dict exists $tails $last]} { flow_fail "the chain from [$head getName] reaches no scan_out port" }
    lassign [dict get $tails $last] tail port
    set head_net [[$head findITerm SI] getNet]

    # Leaves in the order that the chain first meets them, flops in their old order within each.
    # The last flop stays last, since the stitch chose it so that no chain ends on a
    # synchroniser's first stage, and its leaf goes last.
    set leaves {}
    foreach flop [lrange $order 0 end-1] {
      dict lappend leaves [scan_leaf $flop] $flop
    }
    set last_leaf [scan_leaf $last]
    set new_order {}
    foreach leaf [dict keys $leaves] {
      if {$leaf ne $last_leaf} { lappend new_order {*}[dict get $leaves $leaf] }
    }
    if {[dict exists $leaves $last_leaf]} { lappend new_order {*}[dict get $leaves $last_leaf] }
    lappend new_order $last

    for {set index 1} {$index < [llength $order]} {incr index} {
      if {[scan_leaf [lindex $order $index]] ne [scan_leaf [lindex $order $index-1]]} { incr hops_before }
      if {[scan_leaf [lindex $new_order $index]] ne [scan_leaf [lindex $new_order $index-1]]} { incr hops_after }
    }
    incr flops_total [llength $order]

    # Stitch again
    foreach flop $new_order { [$flop findITerm SI] disconnect }
    $tail disconnect
    set previous $head_net
    foreach flop $new_order {
      [$flop findITerm SI] connect $previous
      set previous [[$flop findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan]
        [$flop findITerm QN] connect $previous
      }
    }
    $tail connect $previous
    puts $report "$port [llength $new_order] [[lindex $new_order 0] getName] [[lindex $new_order end] getName]"
  }
  close $report

  # Buffers that served only the old hops
  set removed 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach name [lsort -unique $passed_all] {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} continue
      set output [lindex [lmap iterm [$inst getITerms] { expr {[$iterm isOutputSignal] ? $iterm : [continue]} }] 0]
      set net [$output getNet]
      set loads 0
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
        incr loads [llength [$net getBTerms]]
      }
      if {$loads == 0} {
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} { odb::dbNet_destroy $net }
        incr removed
        set changed 1
      }
    }
  }
  puts [format "Scan order: %d chains, %d flops, hops across leaves %d before and %d after, %d buffers removed" \
    [llength $heads] $flops_total $hops_before $hops_after $removed]
}
