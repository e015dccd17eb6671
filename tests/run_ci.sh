#!/usr/bin/env bash
# Continuous integration steps
cd "$(dirname "$0")/.."
results=${RESULTS:-build/fujairah_its}
passed=0
failed=0
failures=""

# Run one step, report it and count it
step() {
  local name=$1
  shift
  echo "=== ci: $name"
  local start=$SECONDS
  if "$@"; then
    passed=$((passed + 1))
    echo "=== ci: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== ci: $name FAILED in $((SECONDS - start)) s"
  fi
}

# Accept only a verdict that the sign-off command gives with exit 0
verdict() {
  local log=$1
  shift
  signoff run signoff/fujairah_its.toml "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

mkdir -p build
step lock-design-bench-coverage-mutants verdict build/ci_function.log \
  --only lock,design,bench,coverage,mutants --out build/signoff-ci
step flow-through-global-placement make ci-flow
step equivalence make equivalence
step early-signoff verdict build/ci_early.log --early "$results/6_scan_stitch.def" --out build/signoff-early
step floorplan-checks-on-bad-inputs make check-cases
step scan-wire-on-a-bad-input make check-scan-wire-fail
step four-state-reset make reset-x

echo "ci:${failures:- no failures}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
