include = "signoff/mir_top.limits.toml"
design = "designs/mir_top.json"

[files]
synth = "build/mir_top/1_synth.v"
odb = "build/mir_top/6_final.odb"
gds = "build/mir_top/6_final.gds"

[[macro]]
name = "fakeram7_256x32"
model = ["sim/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

# The hardened partition; its views come from the partition's placed database
[[macro]]
name = "mir_part"

[[mode]]
name = "func"
sdc = ["constraints/mir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_top_shift.sdc"]

# Ports that the specification's limits leave out: clocks, resets and test
# ports, and every port in scan shift. The test ports get a third of their
# clock's period, as in the top's constraints.
[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*rst_n"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_in[36]"
input_ns = [0.0, 1.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_out[36]"
output_ns = [0.0, 1.667]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.303]
output_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "test_mode"
input_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.303]
output_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]", "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]"]
stage = "layout"
reason = "the flow swaps the top's flops for scan flops before global placement and stitches its five chains after it"
