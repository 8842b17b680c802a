source flow/common.tcl

read_db build/$level/2_scan.odb

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
# Strap pitches are whole multiples of four M6 tracks and of the M5 track
# pitch, so every strap pair covers the same reserved M6 tracks.
if {$level eq "dqm_slice"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M9
}
# The top's rows start at the west die edge, 1.08 um left of where the
# offsets were set, and its straps keep their places on the tracks.
set shift [expr {$level eq "dqm" ? 1.08 : 0.0}]
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The top's port pins sit on M4 at its east and west edges, where an M5 strap's via stacks would
# land beside them, so the top's regular pairs stop 1 um short of the core's east edge.
set m5_limit {}
if {$level eq "dqm"} {
  set core [[ord::get_db_block] getCoreArea]
  set core_dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set core_width [expr {([$core xMax] - [$core xMin]) / double($core_dbu)}]
  set m5_count [expr {int(floor(($core_width - 1.0 - 0.312 - 0.3 - $shift) / 5.376)) + 1}]
  set m5_limit [list -number_of_straps $m5_count]
}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset [expr {0.3 + $shift}] {*}$m5_limit
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.512
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MACRO GRIDS
# SRAM supplies are M4 bars. The M5 stripes of the cell grid cross them, and
# the macro grid adds the vias.
set srams {}
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  if {[string match fake* [$master getName]]} {
    lappend srams [$master getName]
  } else {
    lappend slices [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells [lsort -unique $srams] -voltage_domains CORE \
  -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid sram -layers {M4 M5}

# LEVEL GRID
# The top's own straps above M6 come from a file of its own, so that a change
# there leaves the slice's grid stage as it is. A level_pdn_finish that it
# defines runs right after pdngen.
if {[file exists flow/$level.pdn.tcl]} {
  source flow/$level.pdn.tcl
}

pdngen
if {[info procs level_pdn_finish] ne ""} {
  level_pdn_finish
}

# UNFED RAILS
# pdngen ends the top's M5 straps short of each macro halo, so a row rail along a halo's edge can
# be fed only where straps still reach it. The last row below the north slices had its VSS rail
# fed at the die edges and the channel alone, 139 um apart, and read 22.8 mV of drop on its 427
# cells where the rest of the top read under 12 mV (run top-r5). At the top every stretch of a
# rail more than 40 um between the vias that feed it from M2 is cut out of the rows on that rail,
# with the taps that stood there, so no cell draws current there. The first row above the link banks, fed
# every 27 to 32 um, read under 2 mV in that run and stays open.
# At both levels a row whose rail no via feeds at all is cut out whole. Between two macro pairs of
# the slice a row of 2.8 um holds only its end caps, and where a strap's via falls on the row's end
# pdngen removes it (PDN-0195), which left the VSS rail of such rows unconnected.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set feeds [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        continue
      }
      set via [$wire getBlockVia]
      if {$via eq "NULL"} {
        set via [$wire getTechVia]
      }
      if {$via ne "NULL" && [[$via getBottomLayer] getName] eq "M2"} {
        dict lappend feeds [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
      }
    }
  }
}
set longest [expr {round(40 * $dbu)}]
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set stretches {}
  set dead_rails {}
  foreach rail [list [$box yMin] [$box yMax]] {
    set xs [lsort -integer [expr {[dict exists $feeds $rail] ? [dict get $feeds $rail] : {}}]]
    set points [list [$box xMin]]
    foreach x $xs {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        lappend points $x
      }
    }
    lappend points [$box xMax]
    foreach start [lrange $points 0 end-1] end [lrange $points 1 end] {
      if {($level eq "dqm" && $end - $start > $longest) || [llength $points] == 2} {
        lappend stretches [list $start $end]
        if {[llength $points] == 2} {
          lappend dead_rails $rail
        }
        puts "pdn: row [$row getName] unfed on its rail at y [format %.3f [expr {$rail / double($dbu)}]]\
          from x [format %.1f [expr {$start / double($dbu)}]] to [format %.1f [expr {$end / double($dbu)}]] um, cut"
      }
    }
  }
  if {[llength $stretches] == 0} {
    continue
  }
  # The row is rebuilt from the pieces between the stretches, on whole sites.
  set site [$row getSite]
  set site_width [$site getWidth]
  set origin_x [lindex [$row getOrigin] 0]
  set orient [$row getOrient]
  set name [$row getName]
  set pieces {}
  set from [$box xMin]
  foreach stretch [lsort -integer -index 0 $stretches] {
    lassign $stretch start end
    lappend pieces [list $from $start]
    set from [expr {max($from, $end)}]
  }
  lappend pieces [list $from [$box xMax]]
  foreach inst [$block getInsts] {
    if {![string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    set inst_box [$inst getBBox]
    if {[$inst_box yMin] < [$box yMin] || [$inst_box yMax] > [$box yMax]} {
      continue
    }
    foreach stretch $stretches {
      lassign $stretch start end
      if {[$inst_box xMax] > $start && [$inst_box xMin] < $end} {
        odb::dbInst_destroy $inst
        break
      }
    }
  }
  odb::dbRow_destroy $row

  # A rail that nothing feeds along the whole row goes with the row, with its M1 to M2 vias.
  if {[llength $dead_rails] > 0} {
    set reach [expr {round(0.1 * $dbu)}]
    foreach net [$block getNets] {
      if {[$net getSigType] ni {POWER GROUND}} {
        continue
      }
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} {
            set via [$wire getBlockVia]
            if {$via eq "NULL"} {
              set via [$wire getTechVia]
            }
            set layer [[$via getBottomLayer] getName]
          } else {
            set layer [[$wire getTechLayer] getName]
          }
          if {$layer ne "M1" && !($layer eq "M2" && ![$wire isVia])} {
            continue
          }
          if {[$wire xMin] >= [$box xMin] - $reach && [$wire xMax] <= [$box xMax] + $reach
              && ([$wire yMin] + [$wire yMax]) / 2 in $dead_rails} {
            odb::dbSBox_destroy $wire
          }
        }
      }
    }
  }
  set piece_index 0
  foreach piece $pieces {
    lassign $piece low high
    set first [expr {$origin_x + $site_width * int(ceil(($low - $origin_x) / double($site_width)))}]
    set sites [expr {($high - $first) / $site_width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$piece_index $site $first [$box yMin] $orient HORIZONTAL $sites $site_width
      incr piece_index
    }
  }
  incr cut [llength $stretches]
}
puts "pdn: $cut unfed rail stretches cut out of the rows"

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/2_pdn.odb
