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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.376 -offset [expr {0.3 + $shift}]
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.376 -offset 0.512
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# TOP MESH
# M7 lands on the slices' M6 straps and the top's own M6. M8 and M9 form the
# mesh under the bumps at the deck's widest strap, 2 um, and its spacing for
# wide metal, 1 um, so every 16 um bump pad covers two or three straps of its
# rail. The cut pitches keep pdngen's via arrays inside the V6 and V8
# spacing rules of the deck.
if {$level eq "dqm"} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set channel_west 0.0
  set channel_east 1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "dqm_slice"} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getName] in {u_slice0 u_slice2}} {
      set channel_west [expr {max($channel_west, [$box xMax] / double($dbu))}]
    } else {
      set channel_east [expr {min($channel_east, [$box xMin] / double($dbu))}]
    }
  }

  # M7 straps stay off the reserved tracks, which the chip's buses take. Each
  # VSS and VDD pair is two minimum-width straps on the first and third free
  # track between two reserved ones. A wider strap needs 0.072 um of spacing
  # and cannot fit the 0.224 um gap, and the width table has nothing between
  # 0.032 and 0.16 um.
  set m7 [[ord::get_db_tech] findLayer M7]
  set m7_tracks [[$block findTrackGrid $m7] getGridX]
  set track_origin [expr {[lindex $m7_tracks 0] / double($dbu)}]
  set track_pitch [expr {([lindex $m7_tracks 1] - [lindex $m7_tracks 0]) / double($dbu)}]
  set m7_gap [expr {4 * $track_pitch}]
  set m7_width [expr {[$m7 getWidth] / double($dbu)}]
  set m7_spacing [expr {2 * $track_pitch - $m7_width}]
  set m7_pair [expr {2 * $track_pitch + $m7_width}]

  # Centre of the first free track of the first gap at or after x.
  proc first_pair {x} {
    upvar track_origin origin track_pitch pitch m7_gap gap
    set gaps [expr {int(ceil(($x - $origin - $pitch) / $gap - 1e-6))}]
    return [expr {$origin + $pitch + $gaps * $gap}]
  }

  # Over the top's own rows a pair stands in every eighth gap. The channel
  # between the slices gets a single pair at its middle, since more M7 there
  # took the tracks that the crossing's clock nets need and the global router
  # did not converge. Without that pair pdngen repairs the channel with a pair
  # of its own, centred with no regard to the reserved tracks.
  set core_pitch [expr {8 * $m7_gap}]
  set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
  set core_right [expr {[[$block getCoreArea] xMax] / double($dbu)}]
  set west_first [first_pair [expr {$core_left + $m7_width / 2}]]
  set west_count [expr {int(floor(($channel_west - 0.1 - $m7_pair + $m7_width / 2 - $west_first) / $core_pitch)) + 1}]
  set east_first [first_pair [expr {$channel_east + 0.1 + $m7_width / 2}]]
  set east_count [expr {int(floor(($core_right - $m7_pair + $m7_width / 2 - $east_first) / $core_pitch)) + 1}]
  set channel_first [first_pair [expr {($channel_west + $channel_east - $m7_pair + $m7_width) / 2}]]
  foreach first [list $west_first $channel_first $east_first] count [list $west_count 1 $east_count] {
    add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $core_pitch \
      -offset [expr {$first - $core_left}] -number_of_straps $count
  }
  add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
  add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}
}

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

# Over each slice the pairs stand twice as dense, in every fourth gap, and
# halfway between the core grid's pairs of that side. A slice pair on a core
# pair's tracks ends at the slice edge, where pdngen leaves out its last M7
# to M8 via (PDN-0110). The slices draw most of the top's current through
# their M6 straps, and a drop map of the first full pass put the top's worst
# drop at their centres (run top-r2).
if {[llength $slices] > 0} {
  set slice_pitch [expr {4 * $m7_gap}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dqm_slice"} {
      continue
    }
    set slice_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set base [expr {($slice_left < $channel_west ? $west_first : $east_first) + 2 * $m7_gap}]
    set pairs_before [expr {int(ceil(($slice_left + $m7_width / 2 - $base) / $slice_pitch - 1e-6))}]
    set slice_offset [expr {$base + $pairs_before * $slice_pitch - $slice_left}]
    define_pdn_grid -name [$inst getName] -macro -instances [$inst getName] -voltage_domains CORE
    add_pdn_stripe -grid [$inst getName] -layer M7 -width $m7_width -spacing $m7_spacing \
      -pitch $slice_pitch -offset $slice_offset
    add_pdn_connect -grid [$inst getName] -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid [$inst getName] -layers {M7 M8}
  }
}

pdngen

# UNFED RAILS
# pdngen ends the top's M5 straps short of each macro halo, so a row rail along a halo's edge can
# be fed only where straps still reach it. The last row below the north slices had its VSS rail
# fed at the die edges and the channel alone, 139 um apart, and read 22.8 mV of drop on its 427
# cells where the rest of the top read under 12 mV (run top-r5). At the top every stretch of a
# rail more than 40 um between the vias that feed it from M2 is cut out of the rows on that rail,
# with the taps that stood there, so no cell draws current there. The first row above the link banks, fed
# every 27 to 32 um, read under 2 mV in that run and stays open.
if {$level eq "dqm"} {
  set block [ord::get_db_block]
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
        if {$end - $start > $longest} {
          lappend stretches [list $start $end]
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
}

# CHECKS
check_power_grid -net VDD
check_power_grid -net VSS

write_db build/$level/2_pdn.odb
