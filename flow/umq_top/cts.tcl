# =============================================================================
# cts.tcl  Clock wires estimated on the upper layers
# =============================================================================

# The spine's clock runs on M5 to M7 beside and over the slices. Each slice
# clock pin is a sink whose insertion delay the slice Liberty gives, so the
# tree reaches it that much earlier than the spine's own registers.
set_wire_rc -clock -layer M5

