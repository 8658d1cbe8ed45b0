#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Every step runs, whatever the one before it gave; the script fails if any step failed.
step_logs=build/signoff/steps
source scripts/steps.sh

# The lp_eco database, judged by signoff/pct_evr_lp.toml, with the own scripts' outputs in
# a folder of their own.
export FLOW_VARIANT=lp FINAL_VARIANT=lp_eco CHECKS=build/checks/lp
results=build/flow/results/ihp-sg13g2/pct_evr/lp_eco
reports=build/flow/reports/ihp-sg13g2/pct_evr/lp
mkdir -p "$step_logs"

# The switch simulation and the antenna check take longest, so they run beside the other
# steps, each with a log of its own that its step shows at the end.
make switch-sim-netlist > "$step_logs/switch-netlist-run.log" 2>&1 &
switch_job=$!
make check-antenna > "$step_logs/antenna-run.log" 2>&1 &
antenna_job=$!

background_result() {
  local status=0
  wait "$1" || status=1
  cat "$2"
  return $status
}

# SIGNOFF OPEN passes this step: every miss then stands in signoff/pending. SIGNOFF_ARGS
# adds flags, such as --record for the run whose figures runs/signoff.csv keeps.
step signoff signoff run signoff/pct_evr_lp.toml --out build/signoff/pct_evr_lp -j 8 ${SIGNOFF_ARGS:-}

# OWN SCRIPTS
step scan-shift env SCAN_WORK="$CHECKS/scan" scripts/scan_shift.sh "$results/6_final.v" "$reports/scan_chains.rpt"
step scan-shift-bad make scan-shift-test
step xcheck make xcheck
step xcheck-bad make xcheck-test
step clocks make check-clocks
step clocks-bad make check-clocks-test
step outline make check-outline
step outline-bad make check-outline-test
step antenna-bad make check-antenna-test
step switch-netlist background_result "$switch_job" "$step_logs/switch-netlist-run.log"
step antenna background_result "$antenna_job" "$step_logs/antenna-run.log"

# HAND-OFF VIEWS AND PIN ORDER
step views make views
step views-check make views-check
step views-check-bad make views-check-test
step pin-order make pin-order-check
step pin-order-bad make pin-order-check-test

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
