include = ["signoff/bchd.limits.toml", "signoff/bchd.flow.toml"]
design = "design.json"

[[macro]]
name = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]
