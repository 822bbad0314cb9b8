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

# The scan enable has no register at either end in shift. The tester and the top's buffer tree take
# 80% of the shift period, and the slice's own tree to every SE and TE pin the rest.
[[timing.port]]
name = ["scan_en"]
modes = ["shift"]
input_pct = [0.0, 80.0]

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

# Scan
# The flow swaps every flop for a scan flop and stitches the chains after synthesis, so the functional
# comparison holds the scan enable and test mode low and leaves the scan outputs out.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# The slice's reset arrives registered from the top, which applies the test_mode bypass itself, so
# the slice keeps the pin only to match the chip's test plan.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the top applies the test_mode reset bypass before the slice's reset pin"

# Release 1.4 power target, at TT on the workload's activity with the SRAM estimates
[[goal]]
figure = "power_mw"
max = 48.0
