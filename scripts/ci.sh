#!/bin/bash
# Runs every CI step, reports each, and fails if any failed.
set -uo pipefail
cd "$(dirname "$0")/.."

jobs=${CI_JOBS:-12}
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local started=$SECONDS
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "=== $name: pass ($((SECONDS - started)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "=== $name: FAIL ($((SECONDS - started)) s)"
  fi
}

# signoff prints SIGNOFF PARTIAL on success with --only or --early; anything else fails the step
signoff_step() {
  local log=$1
  shift
  signoff run "$@" 2>&1 | tee "$log"
  tail -n 1 "$log" | grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)'
}

mkdir -p build/ci

# FUNCTION
step "signoff lock, design, bench, coverage, mutants" \
  signoff_step build/ci/function.log signoff/vsb.toml -j "$jobs" --only lock,design,bench,coverage,mutants --out build/ci/function

# The white-box runs, with probes bound into the design
step "bench with probes: shared segments, pool cases, absorption to the refused word" make bench-probes

# FLOW THROUGH GLOBAL PLACEMENT
step "flow through placement, and its checks seen to fail on a bad stage input" make place-ci
step "signoff early on the placed database" \
  signoff_step build/ci/early.log signoff/vsb.toml -j "$jobs" --early build/flow/place.odb --out build/ci/early
step "floorplan and scan targets" make flow-check
step "floorplan check fails on a bad input" make flow-check-fail

echo
for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
