include = "signoff/hre.limits.toml"
design = "designs/hre.json"

[[mode]]
name = "func"
sdc = ["constraints/hre.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre.sdc"]

[files]
synth = "build/flow/hre/synth.v"
odb = "build/flow/hre/final.odb"
gds = "build/flow/hre/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

[[macro]]
name = "hre_slice"
lef = "build/flow/hre_slice/hre_slice.lef"
lib = { slow = "build/flow/hre_slice/hre_slice_SS.lib", typical = "build/flow/hre_slice/hre_slice_TT.lib", fast = "build/flow/hre_slice/hre_slice_FF.lib" }
