#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

if [ $# -lt 1 ] || [ ! -f "$1" ]; then
  echo "XCHECK FAIL: no netlist at '${1:-}'"
  exit 1
fi
netlist=$1
work=${2:-build/xcheck}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# SRAM models for the macros that the netlist instantiates
models=()
for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$netlist" | sort -u); do
  models+=("$srams/$macro.v")
done
models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")

# The kit's flop models use edge-sensitive ifnone paths, which Icarus reports and skips.
if ! iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb tests/xcheck/xcheck_tb.sv "$netlist" \
     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${models[@]}" > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | head -20
  echo "XCHECK FAIL: $netlist does not compile ($work/build.log)"
  exit 1
fi

start=$SECONDS
timeout 1800 vvp -n "$work/xcheck.vvp" ${XCHECK_ID:+"+id=$XCHECK_ID"} > "$work/sim.log" 2>&1 || true
grep '^ERROR' "$work/sim.log" | head -20 || true
if grep -q '^XCHECK PASS' "$work/sim.log"; then
  echo "$(grep '^XCHECK PASS' "$work/sim.log") ($((SECONDS - start)) s)"
  exit 0
elif grep -q '^XCHECK FAIL' "$work/sim.log"; then
  grep '^XCHECK FAIL' "$work/sim.log"
else
  tail -5 "$work/sim.log"
  echo "XCHECK FAIL: simulation did not finish ($work/sim.log)"
fi
exit 1
