#!/bin/bash
# Builds and runs every unit bench in tb/unit with Verilator. A bench passes when it exits cleanly, prints a PASS
# line and no FAIL line; one that does not build fails.
set -u
cd "$(dirname "$0")/.."
out=build/unit
mkdir -p "$out"

# SOURCES
# Every RTL file of the top, in its order, then the bench packages and the SRAM models.
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("designs/dqm.json"))["files"]))')
sources=("${rtl[@]}" tb/dqm_link_fault_pkg.sv tb/macros/*.sv)

# BENCHES
failed=()
for bench in tb/unit/*_tb.sv; do
  name=$(basename "$bench" .sv)
  log=$out/$name.log
  rm -rf "$out/$name"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-TIMESCALEMOD --top-module "$name" --Mdir "$out/$name" -o "$name" "${sources[@]}" "$bench" \
      >"$out/$name.build.log" 2>&1; then
    echo "FAIL $name: does not build, see $out/$name.build.log"
    failed+=("$name")
    continue
  fi
  if timeout 600 "$out/$name/$name" >"$log" 2>&1 && grep -Eq '^(BENCH |SMOKE )?PASS' "$log" && ! grep -q 'FAIL' "$log"; then
    echo "PASS $name"
  else
    echo "FAIL $name, last lines of $log:"
    tail -n 5 "$log" | sed 's/^/    /'
    failed+=("$name")
  fi
done

[[ ${#failed[@]} -eq 0 ]] || { echo "failed unit benches: ${failed[*]}"; exit 1; }
echo "all unit benches pass"
