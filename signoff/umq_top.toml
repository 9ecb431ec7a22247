# =============================================================================
# umq_top.toml  Sign-off configuration of umq_top
# =============================================================================

include = "signoff/umq_top.limits.toml"
design  = "design.json"

[files]
synth = "build/umq_top/synth.v"
def   = "build/umq_top/final.def"
gds   = "build/umq_top/final.gds"

# -----------------------------------------------------------------------------
# Hardened slice
# -----------------------------------------------------------------------------
# Views of the placed slice, one Liberty file for each corner.
[[macro]]
name = "umq_slice"
lef  = "build/umq_slice/views/umq_slice.lef"
gds  = "build/umq_slice/final.gds"
lib  = { slow = "build/umq_slice/views/umq_slice_slow.lib", typical = "build/umq_slice/views/umq_slice_typical.lib", fast = "build/umq_slice/views/umq_slice_fast.lib" }

# -----------------------------------------------------------------------------
# Memories inside the slice
# -----------------------------------------------------------------------------
[[macro]]
name  = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/umq_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/umq_top_shift.sdc"]
