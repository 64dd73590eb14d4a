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

[[mode]]
name = "func"
sdc = ["constraints/mir_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mir_top_shift.sdc"]
