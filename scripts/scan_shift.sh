#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

netlist=${1:-}
chains=${2:-build/flow/reports/ihp-sg13g2/pct_evr/lp/scan_chains.rpt}
work=${SCAN_WORK:-build/scan}
if [ ! -f "$netlist" ] || [ ! -f "$chains" ]; then
  echo "SCAN FAIL: no netlist at '$netlist' or no chain report at '$chains'"
  exit 1
fi
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# CHAIN LENGTHS
# Rows of the stitching report that start with the chain number give its flop count.
lengths=$(awk '$1 ~ /^[0-9]+$/ { printf "+length%d=%d ", $1, $2 }' "$chains")
if [ "$(wc -w <<< "$lengths")" -ne 8 ]; then
  echo "SCAN FAIL: $chains lists no eight chains"
  exit 1
fi

# CELL MODELS
# With zero-delay models a flop whose clock passes more buffers or a clock gate samples its
# neighbour after the neighbour has already changed. A 0.1 ns clock-to-output on every
# flop and latch keeps the shift exact.
sed 's/^\(\s*\)buf (\(Q\|Q_N\), int_fwire_IQ/\1buf #0.1 (\2, int_fwire_IQ/' "$cells/sg13g2_stdcell.v" \
  > "$work/sg13g2_stdcell_q_delay.v"
models=("$work/sg13g2_stdcell_q_delay.v" "$cells/sg13g2_udp.v")
for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$netlist" | sort -u); do
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# The kit's flop models use edge-sensitive ifnone paths, which Icarus reports and skips.
if ! iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb tests/scan/scan_shift_tb.sv "$netlist" \
     "${models[@]}" > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | head -20
  echo "SCAN FAIL: $netlist does not compile ($work/build.log)"
  exit 1
fi

# SHIFT
start=$SECONDS
# shellcheck disable=SC2086
timeout 3600 vvp -n "$work/scan_shift.vvp" $lengths > "$work/sim.log" 2>&1 || true
grep '^chain\|^scan_out' "$work/sim.log" || true
if grep -q '^SCAN PASS' "$work/sim.log"; then
  echo "$(grep '^SCAN PASS' "$work/sim.log") ($((SECONDS - start)) s)"
  exit 0
elif grep -q '^SCAN FAIL' "$work/sim.log"; then
  grep '^SCAN FAIL' "$work/sim.log"
else
  tail -5 "$work/sim.log"
  echo "SCAN FAIL: simulation did not finish ($work/sim.log)"
fi
exit 1
