#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# signoff.sh [1.2|1.1]
# Every step runs, whatever the one before it gave; the script fails if any step failed.
step_logs=build/signoff/steps
source scripts/steps.sh

# Release 1.2 is the lp_eco database, judged by signoff/pct_evr_lp.toml. Release 1.0.1 is
# the released database (the eco variant, or FINAL_VARIANT), judged by signoff/pct_evr.toml,
# and release 1.1 is the COUNTER_CLEAR ECO on it, judged by signoff/pct_evr_counter_clear.toml.
# Each database gets the sign-off command and the own scripts, with the own scripts' outputs
# in a folder of its own. A database's flow variant gives its placement and scan chains.
release=${1:-1.2}
released=${FINAL_VARIANT:-eco}
case $release in
  1.2) databases="lp_eco:pct_evr_lp:build/checks/lp:lp" ;;
  1.1) databases="$released:pct_evr:build:base counter_clear:pct_evr_counter_clear:build/checks/counter_clear:base" ;;
  *) echo "signoff.sh: no release $release"; exit 2 ;;
esac

# The switch simulations take longest, so they run beside the other steps, each with a
# log of its own that its step shows at the end.
declare -A switch_jobs
for database in $databases; do
  IFS=: read -r variant config checks flow <<< "$database"
  mkdir -p "build/signoff/steps/$variant"
  FLOW_VARIANT=$flow FINAL_VARIANT=$variant CHECKS=$checks make switch-sim-netlist > "build/signoff/steps/$variant/switch-netlist-run.log" 2>&1 &
  switch_jobs[$variant]=$!
done

switch_result() {
  local status=0
  wait "${switch_jobs[$1]}" || status=1
  cat "build/signoff/steps/$1/switch-netlist-run.log"
  return $status
}

for database in $databases; do
  IFS=: read -r variant config checks flow <<< "$database"
  export FLOW_VARIANT=$flow FINAL_VARIANT=$variant CHECKS=$checks
  results=build/flow/results/ihp-sg13g2/pct_evr/$variant
  reports=build/flow/reports/ihp-sg13g2/pct_evr/$flow
  step_logs=build/signoff/steps/$variant
  echo "== database $variant, $config"

  # SIGNOFF OPEN passes this step: every miss then stands in signoff/pending. SIGNOFF_ARGS
  # adds flags, such as --record for the run whose figures runs/signoff.csv keeps.
  if [ "$config" = pct_evr ]; then
    step signoff signoff run signoff/pct_evr.toml -D variant=$variant --out build/signoff/pct_evr -j 8 ${SIGNOFF_ARGS:-}
  else
    step signoff signoff run signoff/$config.toml --out build/signoff/$config -j 8 ${SIGNOFF_ARGS:-}
  fi

  # OWN SCRIPTS
  step scan-shift env SCAN_WORK="$checks/scan" scripts/scan_shift.sh "$results/6_final.v" "$reports/scan_chains.rpt"
  # The failing case breaks a chain of the placed netlist, which 1.0.1 and 1.1 share.
  if [ "$variant" != counter_clear ]; then
    step scan-shift-bad make scan-shift-test
  fi
  step xcheck make xcheck
  step xcheck-bad make xcheck-test
  step clocks make check-clocks
  step clocks-bad make check-clocks-test
  step outline make check-outline
  step outline-bad make check-outline-test
  step switch-netlist switch_result "$variant"

  # HAND-OFF VIEWS AND PIN ORDER
  step views make views
  step views-check make views-check
  step views-check-bad make views-check-test
  step pin-order make pin-order-check
  step pin-order-bad make pin-order-check-test

  # THE ECO'S SWEPT CELLS, AS LISTED FOR THE FROZEN CHECK
  if [ "$variant" = counter_clear ]; then
    step swept make cc-swept-check
    step swept-bad make cc-swept-check-test
  fi
done

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
