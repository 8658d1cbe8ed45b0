#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# switch_sim.sh RTL_DIR, or switch_sim.sh NETLIST [SDF [min|max]]
source=${1:-rtl}
sdf=${2:-}
pick=${3:-max}
work=${SWITCH_WORK:-build/switch}
jobs=${SWITCH_JOBS:-2}
mkdir -p "$work"
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

if [ -d "$source" ]; then
  iverilog -g2012 -o "$work/switch.vvp" -s switch_tb tests/switch/clock_switch_tb.sv \
    "$source/clock_mux.sv" "$source/switch_guard.sv" "$source/clock_test_mux.sv" "$source/reset_sync.sv" \
    "$source/sync_bit.sv" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" > "$work/build.log" 2>&1

  # CLK_OSC PHASES AND PERIODS
  # Exactly 2:1 with CLK_TS, small drifts either way, and periods 4% off nominal.
  settings=("10.0 3.1" "10.0 0.0" "10.0 7.7" "10.013 3.1" "9.987 3.1" "10.4 1.3" "9.6 6.2" "10.0 5.0")
  sweep=()
else
  models=()
  for macro in $(grep -o 'RM_IHPSG13_[0-9A-Za-z_]*' "$source" | sort -u); do
    models+=("$srams/$macro.v")
  done
  models+=("$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" "$srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v")
  # Icarus' SDF reader splits instance names at every dot, escaped or not, so the flat names get
  # '|' in place of their hierarchy dots, in the netlist and in the SDF alike.
  perl -pe 's{\\(\S+)}{my $name = $1; $name =~ tr/./|/; "\\$name"}ge' "$source" > "$work/netlist.v"

  timing=()
  if [ -n "$sdf" ]; then
    timing=(-gspecify)
    # Wire delays are added to the cell delays that start at each load pin, and the SRAM
    # cells and timing checks are left out (scripts/sdf_for_icarus.pl). Icarus annotates the
    # typical value, which is set to the corner's max or min.
    if ! scripts/sdf_for_icarus.pl "$pick" "$sdf" "$work/icarus.sdf" > "$work/sdf.log" 2>&1; then
      cat "$work/sdf.log"
      echo "FAIL: $sdf could not be prepared for Icarus"
      exit 1
    fi
    cat "$work/sdf.log"
  fi

  # The kit's flop models use edge-sensitive ifnone paths, which Icarus reports and skips.
  if ! iverilog -g2012 "${timing[@]}" -DNETLIST -o "$work/switch.vvp" -s switch_tb tests/switch/clock_switch_tb.sv \
       "$work/netlist.v" "$cells/sg13g2_stdcell.v" "$cells/sg13g2_udp.v" "${models[@]}" > "$work/build.log" 2>&1; then
    grep -v 'sorry: ifnone' "$work/build.log" | head -20
    echo "FAIL: $source does not compile ($work/build.log)"
    exit 1
  fi

  # NETLIST SWEEP
  # The whole block runs about 2,000 times slower than the mux alone, so the netlist takes three
  # CLK_OSC settings, fewer normal switches, and restarts only around the forced disable. The
  # restart points cover one synchronizer delay (two CLK_OSC cycles) either side of force_lo.
  settings=("10.0 3.1" "10.4 1.3" "9.6 6.2")
  sweep=(+normal_pairs=6 +dead_switches=3 +restart_from=55 +restart_to=185 +restart_step=2.9 +coincident +fine_restart)
  if [ -n "$sdf" ]; then
    sweep+=("+sdf=$work/icarus.sdf")
  fi
fi

run_setting() {
  local log="$work/switch_$1_$2.log"
  local start=$SECONDS
  vvp -n "$work/switch.vvp" "+osc_half=$1" "+osc_offset=$2" "${sweep[@]}" ${XCHECK_ID:+"+id=$XCHECK_ID"} > "$log" 2>&1 || true
  if grep -q 'SDF ERROR' "$log"; then
    echo "FAIL osc_half $1 ns, offset $2 ns: SDF not annotated ($log)"
    grep -m 5 'SDF ERROR' "$log"
    return 1
  elif grep -q '^SWITCH PASS' "$log"; then
    echo "PASS osc_half $1 ns, offset $2 ns: $(grep 'minimum CORE high' "$log") ($((SECONDS - start)) s)"
    grep '^insertion' "$log"
  else
    echo "FAIL osc_half $1 ns, offset $2 ns ($log)"
    grep -m 5 'ERROR\|SWITCH FAIL' "$log" || true
    return 1
  fi
}

status=0
pids=()
for setting in "${settings[@]}"; do
  set -- $setting
  run_setting "$1" "$2" > "$work/result_$1_$2.txt" &
  pids+=($!)
  if [ ${#pids[@]} -ge "$jobs" ]; then
    wait "${pids[0]}" || status=1
    pids=("${pids[@]:1}")
  fi
done
for pid in "${pids[@]}"; do
  wait "$pid" || status=1
done
for setting in "${settings[@]}"; do
  set -- $setting
  cat "$work/result_$1_$2.txt"
done

# FIGURES
# Over every CLK_OSC setting; a run without its summary line fails.
label=${SWITCH_CORNER:-$(basename "$source" .v)}
phase=""
cycles=""
for setting in "${settings[@]}"; do
  set -- $setting
  summary=$(grep '^summary:' "$work/switch_$1_$2.log" || true)
  if [ -z "$summary" ]; then
    echo "FAIL osc_half $1 ns, offset $2 ns: no summary line"
    status=1
    continue
  fi
  read -r run_phase run_cycles < <(sed -E 's/.*phase ([0-9.]+) ns, worst switch ([0-9.]+) CLK_OSC.*/\1 \2/' <<< "$summary")
  phase=$(awk -v a="$run_phase" -v b="$phase" 'BEGIN { print (b == "" || a < b) ? a : b }')
  cycles=$(awk -v a="$run_cycles" -v b="$cycles" 'BEGIN { print (b == "" || a > b) ? a : b }')
done
if [ -n "$phase" ]; then
  echo "FIGURE switch_min_phase_ns_$label $phase limit 4.5 $(awk -v v="$phase" 'BEGIN { print (v >= 4.5) ? "PASS" : "FAIL" }')"
  echo "FIGURE switch_worst_osc_cycles_$label $cycles limit 16 $(awk -v v="$cycles" 'BEGIN { print (v <= 16) ? "PASS" : "FAIL" }')"
fi
exit $status
