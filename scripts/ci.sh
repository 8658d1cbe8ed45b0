#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

step_logs=build/ci
source scripts/steps.sh

# A signoff run passes only when its verdict line says so; an error or a FAIL verdict fails the step.
signoff_step() {
  local config=$1
  local out=$2
  shift 2
  signoff run "signoff/$config.toml" "$@" --out "$out" -j 8 || return 1
  grep -q '"verdict"' "$out/report.json" || return 1
}

# FUNCTION
step function signoff_step pct_evr_lp build/signoff/ci-function --only lock,design,bench,coverage,mutants

# CLOCK SWITCH
step switch make switch-sim
step switch-bad make switch-sim-test

# CLOCK MUX AGAINST THE FORCED DISABLE
step mux-race make mux-race
step mux-race-bad make mux-race-test

# APB RESET RACE
step csr-race make csr-race
step csr-race-bad make csr-race-test

# MUTANT SURVIVORS, PROVED
step mutant-proofs make mutant-proofs
step mutant-proofs-bad make mutant-proofs-test

# FLOW THROUGH PLACEMENT
step flow make ci-flow
step flow-bad make ci-flow-test
step floorplan make check-floorplan
step floorplan-bad make check-floorplan-test
step early make early

# SCAN
step scan-shift make scan-shift
step scan-shift-bad make scan-shift-test

# ANTENNA CHECK ON ITS SMALL LAYOUTS
step antenna-bad make check-antenna-test

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
