# Streams build/LEVEL/STAGE.def to STAGE.gds beside it and draws STAGE.png. KLayout takes the
# LEF paths of a .lyt from the DEF's folder, so a run-time copy of the platform's .lyt is
# written there. The fakeram and fakeregfile macros have no GDS and stay empty.
proc write_gds {stage} {
  global level platform_dir tech_lef cell_lefs macro_lefs cell_gds slice_dir
  set folder build/$level
  exec $::env(PYTHON_EXE) $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform_dir/KLayout/asap7.lyt \
    --output $folder/$stage.lyt \
    --lef-files $tech_lef {*}$cell_lefs {*}$macro_lefs \
    --reference-dir $folder
  set gds_files $cell_gds
  if {$level eq "dqm"} {
    lappend gds_files $slice_dir/[expr {[file exists $slice_dir/7_eco.gds] ? "7_eco" : "6_final"}].gds
  }
  set ::env(GDS_ALLOW_EMPTY) {fake.*}
  exec klayout -zz \
    -rd design_name=$level \
    -rd in_def=$folder/$stage.def \
    -rd in_files=[join $gds_files] \
    -rd seal_file= \
    -rd out_file=$folder/$stage.gds \
    -rd tech_file=$folder/$stage.lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
  puts "$stage: GDS in $folder/$stage.gds"

  set lefs {}
  foreach lef [concat [list $tech_lef] $cell_lefs $macro_lefs] {
    lappend lefs --lef $lef
  }
  exec $::env(PYTHON_EXE) scripts/layout_image.py --def $folder/$stage.def {*}$lefs \
    --layers [expr {$level eq "dqm_slice" ? "OUTLINE M4 M5 M6" : "OUTLINE M4 M6 M7"}] \
    --png $folder/$stage.png
  puts "$stage: picture in $folder/$stage.png"
}
