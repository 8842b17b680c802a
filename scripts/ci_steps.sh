#!/bin/bash
# Runs each CI or sign-off step, keeps going after a failure, and ends with the pass and fail count.
# A step whose name ends in '&' starts in the background beside the steps that follow it, and a
# line 'wait' waits for every background step and counts it, as does the end of the list.
cd "$(dirname "$0")/.."
logs=${STEP_LOGS:-build/ci}
mkdir -p "$logs"
passed=0
failed=0
failures=()
background=()

# step NAME COMMAND... runs one step and writes its verdict to its .result file.
step() {
  local name=$1
  shift
  local log=$logs/$name.log
  local start=$SECONDS
  if "$@" >"$log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" >"$logs/$name.result"
  else
    {
      echo "FAIL $name ($((SECONDS - start)) s), last lines of $log:"
      tail -n 25 "$log" | sed 's/^/    /'
    } >"$logs/$name.result"
  fi
}

# count NAME prints a finished step's verdict and counts it. A step with no verdict failed.
count() {
  local name=$1
  local result=$logs/$name.result
  if [[ -s $result ]]; then
    cat "$result"
  else
    echo "FAIL $name (no verdict written)"
  fi
  if [[ -s $result && $(head -c 4 "$result") == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures+=("$name")
  fi
}

join() {
  local name
  wait
  for name in "${background[@]}"; do
    count "$name"
  done
  background=()
}

# The list is read whole first, so that an edit to it during a long run changes nothing.
mapfile -t lines < "${1:-scripts/ci_steps.txt}"
for line in "${lines[@]}"; do
  read -r name command <<<"$line"
  [[ -z "$name" || "$name" == \#* ]] && continue
  if [[ $name == wait ]]; then
    join
    continue
  fi
  if [[ $name == *'&' ]]; then
    name=${name%&}
    rm -f "$logs/$name.result"
    echo "START $name"
    step "$name" bash -c "$command" &
    background+=("$name")
    continue
  fi
  rm -f "$logs/$name.result"
  step "$name" bash -c "$command"
  count "$name"
done
join

[[ $failed -eq 0 ]] || echo "failed steps: ${failures[*]}"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
