source flow/common.tcl

# LIBRARIES AND NETLIST
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog build/$level/1_synth.v
link_design $level

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

foreach lib [$db getLibs] {
  foreach site [$lib getSites] {
    if {[$site getClass] eq "CORE"} {
      set core_site $site
    }
  }
}
set site_width [expr {[$core_site getWidth] / double($dbu)}]
set row_height [expr {[$core_site getHeight] / double($dbu)}]

set macro_insts {}
foreach name [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_insts $inst
  }
}

# Rounds a length in microns down to a multiple of a grid.
proc snap {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# CELL AREA
# Plain flops count at the size of their scan twins, since scan.tcl swaps them
# before placement. Every SRAM input gets room for three hold buffers.
set halo [expr {4 * $row_height}]
set hold_buffer [$db findMaster $buffer_cell]
set hold_buffer_area [expr {[$hold_buffer getWidth] * [$hold_buffer getHeight] / double($dbu * $dbu)}]
set cell_area 0.0
set macro_area 0.0
set sram_inputs 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $width * $height}]
    if {[string match fake* [$master getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          incr sram_inputs
        }
      }
    }
    continue
  }
  if {[regexp {^DFFHQN(x[0-9]+)(_.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFH$drive$suffix]
    set width [expr {[$twin getWidth] / double($dbu)}]
  }
  set cell_area [expr {$cell_area + $width * $height}]
}
set hold_area [expr {3 * $sram_inputs * $hold_buffer_area}]
set cell_area [expr {$cell_area + $hold_area}]
puts "floorplan: [format %.1f $cell_area] um2 of cells with scan flops and [format %.1f $hold_area] um2 of hold buffers for $sram_inputs SRAM inputs"
puts "floorplan: [llength $macro_insts] macros, [format %.1f $macro_area] um2"

# OUTLINE, MACROS AND PINS
source flow/$level.floorplan.tcl

# HALOS
# Rows are cut one halo away from every macro, so no cell lands where the
# router needs room to reach the macro pins.
set halo_dbu [expr {round($halo * $dbu)}]
foreach inst $macro_insts {
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
  $inst setPlacementStatus FIRM
}

# TAPS
set tap_cell TAPCELL_ASAP7_75t_$synth_vt
tapcell \
  -distance 25 \
  -tapcell_master $tap_cell \
  -endcap_master $tap_cell \
  -halo_width_x $halo \
  -halo_width_y $halo

# REPORT
# The free area is what the cut rows cover.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [$box dx] * [$box dy] / double($dbu * $dbu)}]
}
report_design_area
puts "floorplan: die [format %.3f $die_width] x [format %.3f $die_height] um, core [format %.3f $core_width] x [format %.3f $core_height] um"
puts "floorplan: utilisation of the area left free by macros and halos [format %.1f [expr {100.0 * $cell_area / $free_area}]]%"
puts "floorplan: utilisation counted with macros [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%"

write_db build/$level/2_floorplan.odb
