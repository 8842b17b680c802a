kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.75

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 1.2
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.1299
uncertainty_ns = [0.008, 0.034]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.034]

[[goal]]
figure = "bench_enqueue_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 13380
