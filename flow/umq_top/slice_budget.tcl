# =============================================================================
# slice_budget.tcl  Slice port budgets held during placement and repair
# =============================================================================

# The slice Liberty gives each input pin its real setup, 100 to 150 ps, so
# the top's own timing lets requests reach the pins far later than the
# slice's 336 ps input budget. In the layout session the setup and hold
# arcs at those pins are disabled and one set_max_delay puts the budget on
# the arrival itself, which does not move with the slew at the pin as a
# bound taken off the setup would. The sign-off constraints time the real
# views.
estimate_parasitics -placement

set period        [get_property [get_clocks clk] period]
set uncertainty   25.0
set input_budget  $::env(SLICE_INPUT_BUDGET)
set output_budget $::env(SLICE_OUTPUT_BUDGET)

set ::slice_budget_pins {}
foreach slice [get_cells u_slice_*] {
  foreach pin [get_pins -of_objects $slice -filter "direction == input"] {
    set port [get_property $pin lib_pin_name]
    if {[regexp {^(clk|scan_en|scan_in\[\d+\])$} $port]} continue
    set_disable_timing -from clk -to $port $slice
    lappend ::slice_budget_pins $pin
  }
}
set_max_delay $input_budget -to $::slice_budget_pins

# The wake opens each slice's root clock gate, so it has a tighter budget.
set_max_delay $::env(SLICE_WAKE_BUDGET) -to [get_pins u_slice_*/req_wake]

# An output leaves the slice at its clock-to-output and then has the 504 ps
# outside budget for wires, logic and the capturing setup. The bound never
# exceeds the period, so that it can only tighten. Pins share one bound per
# 5 ps step, rounded down, because a bound for each pin slowed placement
# and repair tenfold.
proc budget_step {value} {
  return [expr {5 * int(floor($value / 5.0))}]
}

set outputs 0
set bounds [dict create]
foreach pin [get_pins -of_objects [get_cells u_slice_*] -filter "direction == output"] {
  if {[regexp {/scan_out\[\d+\]$} [get_full_name $pin]]} continue
  set launch [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
  dict lappend bounds [budget_step [expr {min($launch + $output_budget + $uncertainty, $period)}]] $pin
  incr outputs
}
dict for {bound pins} $bounds {
  set_max_delay $bound -through $pins
}
utl::info FLW 940 [format "slice budgets: %d inputs at %s ps, %d outputs at %s ps in %d bounds" \
  [llength $::slice_budget_pins] $input_budget $outputs $output_budget [dict size $bounds]]
