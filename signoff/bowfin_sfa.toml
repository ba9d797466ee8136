include = "signoff/bowfin_sfa.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/bowfin_sfa/base/1_2_yosys.v"
odb = "build/flow/final/bowfin_sfa.odb"
gds = "build/flow/final/bowfin_sfa.gds"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
