#!/usr/bin/env bash
# ===========================================================================
# signoff.sh  Every level rebuilt to GDS, then every sign-off check
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_logs
mkdir -p "$log_dir"
summary=$log_dir/summary
: > "$summary"

step() {
  local name=$1
  shift
  local started=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo "pass  $name  ($((SECONDS - started)) s)" | tee -a "$summary"
  else
    echo "FAIL  $name  ($((SECONDS - started)) s)" | tee -a "$summary"
    tail -n 20 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A release run judges against the release bars and the committed record.
verdict_args=(--record)
if [ "${RELEASE:-0}" = 1 ]; then
  verdict_args=(--release)
fi

# Layout of both levels, slice first, with their spare islands. The slice's
# sign-off runs alone, since its mutant proofs were stopped for memory
# beside the top's layout.
step slice_layout  make final-slice abstract-slice
step top_layout    make place-top cts-top route-top final-top views-top
step spares        make check-spares-final
step signoff_slice signoff run signoff/umq_slice.toml "${verdict_args[@]}"

# Own checks on the routed levels. The top's drop takes the cells' power, and
# the bus plan the bench's latency, from the top's sign-off report, so those
# two come after it.
step scan_slice    make scan-shift-slice
step scan_top      make scan-shift-top
step four_state    make four-state
step flat_timing   make flat-timing
step vt_share      make vt-share
step utilization   make slice-utilization
step power_ratio   make power-ratio
step mutant_diff   make mutant-diff

step signoff_top   signoff run signoff/umq_top.toml "${verdict_args[@]}"
step ir_top        make ir-top
step bus_plan      make bus-plan

passed=$(grep -c '^pass' "$summary")
failed=$(grep -c '^FAIL' "$summary")
echo
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
