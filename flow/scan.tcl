source flow/common.tcl

read_db build/$level/2_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findNet scan_en]
set test_mode [$block findNet test_mode]
if {$scan_enable eq "NULL" || $test_mode eq "NULL"} {
  error "scan: $level has no scan_en or test_mode port"
}

# SCAN FLOPS
# ASAP7's SDFH flops have QN only, as DFFHQN does, so the swap keeps the
# function and the chains invert at every stage. Flops with an asynchronous
# reset (the reset synchronisers) have no scan twin and keep their masters.
# The scan flop has more pins than the plain one, which swapMaster refuses,
# so each flop is rebuilt under its own name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![$master isSequential]} {
    continue
  }
  if {![regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> drive suffix]} {
    if {![string match ICG* [$master getName]]} {
      incr kept
    }
    continue
  }
  set name [$inst getName]
  $inst rename $name.plain
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$drive$suffix] $name]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept other flops kept"

# CLOCK GATES
# Synthesis leaves the leaf gates' test enable on scan_en or tied low. Every
# gate takes test_mode instead, which holds it open for shift and capture.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set iterm [$inst findITerm SE]
  set tie_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $test_mode
  if {$tie_net eq "NULL" || [llength [$tie_net getBTerms]] > 0} {
    incr gates
    continue
  }
  set others [$tie_net getITerms]
  if {[llength $others] == 1} {
    set driver [[lindex $others 0] getInst]
    if {[string match TIE* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      set others {}
    }
  }
  if {[llength $others] == 0} {
    odb::dbNet_destroy $tie_net
  }
  incr gates
}
puts "scan: $gates clock gates take test_mode"

write_db build/$level/2_scan.odb
