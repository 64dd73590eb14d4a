# Trial of a metal-only change from spare cells, not a release. The trial
# layout is compared with the untouched final database it was made from,
# and its netlist with the RTL.
include = "signoff/mir_part.limits.toml"
design = "designs/mir_part.json"

[files]
synth = "build/mir_part/1_synth.v"
odb = "build/mir_part/trial/6_trial.odb"
gds = "build/mir_part/trial/6_trial.gds"

# The trial reconnects spare cells and reroutes only the nets whose pins
# changed, on M1 to M4. No cell is added, removed or moved. M1 to M4 and V1
# to V3 carry the new wires and are not held.
[frozen]
start = "build/mir_part/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/mir_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_part_shift.sdc"]

# Port budgets, derived in the partition's constraints from the plan's
# registered boundary; the first entry that matches binds
[[timing.port]]
name = "trig_*"
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
input_ns = [0.0, 0.303]
output_ns = [0.0, 0.303]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps flops for scan flops before global placement and stitches the chains after it"

# Direction bit of each stream's descriptors, fixed by the stream's
# DIRECTION parameter (ingress 0, egress 1)
[[allow]]
what = "constant_output"
names = ["desc_ig_data[93]", "desc_eg_data[93]"]
reason = "the descriptor's direction bit is a constant of each stream"

# The partition's reset arrives already synchronized from the top, so
# there is no synchronizer for test mode to bypass; the port keeps the
# partition's test ports the same as the top's.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no reset synchronizer for test mode to bypass"
