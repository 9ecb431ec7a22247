#!/usr/bin/env bash
# ===========================================================================
# signoff.sh  Every level rebuilt to GDS, then every sign-off check
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/signoff_logs
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass  $name  ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name  ($((SECONDS - started)) s)"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# Layout of both levels, slice first
step slice_layout  make final-slice abstract-slice
step top_layout    make place-top cts-top route-top final-top views-top

# Sign-off command, one level at a time
step signoff_slice signoff run signoff/umq_slice.toml
step signoff_top   signoff run signoff/umq_top.toml

# Own checks
step scan_slice    make scan-shift-slice
step scan_top      make scan-shift-top
step four_state    make four-state
step flat_timing   make flat-timing
step vt_share      make vt-share
step utilization   make slice-utilization
step power_ratio   make power-ratio
step ir_top        make ir-top
step bus_plan      make bus-plan

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
