# Graffias-MIR partition: the specification's limits
kind = "block"
kit = "asap7"
cells = 42000

[limits]
ir_drop_pct = 0.5

[timing]
max_delay_ns = 0.909

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram_256x64 = 3.0
fakeregfile_128x64 = 2.5

[[goal]]
figure = "bench_max_latency_cycles"
max = 8

# Outline at RTL freeze: 84.0 x 144.18 um, 53% starting utilization of the core
[[goal]]
figure = "die_area_um2"
max = 12120
