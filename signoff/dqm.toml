# Power sources are the bump feed points of the top's grid, one on every M9 strap under each
# bump pad. The committed copy must equal the one that make feed-points writes from the grid.
include = ["signoff/dqm.limits.toml", "signoff/dqm.feed_points.toml"]
design = "designs/dqm.json"
patience = 3

[[rebuilt]]
committed = "signoff/dqm.feed_points.toml"
built = "build/dqm/feed_points.toml"

[vars]
stage = "6_final"

[files]
synth = "build/dqm/1_synth.v"
odb = "build/dqm/$stage.odb"
gds = "build/dqm/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/dqm.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dqm.sdc"]
vars = { MODE = "shift" }

# SCAN PORTS
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/dqm_link_fault_pkg.sv", "tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# The slice's hand-off views, which make views-dqm_slice writes from its ECO database once
# there is one, the database that the slice's own run judges.
[[macro]]
name = "dqm_slice"
lef = "build/views/dqm_slice/dqm_slice.lef"
gds = "build/views/dqm_slice/dqm_slice.gds"
lib = { slow = "build/views/dqm_slice/dqm_slice_SS.lib", typical = "build/views/dqm_slice/dqm_slice_TT.lib", fast = "build/views/dqm_slice/dqm_slice_FF.lib" }

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "sched_rst_n"]
modes = ["func"]
reason = "outside resets, each through its own synchroniser in every domain that it resets"

[[crossing]]
scheme = "synchroniser"
from = ["*u_command_fifo.write_gray*", "*u_command_fifo.read_gray*", "*u_notify_fifo.write_gray*", "*u_notify_fifo.read_gray*"]
reason = "Gray-coded lane pointers, one bit changing at a time"

[[crossing]]
scheme = "synchroniser"
from = ["*u_reset_control.sched_lane_reset_n", "*u_reset_control.core_lane_reset_n", "*u_reset_control.core_ready"]
reason = "lane reset levels and the core-ready status, each a level that holds for many cycles of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["*u_command_fifo.storage*", "*u_notify_fifo.storage*"]
reason = "lane words are read only after the synchronised write pointer covers them, and held until the read pointer passes them"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# FAULTS
# The synthesized netlist stands in for the layout, since crossings needs no placement.
[[fault]]
patch = "tests/cases/single_stage_sync.patch"
build = "make THREADS=3 synth-dqm && LEVEL=dqm NETLIST_DB=build/dqm/$stage.odb openroad -threads 3 -no_init -no_splash -exit tests/cases/netlist_db.tcl"
fails = "crossings:synchroniser/*u_command_fifo.write_gray*"
