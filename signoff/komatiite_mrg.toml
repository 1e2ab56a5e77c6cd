include = "signoff/komatiite_mrg.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/komatiite_mrg/base/1_2_yosys.v"
def = "build/flow/results/asap7/komatiite_mrg/base/6_final.def"
gds = "build/flow/results/asap7/komatiite_mrg/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/komatiite_mrg_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/komatiite_mrg_shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]
