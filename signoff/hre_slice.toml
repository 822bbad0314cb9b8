include = "signoff/hre_slice.limits.toml"
design = "designs/hre_slice.json"

[[mode]]
name = "func"
sdc = ["constraints/hre_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hre_slice.sdc"]

# Slice port budgets
# Every stream, management, tx_tready and reset pin is registered inside the slice, and the spine
# stage that faces the slice launches or captures it, so the outside takes 60% of the period.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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
