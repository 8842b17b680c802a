#!/bin/bash
cd "$(dirname "$0")/.."

level=$1
netlist=${2:-build/$level/1_synth.v}
slices=${SLICES:-netlist}
slice_netlist=${SLICE_NETLIST:-build/dqm_slice/1_synth.v}
work=build/checks/x_after_reset/$level
started=$SECONDS

fail() {
  echo "FAIL x_after_reset $level: $1"
  exit 1
}

# INPUTS
case $level in
  dqm_slice) bench=tests/x_reset_dqm_slice_tb.sv ;;
  dqm) bench=tests/x_reset_dqm_tb.sv ;;
  *) fail "usage: scripts/check_x_after_reset.sh dqm_slice|dqm [NETLIST]" ;;
esac
for tool in iverilog vvp; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
[[ -f $netlist ]] || fail "no netlist $netlist"
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=(
  $models/asap7sc7p5t_AO_RVT_TT_201020.v
  $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $models/asap7sc7p5t_OA_RVT_TT_201020.v
  $models/asap7sc7p5t_SEQ_RVT_TT_220101.v
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $models/empty.v
)
for model in "${cell_models[@]}"; do
  [[ -f $model ]] || fail "no cell model $model"
done
mkdir -p $work
rm -f $work/*.v $work/sim.vvp $work/sim.log

# NETLISTS
# The kit ships models of its RVT cells only. LVT and SLVT cells have the same function, so a
# run-time copy of each netlist names the RVT twin of every cell.
rename_vt() {
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' "$1" > "$2"
}
rename_vt $netlist $work/$level.v
sources=($work/$level.v tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv)
if [[ $level == dqm ]]; then
  # Icarus reads no initial block in a package, so a run-time copy of the fault package drops it.
  # The fault arrays then stay unknown, which the bank model reads as not armed.
  awk '/^  initial begin/ {skip = 1} !skip {print} skip && /^  end$/ {skip = 0}' \
    tb/dqm_link_fault_pkg.sv > $work/dqm_link_fault_pkg.v
  sources+=($work/dqm_link_fault_pkg.v tb/macros/fakeram7_2048x39.sv)
  if [[ $slices == rtl ]]; then
    packages=(rtl/dqm_pkg.sv $(ls rtl/*_pkg.sv | grep -v '^rtl/dqm_pkg.sv$'))
    modules=$(ls rtl/*.sv | grep -v '_pkg\.sv$' | grep -v '^rtl/dqm\.sv$')
    sources=("${packages[@]}" $modules "${sources[@]}")
  elif [[ $slices == netlist ]]; then
    [[ -f $slice_netlist ]] || fail "no slice netlist $slice_netlist"
    rename_vt $slice_netlist $work/dqm_slice.v
    sources+=($work/dqm_slice.v)
  else
    fail "SLICES must be netlist or rtl"
  fi
fi

# COMPILE
# Icarus reads the kit's specify blocks only to skip them, with one "sorry" line per ICG cell.
iverilog -g2012 -o $work/sim.vvp -s $(basename $bench .sv) $bench "${cell_models[@]}" "${sources[@]}" \
  > $work/compile.log 2>&1 || fail "Icarus stopped, see $work/compile.log: $(grep -m1 -i error $work/compile.log)"

# SIMULATE
timeout 600 vvp -n $work/sim.vvp > $work/sim.log 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation ran past 600 s"
grep -v '^known\|^data' $work/sim.log | grep -v '^$'
result=$(grep '^RESULT' $work/sim.log)
[[ -n $result ]] || fail "the simulation printed no result (exit $status), see $work/sim.log"
[[ $result =~ ^RESULT\ ([0-9]+)\ of\ ([0-9]+).*cycle\ (-?[0-9]+), ]] || fail "unparsed line: $result"
unknown=${BASH_REMATCH[1]}
controls=${BASH_REMATCH[2]}
ready_cycle=${BASH_REMATCH[3]}
seconds=$((SECONDS - started))

# VERDICT
figure="$unknown of $controls control outputs unknown after reset, ready at cycle $ready_cycle, $seconds s"
if [[ $level == dqm ]]; then
  figure="$figure, slices as $slices"
fi
if [[ $unknown -ne 0 || $ready_cycle -lt 0 ]]; then
  fail "$figure"
fi
echo "PASS x_after_reset $level: $figure"
