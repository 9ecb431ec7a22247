# ===========================================================================
# umq_slice_eco.toml  Sign-off of the slice after the release 1.2 ECO
# ===========================================================================

include = "signoff/umq_slice.limits.toml"
design  = "designs/umq_slice_eco.json"

[files]
synth = "build/eco/umq_slice/synth.v"
def   = "build/eco/umq_slice/final.def"
gds   = "build/eco/umq_slice/final.gds"

# ---------------------------------------------------------------------------
# Frozen base
# ---------------------------------------------------------------------------
# The change is made in metal on the spare cells of the routed base, so its
# cells, their places, the fill, the pins and the outline stay as they are.
[frozen]
start  = "build/umq_slice/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
reason = "metal-only ECO on the spare cells of the release 1.2 base layout"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/umq_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/umq_slice_shift.sdc"]

# ---------------------------------------------------------------------------
# Port budgets
# ---------------------------------------------------------------------------
# One set for all eight placements, counted from the mean clock arrival at
# the slice's registers.
# The wake opens the root clock gate, which is clocked about 300 ps ahead of
# the registers, so it arrives earlier than the other inputs.
[[timing.port]]
name      = "req_wake"
modes     = ["func"]
input_ns  = [0.0, 0.2]

[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.336]
output_ns = [0.0, 0.504]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
against   = "mean"

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4
against   = "mean"

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties scan_out low"
