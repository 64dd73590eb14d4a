include = "signoff/mir_part.limits.toml"
design = "designs/mir_part.json"

[files]
synth = "build/mir_part/1_synth.v"
odb = "build/mir_part/6_final.odb"
gds = "build/mir_part/6_final.gds"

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
