source flow/common.tcl
set started [clock seconds]

read_db build/$level/2_pdn.odb
set_thread_count 4

# TIMING SETUP
foreach lib $libs(slow) {
  read_liberty $lib
}
set MODE func
read_sdc constraints/$level.sdc
source $platform_dir/setRC.tcl

# DONT USE
# SLVT is kept for setup repair after the tree, because the specification
# caps it at 28% of the instances.
set_dont_use [concat $dont_use_cells $slvt_cells]

# RULES
source flow/rules.tcl

# TIE CELLS
foreach tie [list $tie_low $tie_high] {
  lassign [split $tie /] cell port
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 5 $library/$cell/$port
}

# GLOBAL PLACEMENT
# The target density sits ten points above the measured utilisation of the
# rows, which leaves room for repair buffers and the padding, and at no less
# than 55%, so that the top's sparse logic stays near its pins and banks.
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy]}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set density [expr {min(0.9, max(0.55, $cell_area / $row_area + 0.10))}]
global_placement -timing_driven -routability_driven -density $density
set placed [clock seconds]

# SCAN CHAINS
source flow/stitch.tcl

# PORT BUFFERS
# Sign-off wants a buffer between every switching port and its logic. buffer_ports leaves out the
# inputs under case analysis, which get one here.
buffer_ports
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0
      || ([llength $iterms] == 1 && [regexp {^(BUF|HB)} [[[[lindex $iterms 0] getInst] getMaster] getName]])} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
    -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
  incr port_buffers
}
puts "place: $port_buffers port buffers inserted beside those of buffer_ports"

# DESIGN REPAIR
estimate_parasitics -placement
repair_design
set repaired [clock seconds]

# TIMING REPAIR
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -max_passes 50
set timed [clock seconds]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
set legal [clock seconds]

# REPORTS
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
source flow/clock_slack.tcl
report_clock_slack place

set cells 0
set taps 0
set tap_area 0.0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set dbu2 [expr {double([$block getDbUnitsPerMicron]) ** 2}]
puts "place: $cells cells and $taps taps, [format %.1f [expr {$cell_area / $dbu2}]] um2 of cells"
puts "place: utilisation of the area left free by macros and halos [format %.1f [expr {100 * $cell_area / $row_area}]]%"
puts "place: utilisation counted with macros [format %.1f [expr {100 * ($cell_area + $tap_area + $macro_area) / $core_area}]]%"
puts "place: global placement [expr {$placed - $started}] s, design repair [expr {$repaired - $placed}] s,\
  timing repair [expr {$timed - $repaired}] s, legalisation [expr {$legal - $timed}] s"

# Repair buffers and tie cells arrive after the power grid, so their supply pins are joined here.
global_connect

write_db build/$level/3_place.odb

# PICTURE
set lefs {}
foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
  lappend lefs --lef $lef
}
write_def build/$level/3_place.def
exec $::env(PYTHON_EXE) scripts/layout_image.py --def build/$level/3_place.def {*}$lefs \
  --layers [expr {$level eq "dqm_slice" ? "OUTLINE M4 M6" : "OUTLINE M4 M7"}] --png build/$level/3_place.png
puts "place: picture in build/$level/3_place.png"
