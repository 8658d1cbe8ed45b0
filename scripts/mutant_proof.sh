#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

# mutant_proof.sh [UNIT:PATCH ...]   UNIT is pair_former or control
if [ $# -eq 0 ]; then
  set -- pair_former:tests/mutants/product_index_unreset.patch control:tests/mutants/request_tag_stuck_1.patch
fi
root=${MUTANT_PROOF_WORK:-build/mutant_proofs}
project=$PWD
status=0

# Prints the outputs that differ in the last step of a counterexample trace.
report_trace() {
  python3 - "$1" <<'EOF'
import re, sys
ids = {}; scope = []; current = {}
for line in open(sys.argv[1]):
    line = line.strip()
    if line.startswith('$scope'):
        scope.append(line.split()[2])
    elif line.startswith('$upscope'):
        scope.pop()
    elif line.startswith('$var'):
        fields = line.split()
        ids['.'.join(scope[1:] + [fields[4]])] = fields[3]
    elif line.startswith('b'):
        value, key = line[1:].split()
        current[key] = value
    elif line[:1] in ('0', '1', 'x', 'z'):
        current[line[1:]] = line[0]
for name in sorted(ids):
    match = re.fullmatch(r'u_miter\.gold_(.*)', name)
    other = 'u_miter.gate_' + match.group(1) if match else None
    if other in ids and current.get(ids[name]) != current.get(ids[other]):
        design = int(current[ids[name]], 2)
        mutant = int(current[ids[other]], 2)
        print(f'  {match.group(1)}: design {design:x}, mutant {mutant:x}')
EOF
}

for item in "$@"; do
  unit=${item%%:*}
  patch_file=${item#*:}
  name=$(basename "$patch_file" .patch)
  work=$root/$name
  start=$(date +%s)
  verdict=PASS

  # COPIES
  rm -rf "$work"
  mkdir -p "$work/gold" "$work/mutant"
  cp -r rtl "$work/gold/"
  cp -r rtl "$work/mutant/"
  cp tests/mutants/*.sv "tests/mutants/$unit.sby" "$work/"
  if ! patch -s -d "$work/mutant" -p1 < "$patch_file" > "$work/patch.log" 2>&1; then
    echo "  $patch_file does not apply ($work/patch.log)"
    verdict=UNDECIDED
  elif ! (cd "$work" && yosys -q -l build.log "$project/tests/mutants/$unit.ys") > /dev/null 2>&1; then
    echo "  the miter does not build ($work/build.log)"
    verdict=UNDECIDED
  fi

  # PROOF
  # The control unit first proves the tag check on each copy alone, then uses it in the miter.
  if [ "$verdict" = PASS ]; then
    case $unit in
      control) tasks="tags_gold tags_mutant prove" ;;
      *)       tasks="prove" ;;
    esac
    for task in $tasks; do
      task_start=$(date +%s)
      rc=0
      (cd "$work" && sby -f "$unit.sby" "$task" > "$task.log" 2>&1) || rc=$?
      case $rc in
        0) result=PASS ;;
        2) result=FAIL ;;
        4) result="UNDECIDED (induction failed)" ;;
        8) result="UNDECIDED (time-out)" ;;
        *) result="UNDECIDED (sby returned $rc)" ;;
      esac
      echo "  $task: $result in $(( $(date +%s) - task_start )) s"
      if [ "$rc" -ne 0 ]; then
        verdict=UNDECIDED
        break
      fi
    done
  fi

  # COUNTEREXAMPLE SEARCH
  # Only a trace in which the outputs differ makes a FAIL.
  if [ "$verdict" = UNDECIDED ] && [ -f "$work/$unit.sby" ] && [ -f "$work/miter_plain.il" ]; then
    task_start=$(date +%s)
    rc=0
    (cd "$work" && sby -f "$unit.sby" search > search.log 2>&1) || rc=$?
    if [ "$rc" -eq 2 ] && [ -f "$work/${unit}_search/engine_0/trace.vcd" ]; then
      step=$(grep -o 'step [0-9]*' "$work/search.log" | tail -1)
      echo "  search: counterexample at $step in $(( $(date +%s) - task_start )) s ($work/${unit}_search/engine_0/trace.vcd)"
      report_trace "$work/${unit}_search/engine_0/trace.vcd"
      verdict=FAIL
    else
      echo "  search: no counterexample (sby returned $rc) in $(( $(date +%s) - task_start )) s"
    fi
  fi

  echo "PROOF $name: $verdict in $(( $(date +%s) - start )) s"
  [ "$verdict" = PASS ] || status=1
done

exit $status
