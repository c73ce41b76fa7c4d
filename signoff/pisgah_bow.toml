include = "signoff/pisgah_bow.limits.toml"
design = "designs/pisgah_bow.json"

[files]
synth = "build/pisgah_bow/1_synth.v"
odb = "build/pisgah_bow/6_final.odb"
gds = "build/pisgah_bow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pisgah_bow.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pisgah_bow.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]
