# =============================================================================
# pins.tcl  Port positions on the south edge
# =============================================================================

# The spine's centre line, from the slices as placed
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set west_edge [[[$block findInst u_slice_0] getBBox] xMax]
set east_edge [[[$block findInst u_slice_1] getBBox] xMin]
set centre    [expr {($west_edge + $east_edge) / 2.0 / $dbu}]

proc south_span {centre from to} {
  return [format "bottom:%.2f-%.2f" [expr {$centre + $from}] [expr {$centre + $to}]]
}

# -----------------------------------------------------------------------------
# Clocks and resets at the spine
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [south_span $centre -4 4] \
  -pin_names {clk rst_n}

# -----------------------------------------------------------------------------
# Event and result ports beside the intake and result stage
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [south_span $centre -64 -6] \
  -pin_names [get_ports {ev_valid ev_ready ev_data[*]}]
set_io_pin_constraint -region [south_span $centre 6 64] \
  -pin_names [get_ports {res_valid res_ready res_data[*]}]

# -----------------------------------------------------------------------------
# APB and scan ports further out
# -----------------------------------------------------------------------------
set_io_pin_constraint -region [south_span $centre -150 -70] \
  -pin_names [get_ports {pclk presetn apb_*}]
set_io_pin_constraint -region [south_span $centre 70 130] \
  -pin_names [get_ports {scan_en scan_in[*] scan_out[*]}]
