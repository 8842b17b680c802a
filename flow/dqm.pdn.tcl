# TOP MESH
# M7 lands on the slices' M6 straps and the top's own M6. M8 and M9 form the
# mesh under the bumps at the deck's widest strap, 2 um, and its spacing for
# wide metal, 1 um, so every 16 um bump pad covers two or three straps of its
# rail. The cut pitches keep pdngen's via arrays inside the V6 and V8
# spacing rules of the deck.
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

# M7 STRAP ENDS
# A V7 cut is as wide as a 0.032 um M7 strap, so only the strap's length
# encloses it, and the deck wants 11 nm on two opposite sides (V7.M7.EN.1).
# pdngen ends a strap at a slice's edge or at the core's, and where an M8
# strap runs along that edge its via array reaches the strap's end with 9 nm
# to spare. Each such end is drawn on along its own track to 16 nm past the
# last cut, after pdngen and before routing, so that the router sees it.
proc level_pdn_finish {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set tech [ord::get_db_tech]
  set m7 [$tech findLayer M7]
  set needed [expr {round(0.011 * $dbu)}]
  set beyond [expr {round(0.016 * $dbu)}]
  set extended 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps {}
    set cuts {}
    foreach swire [$net getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia]} {
          set via [$wire getBlockVia]
          if {$via eq "NULL"} {
            set via [$wire getTechVia]
          }
          lassign [$wire getViaXY] x y
          foreach box [$via getBoxes] {
            if {[[$box getTechLayer] getName] eq "V7"} {
              lappend cuts [list [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
          }
        } elseif {[$wire getTechLayer] eq $m7 && [$wire getDY] > [$wire getDX]} {
          lappend straps [list $swire $wire]
        }
      }
    }
    foreach pair $straps {
      lassign $pair swire strap
      set x0 [$strap xMin]
      set x1 [$strap xMax]
      set y0 [$strap yMin]
      set y1 [$strap yMax]
      set top_cut {}
      set bottom_cut {}
      foreach cut $cuts {
        lassign $cut cx0 cy0 cx1 cy1
        if {$cx0 < $x0 || $cx1 > $x1 || $cy0 < $y0 || $cy1 > $y1} {
          continue
        }
        if {$y1 - $cy1 < $needed && ($top_cut eq "" || $cy1 > $top_cut)} {
          set top_cut $cy1
        }
        if {$cy0 - $y0 < $needed && ($bottom_cut eq "" || $cy0 < $bottom_cut)} {
          set bottom_cut $cy0
        }
      }
      if {$top_cut ne ""} {
        odb::dbSBox_create $swire $m7 $x0 $y1 $x1 [expr {$top_cut + $beyond}] STRIPE
        incr extended
      }
      if {$bottom_cut ne ""} {
        odb::dbSBox_create $swire $m7 $x0 [expr {$bottom_cut - $beyond}] $x1 $y0 STRIPE
        incr extended
      }
    }
  }
  puts "pdn: $extended M7 strap ends drawn on past their last V7 cut"
}
