include = "signoff/je_slice.limits.toml"
name = "je_slice-screen-flag"
design = "build/rev/screen-flag/src/designs/je_slice.json"

[files]
synth = "build/rev/screen-flag/je_slice/synth/je_slice.v"
def = "build/rev/screen-flag/je_slice/final.def"
gds = "build/rev/screen-flag/je_slice/final.gds"

# The ECO step keeps the outline and the pins of the slice that it starts from. Its cells go
# where the change needs them, so placement and netlist are not held.
[frozen]
start = "build/rev/screen/je_slice/final.def"
keep = ["pins", "pin_order", "outline"]

# cells added and moved by the step, at most 2% of the slice before it
[[goal]]
figure = "eco_cells_share"
value = "(cells_added + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 0.02

# Every slice port is registered on both sides of the boundary, so the spine's flop
# and wire take half the period and the slice the other half. Shift keeps the
# tester's budget of the top.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/je_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/je_slice_shift.sdc"]

# kit memories with our own models, because the fakeregfile models have the wrong ports
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the specification's slice ports include test_mode, but the slice has no logic that test mode changes, since its reset comes registered from the spine"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan and the chains are stitched after global placement"

# the committed hand-off views of the revision, against the ones that make handoff builds
[[rebuilt]]
committed = "handoff/screen-flag/je_slice/*.lef"
built = "build/handoff/screen-flag/je_slice/*.lef"
[[rebuilt]]
committed = "handoff/screen-flag/je_slice/*.lib"
built = "build/handoff/screen-flag/je_slice/*.lib"
[[rebuilt]]
committed = "handoff/screen-flag/je_slice/*.sdc"
built = "build/handoff/screen-flag/je_slice/*.sdc"
[[rebuilt]]
committed = "handoff/screen-flag/je_slice/*.pins"
built = "build/handoff/screen-flag/je_slice/*.pins"
[[rebuilt]]
committed = "handoff/screen-flag/je_slice/SHA256SUMS"
built = "build/handoff/screen-flag/je_slice/SHA256SUMS"
