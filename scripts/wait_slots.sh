#!/bin/bash
# Builds the top bench with Verilator and runs its lost-slot cases: wait_burst and wait_chase once, then wait_slots over
# a range of seeds, four runs at a time. Adds up the slice windows, the short ones and the worst window, and ends with
# the pass and fail count of the runs. Usage: scripts/wait_slots.sh [FIRST_SEED [LAST_SEED [WINDOWS]]]
set -u
cd "$(dirname "$0")/.."
first=${1:-1}
last=${2:-100}
windows=${3:-60}
out=build/wait_slots
period_ns=$(python3 -c 'import json; print(json.load(open("designs/dqm.json"))["clocks"][0]["period_ns"])')
mkdir -p "$out/runs"
start=$SECONDS

# BUILD
mapfile -t sources < <(python3 -c 'import json; d = json.load(open("designs/dqm.json")); print("\n".join(d["files"] + d["bench"]["files"]))')
rm -rf "$out/obj" "$out"/runs/*.log "$out"/burst.log "$out"/chase.log
if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD \
    -Wno-MODDUP -Wno-ZERODLY --x-initial unique --x-assign unique --top-module dqm_tb --Mdir "$out/obj" -o bench \
    "${sources[@]}" >"$out/build.log" 2>&1; then
  echo "FAIL the bench does not build, see $out/build.log"
  exit 1
fi
echo "built in $((SECONDS - start)) s"

# verdict LOG NAME counts one run. A run that times out or crashes has no verdict line and fails.
passed=0
failed=0
verdict() {
  if grep -q '^BENCH PASS' "$1" && ! grep -q 'BENCH FAIL' "$1"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "$2: $(grep -m1 'BENCH FAIL' "$1" || echo "no verdict: $(tail -n 1 "$1")")"
  fi
}

# DIRECTED RUNS
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=wait_burst +seed=1 +period_ns="$period_ns" >"$out/burst.log" 2>&1
grep -E '^(bank burst|FIGURE)' "$out/burst.log"
verdict "$out/burst.log" "wait_burst"
timeout 300 "$out/obj/bench" +verilator+seed+1 +test=wait_chase +seed=1 +period_ns="$period_ns" >"$out/chase.log" 2>&1
grep -E '^(chase meet|FIGURE)' "$out/chase.log"
verdict "$out/chase.log" "wait_chase"

# RANDOM TRAFFIC
runs_start=$SECONDS
export out windows period_ns
seq "$first" "$last" | xargs -P 4 -I{} bash -c \
  'timeout 900 "$out/obj/bench" +verilator+seed+1 +test=wait_slots +seed={} +windows="$windows" +period_ns="$period_ns" \
     >"$out/runs/{}.log" 2>&1'
for seed in $(seq "$first" "$last"); do
  log=$out/runs/$seed.log
  verdict "$log" "wait_slots seed $seed"
  grep '^wait slots window' "$log" | sed "s/^/    seed $seed: /"
done
awk '
  $1 == "FIGURE" && $2 == "wait_slots_windows" { windows += $3 }
  $1 == "FIGURE" && $2 == "wait_slots_short" { short += $3 }
  $1 == "FIGURE" && $2 == "wait_slots_worst_descriptors" { descriptors = $3 }
  $1 == "FIGURE" && $2 == "wait_slots_worst_cells" {
    fewer = (descriptors < $3) ? descriptors : $3
    if (worst == "" || fewer < worst) { worst = fewer; worst_descriptors = descriptors; worst_cells = $3; worst_file = FILENAME }
  }
  $1 == "FIGURE" && $2 == "wait_slots_worst_mcells_per_s" && FILENAME == worst_file { rate = $3 }
  END {
    printf "FIGURE wait_slots_windows %d\nFIGURE wait_slots_short %d\n", windows, short
    printf "FIGURE wait_slots_worst_descriptors %d\nFIGURE wait_slots_worst_cells %d\n", worst_descriptors, worst_cells
    printf "FIGURE wait_slots_worst_mcells_per_s %s\n", rate
  }' "$out"/runs/*.log
echo "wait_slots seeds $first to $last, $windows windows of 2,000 slots each, $((SECONDS - runs_start)) s of runs"
echo "$((SECONDS - start)) s in all"
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
