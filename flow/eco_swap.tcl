source flow/common.tcl

# SLVT SWAP ON THE ECO DATABASE
# The second and sixth sessions of the ECO stage. flow/eco.tcl and flow/eco_close.tcl write their
# database before extraction, which drops the detailed router's patches, and list in
# build/LEVEL/7_eco_swaps.txt the cells that their SLVT swap chose on the extracted wires. Each listed cell takes its SLVT cell here, of the same
# footprint, so no wire changes, and the database, DEF, netlist and GDS are written again.
read_db build/$level/7_eco.odb
set db [ord::get_db]
set block [ord::get_db_block]

set swapped 0
set channel [open build/$level/7_eco_swaps.txt]
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco swap: no cell $name or master $master_name in build/$level/7_eco.odb"
  }
  if {[$master getWidth] != [[$inst getMaster] getWidth]} {
    error "eco swap: $master_name is not of the footprint of $name"
  }
  $inst swapMaster $master
  incr swapped
}
close $channel

if {$swapped > 0} {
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
}
puts "eco swap: $swapped cells given their SLVT cells in build/$level/7_eco.odb"
