include = "signoff/dorab_lsd.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

[[mode]]
name = "func"
sdc = ["constraints/dorab_lsd.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dorab_lsd.shift.sdc"]
