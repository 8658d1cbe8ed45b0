#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# mux_race.sh RTL_DIR
source=${1:-rtl}
work=${MUX_RACE_WORK:-build/mux_race}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# CELL DELAYS
# One delay per kit cell of the mux, rise and fall alike, of the slow corner's order. The
# flops are RTL and switch without delay, and wires have none.
declare -A delay=(
  [sg13g2_nor2b_1]=0.15 [sg13g2_nor2_1]=0.12 [sg13g2_and2_1]=0.15 [sg13g2_a22oi_1]=0.15
  [sg13g2_inv_2]=0.08 [sg13g2_nand3_1]=0.15 [sg13g2_nand2_1]=0.12 [sg13g2_nand2_2]=0.10
)

sdf=$work/clock_mux.sdf
{
  echo '(DELAYFILE (SDFVERSION "3.0") (DESIGN "clock_mux") (TIMESCALE 1ns)'
  cell=""
  instance=""
  inputs=()
  output=""
  while read -r line; do
    if [[ $line =~ ^(sg13g2_[a-z0-9_]+)\ +([A-Za-z0-9_]+)\ *\( ]]; then
      cell=${BASH_REMATCH[1]}
      instance=${BASH_REMATCH[2]}
      inputs=()
      output=""
    elif [ -n "$cell" ] && [[ $line =~ ^\.([A-Z0-9_]+)\ *\( ]]; then
      pin=${BASH_REMATCH[1]}
      if [ "$pin" = Y ] || [ "$pin" = X ]; then output=$pin; else inputs+=("$pin"); fi
    elif [ -n "$cell" ] && [[ $line =~ ^\)\; ]]; then
      value=${delay[$cell]:-}
      if [ -z "$value" ] || [ -z "$output" ]; then
        echo "MUX RACE FAIL: no delay for $cell $instance" >&2
        exit 1
      fi
      echo " (CELL (CELLTYPE \"$cell\") (INSTANCE $instance) (DELAY (ABSOLUTE"
      for pin in "${inputs[@]}"; do
        echo "  (IOPATH $pin $output ($value) ($value))"
      done
      echo " )))"
      cell=""
    fi
  done < "$source/clock_mux.sv"
  echo ')'
} > "$sdf"
if ! grep -q CELLTYPE "$sdf"; then
  echo "MUX RACE FAIL: no kit cell found in $source/clock_mux.sv"
  exit 1
fi

# SIMULATION
# The kit's flop models use edge-sensitive ifnone paths, which Icarus reports and skips.
if ! iverilog -g2012 -gspecify -o "$work/race.vvp" -s mux_race_tb tests/mux_race/mux_race_tb.sv \
     "$source/clock_mux.sv" "$source/reset_sync.sv" "$source/sync_bit.sv" \
     "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1; then
  grep -v 'sorry: ifnone' "$work/build.log" | head -20
  echo "MUX RACE FAIL: the sweep does not compile ($work/build.log)"
  exit 1
fi

vvp -n "$work/race.vvp" "+sdf=$sdf" > "$work/race.log" 2>&1 || true
if grep -q 'SDF ERROR\|SDF WARNING' "$work/race.log"; then
  grep -m 5 'SDF ERROR\|SDF WARNING' "$work/race.log"
  echo "MUX RACE FAIL: the delays were not annotated ($work/race.log)"
  exit 1
fi
grep '^force_lo\|^CLK_TS passed' "$work/race.log" || true
grep -m 10 '^RUNT\|^ERROR' "$work/race.log" || true
if grep -q '^MUX RACE PASS' "$work/race.log"; then
  grep '^MUX RACE PASS' "$work/race.log"
elif grep -q '^MUX RACE FAIL' "$work/race.log"; then
  grep '^MUX RACE FAIL' "$work/race.log"
  exit 1
else
  tail -5 "$work/race.log"
  echo "MUX RACE FAIL: the sweep ended without a result ($work/race.log)"
  exit 1
fi
