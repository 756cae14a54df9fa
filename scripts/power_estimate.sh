#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

level=${POWER_LEVEL:-sampler_partition}
build=${BUILD:-build}
db=${POWER_DB:-$build/$level/4_cts.odb}
out=${POWER_OUT:-$build/power_estimate}
source_dir=${POWER_SOURCE:-.}
min_share=${POWER_MIN_SHARE:-5}
cores=${NUM_CORES:-4}
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}

fail() {
  echo "power-estimate: $*"
  echo "power-estimate: FAIL"
  exit 1
}

for tool in verilator openroad python3 sha1sum; do
  command -v $tool >/dev/null || fail "missing tool $tool"
done
case $level in
  sampler_partition) scope=bohorok_tex_tb/dut/u_part_sw ;;
  bohorok_tex) scope=bohorok_tex_tb/dut ;;
  *) fail "unknown level $level" ;;
esac
[ -f "$db" ] || fail "missing database $db"
[ -f "$source_dir/design.json" ] || fail "missing $source_dir/design.json"

# workload run
# the bench is simulated once a source tree and rebuilt only when a source changes
json() {
  python3 -c "import json, sys; design = json.load(open(sys.argv[1])); print($1)" "$source_dir/design.json"
}
files=$(json '" ".join(design["bench"]["files"] + design["files"])')
clocks=$(json '" ".join(clock["port"] + " " + str(clock["period_ns"]) for clock in design["clocks"])')
period=$(json '[clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk"][0]')
models=$(ls "$source_dir"/tb/models/*.v)
sources="$models tests/units/models/ICGx1_ASAP7_75t_L.v tests/power/dump.sv"
work=$out/workload
mkdir -p "$work"
stamp=$( { (cd "$source_dir" && sha1sum $files); sha1sum $sources tests/power/dump.vlt scripts/power_vcd.py; verilator --version; } | sha1sum)
if [ ! -f "$work/workload.vcd" ] || [ "$(cat "$work/stamp" 2>/dev/null)" != "$stamp" ]; then
  rm -f "$work/stamp" "$work/workload.vcd"
  echo "power-estimate: simulating the workload on $source_dir"
  verilator --binary --timing --trace-vcd -j "$cores" --Mdir "$work/obj" --top-module bohorok_tex_tb -o bench \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
    tests/power/dump.vlt $(for file in $files; do echo "$source_dir/$file"; done) $sources \
    > "$work/build.log" 2>&1 || { tail -n 20 "$work/build.log"; fail "the bench does not build"; }
  "$work/obj/bench" +verilator+seed+1 +test=workload +period_ns=$period +power_vcd="$work/raw.vcd" \
    > "$work/run.log" 2>&1
  grep -q '^BENCH PASS' "$work/run.log" || { tail -n 20 "$work/run.log"; fail "the workload run did not pass"; }
  python3 scripts/power_vcd.py "$work/raw.vcd" "$work/workload.vcd" "$work/activity.txt" > "$work/macro_clocks.txt" \
    || fail "cannot rewrite $work/raw.vcd"
  rm -f "$work/raw.vcd"
  echo "$stamp" > "$work/stamp"
fi
cat "$work/macro_clocks.txt"

# stated macro power
macro_mw=$(python3 -c '
import sys, tomllib
limits = tomllib.load(open(sys.argv[1], "rb"))
print(" ".join(f"{master} {mw}" for master, mw in limits.get("power", {}).get("macro_mw", {}).items()))' \
  signoff/$level.limits.toml) || fail "cannot read signoff/$level.limits.toml"

# the partitions at the top count with the estimate of the partition's final database,
# which is the one that the top instantiates
partition_mw=${POWER_PARTITION_MW:-0}
if [ "$level" = bohorok_tex ] && [ -z "${POWER_PARTITION_MW:-}" ]; then
  partition_db=$(dirname "$db")/../sampler_partition/6_final.odb
  POWER_LEVEL=sampler_partition POWER_DB=$partition_db "$0" || fail "no estimate of the partition"
  partition_mw=$(sed -n 's/.* total \([0-9.]*\) mW.*/\1/p' "$out/sampler_partition/6_final.summary")
  [ -n "$partition_mw" ] || fail "cannot read the partition's estimate"
fi

# estimate
reports=$out/$level
stage=$(basename "$db" .odb)
mkdir -p "$reports"
rm -f "$reports/$stage.summary"
env DESIGN=$level STAGE_IN=$db BUILD_DIR=$(dirname "$db") PROJECT_DIR=$PWD POWER_REPORTS=$reports \
  POWER_SCOPE=$scope POWER_VCD=$work/workload.vcd POWER_TABLE=$work/activity.txt POWER_CLOCKS="$clocks" POWER_MACRO_MW="$macro_mw" \
  POWER_PARTITION_MW=$partition_mw \
  openroad -exit -no_init -threads "$cores" scripts/power_estimate.tcl > "$reports/$stage.log" 2>&1 \
  || { tail -n 20 "$reports/$stage.log"; fail "openroad failed on $db"; }
summary=$(cat "$reports/$stage.summary" 2>/dev/null)
echo "$summary"
cat "$reports/$stage.macro_clocks"

# checks
pattern='annotated ([0-9]+) of ([0-9]+) pins \(([0-9.]+) %\), [0-9]+ of [0-9]+ registers matched, ([0-9]+) key pins unannotated'
[[ $summary =~ $pattern ]] || fail "cannot parse $reports/$stage.summary"
share=${BASH_REMATCH[3]}
unannotated=${BASH_REMATCH[4]}
if [ "$unannotated" -ne 0 ]; then
  head -n 5 "$reports/$stage.unannotated"
  fail "$unannotated clock gate outputs or macro enables have no activity from the workload"
fi
python3 -c "import sys; sys.exit(float(sys.argv[1]) < float(sys.argv[2]))" "$share" "$min_share" \
  || fail "$share % of pins annotated, below $min_share %"
echo "power-estimate: PASS"
