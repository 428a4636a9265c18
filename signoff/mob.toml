include = "signoff/mob.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/mob/base/results/1_synth.v"
odb = "build/flow/mob/base/results/6_final.odb"
gds = "build/flow/mob/base/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["rtl/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]
