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
  local config=$1
  local log=$2
  shift 2
  signoff run "$config" "$@" > "$log" 2>&1
  local status=$?
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF' "$log"
  [ $status -eq 0 ] && grep -qE '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log"
}

# The 8000 grade lays out the RTL in the strip. The speed grade 8800 runs the
# same RTL, and its bench runs at the grade's period.
mkdir -p build
step lock-design-bench-coverage-mutants verdict signoff/fujairah_its.toml build/ci_function.log \
  --only lock,design,bench,coverage,mutants --out build/signoff-ci
step counter-saturation-rtl make counter-saturate-rtl
step doorbell-rule make doorbell-once
step ports-in-reset make ports-in-reset
step directed-port-rules make directed-tests
step directed-port-rules-on-bad-inputs make check-port-faults-fail
step grade-8800-design make build/fujairah_its_8800/design.json
step lock-design-bench-grade-8800 verdict signoff/fujairah_its_8800.toml build/ci_function_8800.log \
  --only lock,design,bench --out build/signoff-ci-8800
step counter-saturation-on-a-bad-input make check-counter-saturate-fail
step flow-through-global-placement make ci-flow
step equivalence make equivalence
step early-signoff verdict signoff/fujairah_its.toml build/ci_early.log --early "$results/6_scan_stitch.def" \
  --out build/signoff-early

# The derivative 2:1 lays out the same RTL afresh in its own outline
step derivative-design make RUN=fujairah_its_2to1 build/fujairah_its_2to1/design.json
step lock-design-derivative verdict signoff/fujairah_its_2to1.toml build/ci_function_2to1.log \
  --only lock,design --out build/signoff-ci-2to1
step derivative-flow-through-global-placement make RUN=fujairah_its_2to1 ci-flow
step derivative-equivalence make RUN=fujairah_its_2to1 equivalence
step derivative-early-signoff verdict signoff/fujairah_its_2to1.toml build/ci_early_2to1.log \
  --early build/fujairah_its_2to1/6_scan_stitch.def --out build/signoff-early-2to1
step floorplan-checks-on-bad-inputs make check-cases
step scan-wire-on-a-bad-input make check-scan-wire-fail
step wiring-trace-on-a-bad-input make check-route-opens-fail
step ir-signoff-on-bad-sign-off-folders make check-ir-signoff-fail
step four-state-reset make reset-x
step hand-off-kit make check-kit
step hand-off-kit-on-a-bad-input make check-kit-fail

echo "ci:${failures:- no failures}"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
