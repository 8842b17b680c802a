# TOP MESH
# M7 lands on the slices' M6 straps and the top's own M6. M8 and M9 form the
# mesh under the bumps at the deck's widest strap, 2 um, and its spacing for
# wide metal, 1 um, so every 16 um bump pad covers two or three straps of its
# rail. The cut pitches keep pdngen's via arrays inside the V6 and V8
# spacing rules of the deck.
# The M7 pitch of 53 groups of four tracks leaves a gap wider than the
# channel between the slices, and the first pair ends just west of it. A
# strap pair in that channel took the M7 that the crossing's clock nets
# need, and the global router did not converge there.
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
set m7_width 0.544
set m7_spacing 0.32
set m7_pitch 13.568
set m7_first [expr {$channel_west - 0.1 - 2 * $m7_width - $m7_spacing}]
if {$m7_first + $m7_pitch < $channel_east + 0.1} {
  error "pdn: the channel from $channel_west to $channel_east um is too wide for the M7 pitch"
}
set core_left [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set m7_offset [expr {fmod($m7_first + $m7_width / 2 - $core_left, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Over each slice a second set of M7 pairs stands halfway between the core
# grid's, 108 tracks on, so that both sets cover the same reserved tracks.
# The slices draw most of the top's current through their M6 straps, and a
# drop map of the first full pass put the top's worst drop at their centres
# (run top-r2).
if {[llength $slices] > 0} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "dqm_slice"} {
      continue
    }
    set slice_left [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set slice_offset [expr {fmod($m7_first + $m7_width / 2 + 6.912 - $slice_left, $m7_pitch)}]
    if {$slice_offset < 0} {
      set slice_offset [expr {$slice_offset + $m7_pitch}]
    }
    define_pdn_grid -name [$inst getName] -macro -instances [$inst getName] -voltage_domains CORE
    add_pdn_stripe -grid [$inst getName] -layer M7 -width $m7_width -spacing $m7_spacing \
      -pitch $m7_pitch -offset $slice_offset
    add_pdn_connect -grid [$inst getName] -layers {M6 M7} -cut_pitch {0.078 0.078}
    add_pdn_connect -grid [$inst getName] -layers {M7 M8}
  }
}
