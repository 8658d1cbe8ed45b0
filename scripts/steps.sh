passed=0
failed=0
mkdir -p "$step_logs"

step() {
  local name=$1
  shift
  echo "== $name"
  if "$@" > "$step_logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($step_logs/$name.log)"
    tail -n 30 "$step_logs/$name.log"
  fi
}
