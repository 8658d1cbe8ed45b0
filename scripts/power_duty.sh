#!/bin/bash
set -euo pipefail

export PDK_ROOT=${PDK_ROOT:-/opt/pdk}

out=${POWER_OUT:-build/power}
cores=${POWER_CORES:-0-5}
models=${POWER_MODELS:-build/signoff/pct_evr_counter_clear/bench/models.sv}
mkdir -p "$out"

for file in "$models" tests/power/power_duty_monitor.sv tb/pct_evr_tb.sv; do
  if [ ! -f "$file" ]; then
    echo "power_duty: $file not found" >&2
    exit 1
  fi
done

# RTL LIST
# Release 1.1's sources, as make released-source writes them, since the monitor names 1.1's
# enables
sources=$(python3 -c 'import json; print(" ".join(json.load(open("eco/counter_clear/design.json"))["files"]))')
for file in $sources; do
  if [ ! -f "$file" ]; then
    echo "power_duty: $file not found (make released-source)" >&2
    exit 1
  fi
done

# ENABLES FROM THE RTL
liberty="read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
for macro in RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_1024x32_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist; do
  liberty="$liberty; read_liberty -lib $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib"
done
yosys -q -l "$out/enables.log" -p "$liberty; read_slang $sources --top pct_evr; hierarchy -top pct_evr; flatten; proc; opt_clean; opt -nodffe -nosdff; opt_dff -nosdff; opt_clean; write_json $out/enables.json" > /dev/null
test -s "$out/enables.json" || { echo "power_duty: no $out/enables.json" >&2; exit 1; }

# BUILD
taskset -c "$cores" verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module pct_evr_tb -o bench --x-initial unique --x-assign unique \
  -Itb -Ibuild/counter_clear/src/rtl "$models" $sources tb/pct_evr_tb.sv tests/power/power_duty_monitor.sv > "$out/duty_build.log" 2>&1
taskset -c "$cores" make -s -C "$out/obj" -f Vbench.mk -j 6 OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$out/duty_build.log" 2>&1

# WORKLOAD RUN
taskset -c "$cores" "$out/obj/bench" +verilator+seed+1 +test=workload +period_ns=10 > "$out/duty_run.log" 2>&1
grep -q '^BENCH PASS' "$out/duty_run.log" || { echo "power_duty: workload run did not pass" >&2; exit 1; }
grep -E '^DUTY' "$out/duty_run.log" > "$out/duty.txt"
test -s "$out/duty.txt" || { echo "power_duty: no duty lines" >&2; exit 1; }
echo "power_duty: $(grep -c '^DUTY ' "$out/duty.txt") groups in $out/duty.txt"
