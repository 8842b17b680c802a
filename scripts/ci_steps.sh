#!/bin/bash
# Runs each CI step, keeps going after a failure, and ends with the pass and fail count.
cd "$(dirname "$0")/.."
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
    tail -n 25 "$log" | sed 's/^/    /'
  fi
}

while read -r name command; do
  [[ -z "$name" || "$name" == \#* ]] && continue
  step "$name" bash -c "$command"
done < "${1:-scripts/ci_steps.txt}"

[[ $failed -eq 0 ]] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
