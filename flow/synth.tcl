source flow/common.tcl
yosys -import
set out build/$level
file mkdir $out

# LIBRARIES
set liberty [dict get $cell_liberty SS $synth_vt]
set gate_liberty [lindex [dict get $cell_liberty SS R] end]
foreach lib [concat $liberty [list $gate_liberty]] {
  read_liberty -lib $lib
}

# Every SRAM is read at both levels, because slang still parses the RTL behind a black box.
foreach sram {fakeram_256x64 fakeregfile_128x64 fakeram7_2048x39} {
  read_liberty -lib [dict get $macro_liberty $sram SS]
}

# RTL
# The clock gate wrapper stays a black box until the end, so that its latch is never synthesised,
# and so does the reset gate, so that its AND is never merged into the logic ahead of it.
# At the top the slice is a black box with the ports of its RTL.
set slang_args [list --top $level --ignore-assertions --blackboxed-module dqm_clock_gate \
  --blackboxed-module dqm_reset_gate]
if {$level eq "dqm"} {
  lappend slang_args --blackboxed-module dqm_slice
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# Slice instances use the default stash depth, which the netlist must not repeat as a parameter,
# because the timing tools read no parameters on a cell.
if {$level eq "dqm"} {
  setparam -unset STASH_DEPTH t:dqm_slice
}

# KEPT REGISTERS
# The reset control's per-slice registers load the same values as link_reset_n, core_lane_reset_n
# and lanes_ready, and synthesis would merge each group into one register whose net reaches every
# slice, link bank and port gate. Each keeps a register of its own, so that each slice's reset,
# sched_ready and port gates stand beside that slice's pins (rtl/dqm_reset_control.sv).
if {$level eq "dqm"} {
  yosys proc
  setattr -set keep 1 w:u_reset_control.slice_reset_n w:u_reset_control.core_port_open %u \
    w:u_reset_control.descriptor_port_open %u w:u_reset_control.link_reset_n %u \
    w:u_reset_control.core_lane_reset_n %u w:u_reset_control.sched_ready %u \
    w:u_reset_control.lanes_ready %u %ci1:+\$dff t:\$dff %i
  select -assert-count 19 t:\$dff a:keep %i
}

# GENERIC SYNTHESIS
synth -flatten -top $level -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v

# LEAF CLOCK GATES
# clockgate skips a register whose reset wins over its enable, and a gate on the enable alone
# would hide the reset from it. With only enable-first types allowed, dfflegalize folds the reset
# into the enable (en | ~rst_n), so those registers are gated and still see their reset. Groups
# under four flops keep a mux, since a gate costs about as much area as three enable muxes.
dfflegalize -cell {$_DFF_P_} x -cell {$_DFFE_PP_} x -cell {$_SDFF_P??_} x -cell {$_SDFFCE_P??P_} x \
  -cell {$_DFF_P??_} x
opt_merge
opt_clean

# The link queues' entries load on a push decided from the slices' requests in the same cycle,
# and a gate on that enable missed its setup by up to 91 ps at SS, since a gate's clock arrives
# ahead of its registers' and it needs 77 ps of setup (run top-r3). Those entries keep an enable
# mux. So do the read-side registers of the top's command FIFOs, which load on the slice's
# cmd_ready in the same cycle: that output follows the slice's sched_ready input through gates, and
# the path from u_reset_control.sched_ready through a slice to the gate on their enable missed
# flat timing at SS by 3.1 ps (run release-1.0). The bank arbiters' precedence registers load on
# the grant that the same requests decide, and their gates were the next worst in that run. The
# held writes at each bank load on that grant too, and their gates missed setup by up to 72 ps at
# the tree stage (trial top-h1).
dffunmap -ce-only w:*u_write_queue.entry* w:*u_read_queue.entry* %u \
  w:*u_link_xbar.held_data* %u w:*u_link_xbar.held_row* %u \
  w:*u_command_fifo.read_data* %u w:*u_command_fifo.read_binary* %u \
  w:*u_command_fifo.read_gray* %u w:*u_command_fifo.read_valid %u \
  w:*u_arbiter.read_ahead* %u w:*u_arbiter.write_ahead* %u {%ci1:+[Q]}
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# REGISTER NAMES
splitnets
yosys rename -wire t:*DFF*

# FLOPS
set dont_use {}
foreach cell $dont_use_cells {
  lappend dont_use -dont_use $cell
}
dfflibmap -liberty [lindex $liberty end] {*}$dont_use
opt

# LOGIC
# The area script maps for delay first, and closes this clock better than the speed script.
set constraints $out/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $buffer_cell"
puts $channel "set_load 3.898"
close $channel
set liberty_args {}
foreach lib $liberty {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_area.script {*}$liberty_args {*}$dont_use \
  -constr $constraints -D 1130

# OPEN LEAF GATES
# Optimisation can leave a leaf gate whose enable is a constant 1. Such a gate is removed and its
# registers take the clock directly, because OpenSTA passes no edge through an ICG with ENA tied
# high and would leave those registers untimed.
set open_gate_map $out/open_gate_map.v
set channel [open $open_gate_map w]
puts $channel "module $clock_gate_cell (input CLK, input ENA, input SE, output GCLK);
  parameter _TECHMAP_CONSTMSK_ENA_ = 0;
  parameter _TECHMAP_CONSTVAL_ENA_ = 0;
  generate
    if (_TECHMAP_CONSTMSK_ENA_ == 1 && _TECHMAP_CONSTVAL_ENA_ == 1) begin
      assign GCLK = CLK;
    end else begin
      wire _TECHMAP_FAIL_ = 1;
    end
  endgenerate
endmodule"
close $channel
proc count_cells {type} {
  tee -q -o $::out/count.txt select -count t:$type
  set channel [open $::out/count.txt]
  set count [lindex [read $channel] 0]
  close $channel
  return $count
}
set gates_before [count_cells $clock_gate_cell]
techmap -map $open_gate_map
opt_clean
set gates_after [count_cells $clock_gate_cell]
puts "synth: [expr {$gates_before - $gates_after}] leaf gates with a constant enable removed,\
  $gates_after left"

# CLEANUP
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[split $tie_high /] -locell {*}[split $tie_low /]
insbuf -buf $buffer_cell A Y

# CLOCK GATE WRAPPERS
techmap -map flow/clock_gate_map.v
techmap -map flow/reset_gate_map.v
opt_clean -purge

# REPORTS
tee -o $out/1_synth.check check -assert -mapped
tee -o $out/1_synth.stat stat {*}$liberty_args -liberty $gate_liberty
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
