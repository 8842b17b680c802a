source flow/common.tcl
set started [clock seconds]

read_db build/$level/5_route.odb
set block [ord::get_db_block]

# FILL
# Decap goes first where it fits, plain filler closes the rest. Each gap takes the flavour of
# its neighbours, since the placer will not join two Vt implants. Taps are already placed.
set fill_cells {}
foreach vt $flow_vts {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
# These are written before any extraction, which drops the router's patches.
write_db build/$level/6_final.odb
write_def build/$level/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/$level/6_final.v

# GDS AND PICTURE
source flow/gds.tcl
write_gds 6_final

# SIGN-OFF PREVIEW
# Extracted timing at SS and FF, for the stage log only.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib $libs($corner) {
    read_liberty -corner $corner $lib
  }
}
set MODE func
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
# Extraction takes via resistance from the technology LEF, which has none. In the slice the
# kit's values, which the platform gives only to estimates, are set first.
if {$level eq "dqm_slice"} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
}
# abstract.tcl takes the slice's timing views from these files once the slice is routed. The
# timer sees extracted parasitics only once they are read back.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef build/$level/6_final.$corner.spef
}
read_spef -corner slow build/$level/6_final.SS.spef
read_spef -corner fast build/$level/6_final.FF.spef
report_worst_slack -max
report_worst_slack -min
report_tns -max
report_tns -min
report_clock_skew
source flow/clock_slack.tcl
report_clock_slack final
puts "final: [expr {[clock seconds] - $started}] s"
