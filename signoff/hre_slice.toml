include = "signoff/hre_slice.limits.toml"
design = "designs/hre_slice.json"

[files]
synth = "build/flow/hre_slice/synth.v"
odb = "build/flow/hre_slice/final.odb"
gds = "build/flow/hre_slice/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]
