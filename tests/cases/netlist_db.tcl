source flow/common.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_verilog build/$level/1_synth.v
link_design $level
write_db $::env(NETLIST_DB)
