include = "signoff/dqm_slice.limits.toml"
design = "designs/dqm_slice.json"

[files]
synth = "build/dqm_slice/1_synth.v"
odb = "build/dqm_slice/6_final.odb"
gds = "build/dqm_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dqm_slice.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dqm_slice.sdc"]
vars = { MODE = "shift" }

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
