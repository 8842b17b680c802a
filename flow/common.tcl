# LEVEL
set level $::env(LEVEL)
if {$level ni {dqm_slice dqm}} {
  error "LEVEL must be dqm_slice or dqm, not '$level'"
}

# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef

# STANDARD CELLS BY CORNER AND VT
# Keys are the corners SS, TT and FF and the cell name suffixes L, R and SL.
foreach corner {SS TT FF} {
  foreach {vt flavour} {L LVT R RVT SL SLVT} {
    dict set cell_liberty $corner $vt [list \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib]
  }
}

# VT PLAN
# Synthesis maps logic and flops to LVT, and its clock gates are RVT. Placement and repair may
# use all three, but SLVT only in setup repair after the tree, because the specification allows
# at most 28% SLVT instances at each level (flow/vt_share.py measures it).
set synth_vt L
set flow_vts {L R SL}
set slvt_cells {*_ASAP7_75t_SL}

# CELL ROLES
set clock_gate_cell ICGx1_ASAP7_75t_R
set tie_high TIEHIx1_ASAP7_75t_L/H
set tie_low TIELOx1_ASAP7_75t_L/L
set buffer_cell BUFx2_ASAP7_75t_L

# DONT USE
# DFFHQx4 has no scan twin, so every plain flop must be a DFFHQNx*, which the scan step swaps for
# an SDFH. Scan flops and clock gates are placed by name only.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*}

# MACRO VIEWS
# The SRAM views are typical only and serve every corner. The slice views come from the slice's
# own flow and are read at the top.
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  dict set macro_lef $sram $platform_dir/lef/$sram.lef
  foreach corner {SS TT FF} {
    dict set macro_liberty $sram $corner $lib_dir/$sram.lib
  }
}
# The top may read copies of the slice's views and GDS from the folder in SLICE_VIEWS, so that a
# slice run that rewrites them cannot change the views under a running top stage.
set slice_dir build/dqm_slice
if {$level eq "dqm" && [info exists ::env(SLICE_VIEWS)]} {
  set slice_dir $::env(SLICE_VIEWS)
}
dict set macro_lef dqm_slice $slice_dir/dqm_slice.lef
foreach corner {SS TT FF} {
  dict set macro_liberty dqm_slice $corner $slice_dir/dqm_slice_$corner.lib
}
dict set level_macros dqm_slice {fakeram_256x64 fakeregfile_128x64}
dict set level_macros dqm {fakeram7_2048x39 dqm_slice}

# VIEWS OF THIS LEVEL
# libs(slow), libs(typical) and libs(fast) hold every standard-cell flavour of the flow and the
# level's macros at SS, TT and FF.
set cell_lefs [lmap vt $flow_vts {string cat $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef}]
set cell_gds [lmap vt $flow_vts {string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds}]
set macro_lefs [lmap macro [dict get $level_macros $level] {dict get $macro_lef $macro}]
foreach {corner role} {SS slow TT typical FF fast} {
  set libs($role) {}
  foreach vt $flow_vts {
    lappend libs($role) {*}[dict get $cell_liberty $corner $vt]
  }
  foreach macro [dict get $level_macros $level] {
    lappend libs($role) [dict get $macro_liberty $macro $corner]
  }
}
