#!/usr/bin/env bash
# ===========================================================================
# ci.sh  Checks run at every landing
# ===========================================================================
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
log_dir=build/ci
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
    tail -n 30 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}


# Locked limits and reference model
step lock            signoff lock
step model           python3 -m pytest -q model

# Function at both levels
step signoff_top     signoff run signoff/umq_top.toml --only lock,design,bench,coverage,mutants
step signoff_slice   signoff run signoff/umq_slice.toml --only lock,design
step throughput      make throughput

# Slice flow through global placement, equivalence, early sign-off
step flow_slice      make ci-flow
step floorplan_slice make check-floorplan
step early_top       make early-top

echo
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
