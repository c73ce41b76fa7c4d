include = "signoff/bow_slice.limits.toml"
design = "designs/bow_slice.json"

[files]
synth = "build/bow_slice/1_synth.v"
odb = "build/bow_slice/6_final.odb"
gds = "build/bow_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bow_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bow_slice.shift.sdc"]
