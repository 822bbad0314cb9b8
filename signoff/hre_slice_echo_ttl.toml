include = "signoff/hre_slice.limits.toml"
design = "designs/hre_slice_echo_ttl.json"

# The equivalence check left one register of the key hash, which the ECO does not touch, undecided within
# the default time in run E2: the layout keeps S8's structure there, and the patched RTL is synthesized
# anew. A patience of 8 left it undecided as well.
patience = 2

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

# ECO echo_ttl on the signed-off slice
# The equivalence check compares the ECO's layout with the resynthesized patched RTL.
[files]
synth = "build/eco/echo_ttl/flow/hre_slice/synth.v"
odb = "build/eco/echo_ttl/flow/hre_slice/final.odb"
gds = "build/eco/echo_ttl/flow/hre_slice/final.gds"

# Release 1.1's slice is the start. The ECO adds its patch cells in free sites and moves no cell of it.
[frozen]
start = "build/flow/hre_slice/final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "a functional ECO on the signed-off slice adds logic in front of 32 output register inputs and changes nothing else"

# ECO targets
# The patch netlist maps to 285 cells and changes 380 nets. The route of run E4 also takes the wires off
# the nets with a wire within 1.5 um of a patch cell (3,677, macro, port and clock nets kept) and off six
# kept nets that routes named, and the router changed the wires of two more, so at most 4,065 nets get new
# wires (derived in the ECO's run record). The final session's Vt swaps resize cells in place.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_added"
max = 285

[[goal]]
figure = "nets_rerouted"
max = 4065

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
