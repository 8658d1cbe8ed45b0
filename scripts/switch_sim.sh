#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
work=build/switch
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

iverilog -g2012 -o "$work/switch.vvp" -s switch_tb tests/switch/clock_switch_tb.sv \
  "$rtl/clock_mux.sv" "$rtl/switch_guard.sv" "$rtl/clock_test_mux.sv" "$rtl/reset_sync.sv" "$rtl/sync_bit.sv" \
  "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1

# CLK_OSC PHASES AND PERIODS
# Exactly 2:1 with CLK_TS, small drifts either way, and periods 4% off nominal.
status=0
for setting in "10.0 3.1" "10.0 0.0" "10.0 7.7" "10.013 3.1" "9.987 3.1" "10.4 1.3" "9.6 6.2" "10.0 5.0"; do
  set -- $setting
  log="$work/switch_$1_$2.log"
  vvp -n "$work/switch.vvp" "+osc_half=$1" "+osc_offset=$2" > "$log" 2>&1 || true
  if grep -q '^SWITCH PASS' "$log"; then
    echo "PASS osc_half $1 ns, offset $2 ns: $(grep 'minimum CORE' "$log")"
  else
    echo "FAIL osc_half $1 ns, offset $2 ns ($log)"
    grep -m 5 'ERROR\|SWITCH FAIL' "$log" || true
    status=1
  fi
done
exit $status
