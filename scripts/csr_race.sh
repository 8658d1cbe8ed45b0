#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# csr_race.sh RTL_DIR
source=${1:-rtl}
work=${CSR_RACE_WORK:-build/csr_race}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# SYNTHESIS
# Generic cells, so that the netlist keeps the logic depth that the race depends on. The
# clock gate stays a black box and is simulated with the kit's model.
if ! yosys -q -l "$work/synth.log" -p "
    read_verilog -sv $source/sync_bit.sv $source/csr.sv
    read_verilog -lib -sv $source/clock_gate.sv
    hierarchy -top csr
    synth -top csr -flatten
    write_verilog -noexpr -noattr $work/csr_gates.v" > /dev/null 2>&1; then
  tail -5 "$work/synth.log"
  echo "CSR RACE FAIL: $source/csr.sv does not synthesize ($work/synth.log)"
  exit 1
fi

# SIMULATION
if ! iverilog -g2012 -o "$work/race.vvp" -s csr_race_tb tests/csr_race/cells.v "$work/csr_gates.v" \
     "$source/clock_gate.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "$source/reset_sync.sv" \
     "$source/sync_bit.sv" "$source/apb_bridge.sv" tests/csr_race/csr_race_tb.sv > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | head -20
  echo "CSR RACE FAIL: the sweep does not compile ($work/build.log)"
  exit 1
fi

vvp -n "$work/race.vvp" > "$work/race.log" 2>&1 || true
grep -m 10 '^LOCKUP\|^MIXED' "$work/race.log" || true
if grep -q '^CSR RACE PASS' "$work/race.log"; then
  grep '^CSR RACE PASS' "$work/race.log"
elif grep -q '^CSR RACE FAIL' "$work/race.log"; then
  grep '^CSR RACE FAIL' "$work/race.log"
  exit 1
else
  tail -5 "$work/race.log"
  echo "CSR RACE FAIL: the sweep ended without a result ($work/race.log)"
  exit 1
fi
