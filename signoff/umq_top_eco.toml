# =============================================================================
# umq_top_eco.toml  Sign-off of umq_top after the release 1.2 ECO
# =============================================================================

include = "signoff/umq_top.limits.toml"
design  = "designs/umq_top_eco.json"

[files]
synth = "build/eco/umq_top/synth.v"
def   = "build/eco/umq_top/final.def"
gds   = "build/eco/umq_top/final.gds"

# -----------------------------------------------------------------------------
# Frozen base
# -----------------------------------------------------------------------------
# The change is made in metal on the spare cells of the routed base, so its
# cells, their places, the fill, the pins and the outline stay as they are.
[frozen]
start  = "build/umq_top/final.def"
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

# -----------------------------------------------------------------------------
# Hardened slice
# -----------------------------------------------------------------------------
# Views of the changed slice, one Liberty file for each corner.
[[macro]]
name = "umq_slice"
lef  = "build/eco/umq_slice/views/umq_slice.lef"
gds  = "build/eco/umq_slice/final.gds"
lib  = { slow = "build/eco/umq_slice/views/umq_slice_slow.lib", typical = "build/eco/umq_slice/views/umq_slice_typical.lib", fast = "build/eco/umq_slice/views/umq_slice_fast.lib" }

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

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
# The widest writable field, COUNT_LOAD, holds bits 23:0 (interface
# specification, section 5), so no register reads write bits 31 to 24.
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]",
          "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "no APB register holds write bits 31 to 24"

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow; the RTL ties the spine's scan_out bits low"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_reset.u_sync.stage1", "u_reset.u_sync.stage2"]
reason = "core reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "reset"
from   = ["presetn"]
to     = ["u_apb.u_reset_sync.stage1", "u_apb.u_reset_sync.stage2"]
reason = "APB reset, asserted asynchronously and released through its synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_counters.transfer_request", "u_intake.load_ack", "u_reset.core_open",
          "u_apb.load_request", "u_apb.transfer_ack", "u_apb.slice_enable"]
gated_by = ["u_reset.held"]
reason = "toggle and level handshakes between clk and pclk, and the static slice enables, each through a two-stage synchronizer that the core's held reset clears"

[[crossing]]
scheme = "qualified"
from   = ["u_apb.u_load_bank.q"]
reason = "the count-load value is held from the load request until its acknowledge, and the core takes it on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.u_transfer_bank.q"]
reason = "counter values are held from the transfer request until its acknowledge, and the APB copies take them on the synchronized request"

[[crossing]]
scheme = "static"
from   = ["scan_in"]
modes  = ["func"]
reason = "scan inputs only matter while scan_en is high, which the functional mode holds low"
