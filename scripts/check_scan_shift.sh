#!/bin/bash
cd "$(dirname "$0")/.."

level=$1
design=${2:-build/$level/3_place.odb}
slice_design=${SLICE_DESIGN:-build/dqm_slice/3_place.odb}
work=build/checks/scan_shift/$level
started=$SECONDS

fail() {
  echo "FAIL scan_shift $level: $1"
  exit 1
}

# INPUTS
case $level in
  dqm_slice) top=0 ;;
  dqm) top=1 ;;
  *) fail "usage: scripts/check_scan_shift.sh dqm_slice|dqm [DATABASE.odb|NETLIST.v]" ;;
esac
for tool in iverilog vvp python3; do
  command -v $tool >/dev/null || fail "$tool is not on PATH"
done
# The kit's combinational models serve as they are. Its registers change with no delay, which
# behind the routed top's tree let a register take its neighbour's new value, so the project's own
# register models with a clock-to-output delay stand in for them.
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
cell_models=(
  $models/asap7sc7p5t_AO_RVT_TT_201020.v
  $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v
  $models/asap7sc7p5t_OA_RVT_TT_201020.v
  tests/seq_models.sv
  $models/asap7sc7p5t_SIMPLE_RVT_TT_201020.v
  $models/empty.v
)
for model in "${cell_models[@]}"; do
  [[ -f $model ]] || fail "no cell model $model"
done
mkdir -p $work
rm -f $work/*.v $work/*.vvp $work/*.log $work/chains.txt

# NETLISTS
# A database is written out as Verilog first. The kit ships models of its RVT cells only, so the
# copy that is simulated names the RVT twin of every LVT and SLVT cell.
netlist() {
  local source=$1 name=$2
  [[ -f $source ]] || fail "no design $source"
  if [[ $source == *.odb ]]; then
    command -v openroad >/dev/null || fail "openroad is not on PATH"
    echo "read_db $source; write_verilog $work/$name.written.v" > $work/write_$name.tcl
    openroad -no_init -no_splash -exit $work/write_$name.tcl > $work/write_$name.log 2>&1 \
      || fail "openroad could not write a netlist from $source, see $work/write_$name.log"
    source=$work/$name.written.v
  fi
  sed -E 's/(_ASAP7_75t_)(L|SL)\b/\1R/g' $source > $work/$name.v
}
netlist $design $level
netlists=($work/$level.v)
sources=(tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_128x64.sv)
if [[ $level == dqm ]]; then
  netlist $slice_design dqm_slice
  netlists+=($work/dqm_slice.v)
  # Icarus reads no initial block in a package, so a run-time copy of the fault package drops it.
  awk '/^  initial begin/ {skip = 1} !skip {print} skip && /^  end$/ {skip = 0}' \
    tb/dqm_link_fault_pkg.sv > $work/dqm_link_fault_pkg.v
  sources+=($work/dqm_link_fault_pkg.v tb/macros/fakeram7_2048x39.sv)
fi

# CHAINS
python3 scripts/scan_chains.py $level "${netlists[@]}" > $work/chains.txt
traced=$?
cat $work/chains.txt
grep -q '^chain ' $work/chains.txt || fail "no chain traced from scan_in to scan_out"
plusargs=$(awk '$1 == "chain" {printf "+length%d=%d +inversions%d=%d ", $2, $3, $2, $4}' $work/chains.txt)

# SIMULATE
# scan_en and test_mode stay at 1 for the whole run, which opens every clock gate.
iverilog -g2012 -P scan_shift_tb.TOP=$top -o $work/shift.vvp -s scan_shift_tb tests/scan_shift_tb.sv \
  "${cell_models[@]}" "${sources[@]}" "${netlists[@]}" > $work/compile.log 2>&1 \
  || fail "Icarus stopped, see $work/compile.log: $(grep -m1 -i error $work/compile.log)"
timeout 600 vvp -n $work/shift.vvp $plusargs > $work/shift.log 2>&1
status=$?
[[ $status -eq 124 ]] && fail "simulation ran past 600 s"
grep -q '^RESULT' $work/shift.log || fail "the simulation printed no result (exit $status), see $work/shift.log"

# VERDICT
# A chain passes when every bit that it shifts out matches, with no unknown value.
chains=0
passed=0
flops=0
longest=0
while read -r _ chain _ length _ inversions _ compared _ mismatches _ unknown _ first; do
  chains=$((chains + 1))
  flops=$((flops + length))
  ((length > longest)) && longest=$length
  if ((length > 0 && compared > 0 && mismatches == 0 && unknown == 0)); then
    passed=$((passed + 1))
  elif ((length <= 0)); then
    echo "chain $chain: not traced from scan_in to scan_out"
  else
    echo "chain $chain: $length flops, $mismatches of $compared bits wrong, $unknown unknown, first at edge $first"
  fi
done < <(grep '^CHAIN' $work/shift.log)
expected=$((top ? 40 : 8))
seconds=$((SECONDS - started))
figure="$passed of $expected chains shift correctly, $flops flops, longest $longest, $seconds s"
if ((traced != 0 || passed != expected || chains != expected)); then
  fail "$figure"
fi
echo "PASS scan_shift $level: $figure"
