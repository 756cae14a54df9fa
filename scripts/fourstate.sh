#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=$build/fourstate

# netlists
# Icarus cannot elaborate the RTL (packed array parameters, variable selects into packed arrays
# of vectors), so the synthesized netlists are simulated with cell models instead
partition=${PARTITION_SYNTH_NETLIST:-$build/sampler_partition/1_synth.v}
top=${TOP_SYNTH_NETLIST:-$build/bohorok_tex/1_synth.v}
run_limit=${FOURSTATE_TIMEOUT:-600}
mkdir -p "$work"

for tool in iverilog vvp yosys perl timeout; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "fourstate-sim: FAIL"; exit 1; }
done
for netlist in "$partition" "$top"; do
  [ -f "$netlist" ] || { echo "fourstate: missing netlist $netlist"; echo "fourstate-sim: FAIL"; exit 1; }
done
echo "fourstate: partition netlist $partition"
echo "fourstate: top netlist $top"

scripts/cell_models.sh "$work/cells.v" "$partition" "$top" || { echo "fourstate-sim: FAIL"; exit 1; }

# one level, compiled and run, with the bench's verdict
simulate() {
  local name=$1
  local define=$2
  shift 2
  local log=$work/$name.log
  if ! iverilog -g2012 $define -o "$work/$name.vvp" -s fourstate_tb tests/fourstate/fourstate_tb.sv "$@" \
       "$work/cells.v" tb/models/fakeram*.v > "$work/$name.build.log" 2>&1; then
    tail -n 20 "$work/$name.build.log"
    echo "fourstate: $name does not compile"
    return 2
  fi
  timeout "$run_limit" vvp -n "$work/$name.vvp" > "$log" 2>&1
  local status=$?
  cat "$log"
  if [ $status -ne 0 ]; then
    echo "fourstate: $name simulation ended with $status"
    return 2
  fi
  grep -q "^fourstate: PASS$" "$log" && return 0
  grep -q "^fourstate: FAIL$" "$log" && return 1
  echo "fourstate: $name gave no verdict"
  return 2
}

passed=0
failed=0
misses=()
count() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    misses+=("$2")
  fi
}

# both levels
echo "== sampler_partition"
simulate sampler_partition "" "$partition"
count $? sampler_partition

echo "== bohorok_tex"
simulate bohorok_tex -DFOURSTATE_TOP "$top" "$partition"
count $? bohorok_tex

# the partition with its lk_credit register unreset must fail
echo "== sampler_partition, lk_credit without reset"
if perl -0p tests/cases/fourstate_lk_credit_unreset.pl "$partition" > "$work/unreset.v"; then
  simulate unreset "" "$work/unreset.v"
  status=$?
  if [ $status -eq 1 ] && grep -q "^fourstate: lk_credit is x in cycle 0 after reset$" "$work/unreset.log"; then
    echo "fourstate: the unreset register is caught, as it must be"
    count 0 unreset
  else
    echo "fourstate: the unreset register was not caught"
    count 1 unreset
  fi
else
  count 1 unreset
fi

echo "fourstate: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "fourstate-sim: PASS"
  exit 0
fi
echo "fourstate-sim: FAIL (${misses[*]})"
exit 1
