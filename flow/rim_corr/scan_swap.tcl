# Correlator partition: every flop becomes a scan flop, every clock gate opens in shift
source flow/lib/flow.tcl
open_stage 3_pins
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { flow_fail "scan_en has no net" }

# Flops to their scan twins
# The kit's scan flop has only QN, as the plain flop that synthesis maps to, so D, CLK and QN
# keep their nets. SE joins scan_en now, SI waits for the stitching after placement.
set twins {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    if {[string match DFF* $master]} { flow_fail "flop [$inst getName] ($master) has no scan twin" }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  $inst rename ${name}__plain
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$twin findITerm $pin] connect $net }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# Clock gates that synthesis added have their test enable tied low
set opened 0
foreach gate [instances_of ICG*] {
  set test [$gate findITerm SE]
  set net [$test getNet]
  if {$net eq $scan_enable} continue
  $test disconnect
  $test connect $scan_enable
  incr opened
  if {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} { odb::dbInst_destroy $tie }
    odb::dbNet_destroy $net
  }
}
puts "Clock gates joined to scan_en: $opened"

global_connect
save_stage 4_scan_swap
