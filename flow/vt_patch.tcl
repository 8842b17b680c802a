source flow/common.tcl

# SLVT PATCH ON THE ECO DATABASE
# Run by hand after sign-off has judged build/LEVEL/7_eco.odb. ENDPOINTS names the ports or pins
# that sign-off found short, and every logic cell on the worst path to each takes its SLVT cell
# of the same footprint, which needs no new wire. The database, netlist, GDS and parasitics are
# written again in place, and sign-off then judges them again. Run slice-e8 needed it on one
# output, which the ECO stage's own timer placed 14 ps later than sign-off.
read_db build/$level/7_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]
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
read_spef -corner slow build/$level/7_eco.SS.spef
read_spef -corner fast build/$level/7_eco.FF.spef
report_worst_slack -max
report_worst_slack -min

# SWAP
proc slvt_twin {master} {
  if {![regexp {^(.*)_ASAP7_75t_(L|R)$} [$master getName] -> base vt]} {
    return NULL
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    return NULL
  }
  return $twin
}

set patched {}
foreach endpoint $::env(ENDPOINTS) {
  set target [get_ports -quiet $endpoint]
  if {$target eq ""} {
    set target [get_pins $endpoint]
  }
  foreach path [find_timing_paths -path_delay max -to $target -group_path_count 1] {
    foreach point [get_property $path points] {
      set inst [[get_property $point pin] instance]
      if {$inst eq "NULL" || $inst eq ""} {
        continue
      }
      set dbinst [sta::sta_to_db_inst $inst]
      if {$dbinst eq "NULL" || [[$dbinst getMaster] isSequential] || [string match hold* [$dbinst getName]]} {
        continue
      }
      set master [$dbinst getMaster]
      set twin [slvt_twin $master]
      if {$twin ne "NULL"} {
        $dbinst swapMaster $twin
        lappend patched $dbinst
        puts "vt patch: [$dbinst getName] [$master getName] -> [$twin getName] for $endpoint"
      }
    }
  }
}
report_worst_slack -max
report_worst_slack -min
if {[sta::worst_slack_cmd min] < 0} {
  error "vt patch: hold broken at the fast corner, nothing written"
}

# OUTPUTS
write_db build/$level/7_eco.odb
write_def build/$level/7_eco.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only build/$level/7_eco.v
source flow/gds.tcl
write_gds 7_eco
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
foreach corner {SS TT FF} {
  write_spef build/$level/7_eco.$corner.spef
}
puts "vt patch: [llength $patched] cells swapped"
