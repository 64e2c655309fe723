# Block top: the top's own flops become scan flops, its clock gates open in shift
source flow/lib/flow.tcl
open_stage 3_pins
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { flow_fail "scan_en has no net" }

# Flops to their scan twins
# The kit's scan flop has only QN, like the plain flop that synthesis maps to, so D, CLK and
# QN keep their nets and the twin keeps the flop's drive and threshold voltage. SE joins
# scan_en now, SI waits for the stitching after placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} continue
  if {![regsub {^DFFHQN(x[0-9]+_ASAP7_75t_[A-Z]+)$} $master {SDFH\1} twin_name]} {
    flow_fail "flop [$inst getName] ($master) has no scan twin"
  }
  set twin_master [[ord::get_db] findMaster $twin_name]
  if {$twin_master eq "NULL"} { flow_fail "no scan flop $twin_name for [$inst getName]" }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} { dict set nets $pin [[$inst findITerm $pin] getNet] }
  $inst rename ${name}__plain
  set twin [odb::dbInst_create $block $twin_master $name]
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
  if {$net ne "NULL" && [llength [$net getITerms]] == 0} {
    odb::dbNet_destroy $net
  } elseif {$net ne "NULL" && [llength [$net getITerms]] == 1} {
    set tie [[lindex [$net getITerms] 0] getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $net
    }
  }
}
puts "Clock gates joined to scan_en: $opened"

global_connect
save_stage 4_scan_swap
