include = "signoff/dqm_slice.limits.toml"
design = "designs/dqm_slice.json"

# The final database is judged unless -D stage=7_eco names the ECO database, whose parasitics
# come from a run on the final one.
[vars]
stage = "6_final"

[files]
synth = "build/dqm_slice/1_synth.v"
odb = "build/dqm_slice/$stage.odb"
gds = "build/dqm_slice/$stage.gds"

[[mode]]
name = "func"
sdc = ["constraints/dqm_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dqm_slice.sdc"]
vars = { MODE = "shift" }

# PORT BUDGETS
# Time spent outside the slice on each path, from the boundary budget table of the plan.
[[timing.port]]
name = "desc*"
modes = ["func"]
input_ns = [0.0, 0.565]
output_ns = [0.0, 0.565]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "deq*"
modes = ["func"]
output_ns = [0.0, 0.68]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_wr_ack"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret_data*"
modes = ["func"]
input_ns = [0.12, 0.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret_err"
modes = ["func"]
input_ns = [0.12, 0.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret_valid"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret_id"
modes = ["func"]
input_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret*"
modes = ["func"]
input_ns = [0.0, 0.88]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret_data*"
modes = ["shift"]
input_pct = [1.2, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_ret_err"
modes = ["shift"]
input_pct = [1.2, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "lnk_*"
modes = ["func"]
output_ns = [0.0, 0.56]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "cmd*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "ntf*"
modes = ["func"]
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "sched_ready"
modes = ["func"]
input_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "slice_ready"
modes = ["func"]
output_ns = [0.0, 0.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "scan_*"
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# FAULTS
# A slice whose chains were never stitched leaves scan_out tied low. The synthesized netlist stands
# in for such a layout, since structure needs no placement.
[[fault]]
name = "unstitched_chains"
build = "LEVEL=dqm_slice NETLIST_DB=build/dqm_slice/$stage.odb openroad -threads 3 -no_init -no_splash -exit tests/cases/netlist_db.tcl"
fails = "structure:constant_output"
