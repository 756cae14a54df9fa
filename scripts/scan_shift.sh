#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}
work=$build/scan
jobs=${NUM_CORES:-4}
mkdir -p "$work"

for tool in python3 yosys verilator; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "scan-sim: FAIL"; exit 1; }
done

# netlists
# a netlist given by PARTITION_NETLIST or TOP_NETLIST is taken as it is, else it is written from
# the level's final database
netlist() {
  local level=$1
  local given=$2
  if [ -n "$given" ]; then
    [ -f "$given" ] || { echo "scan: missing netlist $given" >&2; return 1; }
    echo "$given"
    return 0
  fi
  local database=$build/$level/6_final.odb
  [ -f "$database" ] || { echo "scan: missing $database" >&2; return 1; }
  command -v openroad >/dev/null || { echo "missing tool: openroad" >&2; return 1; }
  NETLIST_DB=$database NETLIST_OUT=$work/$level.v openroad -exit -no_init -threads "$jobs" scripts/write_netlist.tcl \
    > "$work/$level.netlist.log" 2>&1 || { tail -n 20 "$work/$level.netlist.log" >&2; return 1; }
  echo "$work/$level.v"
}
partition=$(netlist sampler_partition "${PARTITION_NETLIST:-}") || { echo "scan-sim: FAIL"; exit 1; }
top=$(netlist bohorok_tex "${TOP_NETLIST:-}") || { echo "scan-sim: FAIL"; exit 1; }
echo "scan: partition netlist $partition"
echo "scan: top netlist $top"

scripts/cell_models.sh "$work/cells.v" "$partition" "$top" || { echo "scan-sim: FAIL"; exit 1; }
common=(--models "$work/cells.v" --jobs "$jobs")
for model in tb/models/fakeram*.v; do
  common+=(--memory "$model")
done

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
python3 scripts/scan_shift.py --level sampler_partition --netlist "$partition" "${common[@]}" \
  --build "$work/sampler_partition"
count $? sampler_partition

python3 scripts/scan_shift.py --level bohorok_tex --netlist "$top" --netlist "$partition" "${common[@]}" \
  --build "$work/bohorok_tex"
count $? bohorok_tex

# the partition with one link rewired must fail, in its trace and in its simulation
python3 scripts/scan_shift.py --level sampler_partition --netlist "$partition" "${common[@]}" \
  --build "$work/rewired" --rewire > "$work/rewired.log" 2>&1
status=$?
cat "$work/rewired.log"
if [ $status -eq 1 ] && grep -q "^scan: sampler_partition FAIL$" "$work/rewired.log" \
   && grep -q "FAIL netlist: starts at scan_in\[2\]; simulation follows scan_in\[2\]" "$work/rewired.log"; then
  echo "scan: the rewired partition fails, as it must"
  count 0 rewired
else
  echo "scan: the rewired partition was not caught (exit $status)"
  count 1 rewired
fi

echo "scan: $passed passed, $failed failed"
if [ $failed -eq 0 ]; then
  echo "scan-sim: PASS"
  exit 0
fi
echo "scan-sim: FAIL (${misses[*]})"
exit 1
