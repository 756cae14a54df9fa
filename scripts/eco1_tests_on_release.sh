#!/usr/bin/env bash
# the ECO's directed tests, run on release 1.1's RTL with the patched benches, must fail
set -u
cd "$(dirname "$0")/.."

build=$(realpath -m "${BUILD:-build}")
eco=$build/eco1
release_rtl=$(realpath -m "${RELEASE_RTL:-rtl}")
cores=${NUM_CORES:-4}
run_limit=${ECO1_TIMEOUT:-120}
work=$eco/on_release
tree=$work/src

for tool in verilator timeout python3 realpath; do
  command -v $tool >/dev/null || { echo "missing tool: $tool"; echo "eco1 tests on release: FAIL"; exit 1; }
done
for file in "$eco/src/patch.done" "$release_rtl/fp32_compare.sv" design.json; do
  [ -f "$file" ] || { echo "missing $file"; echo "eco1 tests on release: FAIL"; exit 1; }
done
echo "release RTL: $release_rtl"

# release RTL beside the patched tests
rm -rf "$work"
mkdir -p "$tree/tests"
cp -r "$release_rtl" "$tree/rtl"
cp -r "$eco/src/tb" "$tree/tb"
cp -r "$eco/src/tests/units" "$tree/tests/units"

expected=0
missed=()
expect() {
  if [ "$1" -eq 0 ]; then
    expected=$((expected + 1))
    echo "seen: $2"
  else
    missed+=("$2")
    echo "MISSED: $2"
  fi
}

# unit benches
BUILD=$work NUM_CORES=$cores UNIT_SOURCE_ROOT=$tree UNIT_BENCHES="depth_filter spine" scripts/unit_tests.sh \
  > "$work/units.log" 2>&1
units_status=$?
grep -E '^(pass|FAIL)  ' "$work/units.log"
[ "$units_status" -ne 0 ] && ! grep -q '^pass  ' "$work/units.log"
expect $? "every unit run fails"
for bench in depth_filter spine; do
  grep -q "^$bench: built in" "$work/units.log"
  expect $? "$bench builds"
done
for log in "$work"/units/depth_filter/depth_filter_*.log; do
  line=$(grep -E '^depth_filter: denormal cases [0-9]+, [0-9]+ failed$' "$log")
  echo "$(basename "$log"): ${line:-no count of denormal cases}"
  [[ $line =~ cases\ ([0-9]+),\ ([1-9][0-9]*)\ failed ]] && [ "${BASH_REMATCH[1]}" -eq 640 ]
  expect $? "$(basename "$log" .log) fails denormal cases"
done
for log in "$work"/units/spine/spine_*.log; do
  grep -m1 'ID reads' "$log"
  grep -q 'ID reads 42545801, expected 4254_5802' "$log"
  expect $? "$(basename "$log" .log) fails the ID read"
done

# top-level bench
files=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') || files=
obj=$work/top/obj
mkdir -p "$work/top"
(cd "$tree" && timeout 900 verilator --binary --timing -j "$cores" --Mdir "$obj" --top-module bohorok_tex_tb -o bench \
   --timescale 1ns/1ps --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
   tb/models/*.v tests/units/models/ICGx1_ASAP7_75t_L.v $files) > "$work/top/build.log" 2>&1
expect $? "top-level bench builds"
log=$work/top/denormals.log
(cd "$tree" && timeout "$run_limit" "$obj/bench" +test=denormals +period_ns=0.8889) > "$log" 2>&1
status=$?
grep -m3 'ERROR' "$log"
grep -E '^(denormals|run denormals):' "$log"
[ "$status" -eq 0 ] && grep -q '^BENCH FAIL$' "$log" && ! grep -q '^BENCH PASS$' "$log"
expect $? "test=denormals ends with BENCH FAIL"
grep -q '^denormals: 640 cases' "$log"
expect $? "test=denormals offers every case"
grep -q 'ID: register 000 reads 42545801, expected 42545802' "$log"
expect $? "test=denormals fails the ID read"
grep -q 'result for tag .*: visibility' "$log"
expect $? "test=denormals fails denormal results"

if [ "${#missed[@]}" -ne 0 ]; then
  echo "eco1 tests on release: FAIL, ${#missed[@]} expectations missed"
  exit 1
fi
echo "eco1 tests on release: PASS, $expected expected failures seen"
