source flow/common.tcl

# SOURCE DATABASE
# The hand-off comes from the ECO database once there is one.
set stage 6_final
if {[file exists build/$level/7_eco.odb]} {
  set stage 7_eco
}
read_db build/$level/$stage.odb
set block [ord::get_db_block]
set views build/views/$level
file mkdir $views
puts "views: $level from $stage"

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set role [dict get {SS slow TT typical FF fast} $corner]
foreach lib $libs($role) {
  read_liberty $lib
}
source $platform_dir/setRC.tcl
set ::clock_tree_built 1
# Extraction takes via resistance from the technology LEF, which has none. In the slice the
# kit's values, which the platform gives only to estimates, are set first.
if {$level eq "dqm_slice"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}

# SDC BY MODE
# Each mode's constraints are written as the timer holds them, with the port delays already
# placed at the registers' mean arrival, so the copy needs neither the mode switch nor
# /opt/signoff/sdc.tcl. The parasitics are read first, since the SDC takes the register nearest
# the mean arrival as it is read, and without them it chose one that sign-off does not.
if {[info exists ::env(MODE)]} {
  set MODE $::env(MODE)
  read_spef $views/${level}_SS.spef
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $views/${level}_$MODE.sdc
  exit
}

# TIMING MODEL
# One corner a session, because with several corners loaded every view gets the slow
# clock-to-output. The SDC is read without its driving cells, which write_timing_model would
# otherwise count into every arc.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
set MODE func
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
set_propagated_clock [all_clocks]

# ASAP7 has one set of extraction rules, so the three SPEF files carry the same RC. The timer
# sees extracted parasitics only once they are read back, and a view written without them had
# 254 ps of clock insertion at SS where the routed slice has about 400.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views/${level}_$corner.spef
read_spef $views/${level}_$corner.spef
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${level}_$corner -cell_name $level $views/${level}_$corner.lib
if {$corner ne "SS"} {
  exit
}

# NETLIST AND GDS
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $views/$level.v
file copy -force build/$level/$stage.gds $views/$level.gds

# LEF
set lef $views/$level.lef
set stage_name views
source flow/lef.tcl
