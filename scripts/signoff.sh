#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

# Every step runs, whatever the one before it gave; the script fails if any step failed.
results=${FINAL_RESULTS:-build/flow/results/ihp-sg13g2/pct_evr/eco}
reports=build/flow/reports/ihp-sg13g2/pct_evr/base
step_logs=build/signoff/steps
source scripts/steps.sh

# The switch simulation takes longest, so it runs beside the other steps and is collected
# at the end.
make switch-sim-netlist > "$step_logs/switch-netlist.log" 2>&1 &
switch_job=$!

# SIGNOFF OPEN passes this step: every miss then stands in signoff/pending. SIGNOFF_ARGS
# adds flags, such as --record for the run whose figures runs/signoff.csv keeps.
step signoff signoff run signoff/pct_evr.toml -D variant=${FINAL_VARIANT:-eco} --out build/signoff/pct_evr -j 8 ${SIGNOFF_ARGS:-}

# OWN SCRIPTS
step scan-shift scripts/scan_shift.sh "$results/6_final.v" "$reports/scan_chains.rpt"
step scan-shift-bad make scan-shift-test
step xcheck make xcheck
step xcheck-bad make xcheck-test
step clocks make check-clocks
step clocks-bad make check-clocks-test
step outline make check-outline
step outline-bad make check-outline-test
step switch-netlist wait $switch_job

# HAND-OFF VIEWS AND PIN ORDER
step views make views
step views-check make views-check
step views-check-bad make views-check-test
step pin-order make pin-order-check
step pin-order-bad make pin-order-check-test

echo "signoff: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
