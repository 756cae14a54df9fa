#!/usr/bin/env bash
# lookups_per_cycle over several draws of the sustained workload's footprints: builds the
# top-level bench with Verilator at each REGROUP_DEPTH of DEPTHS and runs +test=workload at each
# seed of SEEDS. Seed 0 leaves the bench's generator as it is, which is the draw that the
# sign-off bench run judges. Prints one line a run and, for each depth, the lowest, median and
# highest figure and the number of draws below 0.99, and writes them to $BUILD/workload_draws/.
# Fails on a missing tool or file, a depth that cannot be set, a build error, a crash, a
# time-out, or a run whose last line is not BENCH PASS or that lacks its FIGURE or counters line.
set -u
cd "$(dirname "$0")/.."

build=${BUILD:-build}/workload_draws
cores=${NUM_CORES:-4}
rtl=${RTL_DIR:-rtl}
depths=${DEPTHS:-15}
seeds=${SEEDS:-$(seq -s ' ' 0 31)}
run_limit=${RUN_TIMEOUT:-120}
target=0.99
mkdir -p "$build"

for tool in verilator timeout python3; do
  command -v "$tool" >/dev/null || { echo "workload-draws: missing tool: $tool"; exit 1; }
done
verilator --version | grep -q '^Verilator 5\.' || { echo "workload-draws: Verilator 5 required"; exit 1; }

# the design's and the bench's files, in design.json's order
files=$(python3 -c '
import json, sys
d = json.load(open("design.json"))
print(" ".join(d["files"] + d["bench"]["files"]))
') || { echo "workload-draws: design.json unreadable"; exit 1; }
models="tb/models/fakeram7_256x32.v tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v tests/units/models/ICGx1_ASAP7_75t_L.v"

table=$build/draws.csv
summary=$build/summary.txt
echo "depth,seed,lookups_per_cycle,line_misses" > "$table"
: > "$summary"
failed=0

for depth in $depths; do
  case $depth in
    '' | *[!0-9]*) echo "workload-draws: depth '$depth' is not a number"; exit 1 ;;
  esac
  work=$build/depth_$depth
  mkdir -p "$work/rtl"
  sources=""
  for file in $files; do
    case $file in
      rtl/*) file=$rtl/${file#rtl/} ;;
    esac
    [ -f "$file" ] || { echo "workload-draws: missing $file"; exit 1; }
    if [ "$(basename "$file")" = sampler_partition.sv ]; then
      # the depth is a parameter of the partition, below the bench's top
      count=$(grep -cE '^  parameter int REGROUP_DEPTH = [0-9]+$' "$file")
      [ "$count" -eq 1 ] || { echo "workload-draws: REGROUP_DEPTH not found once in $file"; exit 1; }
      sed -E "s/^  parameter int REGROUP_DEPTH = [0-9]+$/  parameter int REGROUP_DEPTH = $depth/" "$file" > "$work/rtl/sampler_partition.sv"
      file=$work/rtl/sampler_partition.sv
    fi
    sources="$sources $file"
  done
  for file in $models; do
    [ -f "$file" ] || { echo "workload-draws: missing $file"; exit 1; }
  done

  start=$SECONDS
  if ! timeout 1200 verilator --binary --timing -j "$cores" --Mdir "$work/obj" --top-module bohorok_tex_tb \
       -o bench --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style \
       -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -Itb -I"$rtl" \
       $models $sources > "$work/build.log" 2>&1; then
    echo "workload-draws: depth $depth: build failed (log $work/build.log)"
    tail -n 20 "$work/build.log"
    exit 1
  fi
  echo "depth $depth: built in $((SECONDS - start)) s"

  # runs side by side, one core each
  printf '%s\n' $seeds | xargs -P "$cores" -I{} sh -c \
    "timeout $run_limit '$work/obj/bench' +test=workload +seed={} +period_ns=0.8889 > '$work/seed_{}.log' 2>&1; echo \$? > '$work/seed_{}.rc'"

  values=""
  for seed in $seeds; do
    log=$work/seed_$seed.log
    status=$(cat "$work/seed_$seed.rc" 2>/dev/null || echo missing)
    figure=$(sed -nE 's/^FIGURE lookups_per_cycle ([0-9.]+)$/\1/p' "$log" 2>/dev/null)
    misses=$(sed -nE 's/^counters workload: .* line misses ([0-9]+) .*$/\1/p' "$log" 2>/dev/null)
    verdict=""
    if [ "$status" != 0 ]; then
      verdict="exit status $status"
    elif [ "$(grep -v '^- ' "$log" | tail -n 1)" != "BENCH PASS" ]; then
      # Verilator's own report lines, which start with '- ', follow the bench's last line
      verdict="last line is not BENCH PASS"
    elif grep -qE 'BENCH FAIL|%Error|%Fatal' "$log"; then
      verdict="failure reported"
    elif [ -z "$figure" ] || [ "$(echo "$figure" | wc -l)" -ne 1 ]; then
      verdict="no single FIGURE lookups_per_cycle line"
    elif [ -z "$misses" ] || [ "$(echo "$misses" | wc -l)" -ne 1 ]; then
      verdict="no single counters line"
    fi
    if [ -n "$verdict" ]; then
      echo "depth $depth seed $seed: $verdict (log $log)"
      failed=$((failed + 1))
      continue
    fi
    echo "depth $depth seed $seed: $figure lookups a cycle, $misses line misses"
    echo "$depth,$seed,$figure,$misses" >> "$table"
    values="$values $figure"
  done
  [ -n "$values" ] || { echo "workload-draws: depth $depth: no run gave a figure"; exit 1; }
  python3 - "$depth" "$target" $values >> "$summary" <<'EOF'
import statistics, sys
depth, target = sys.argv[1], float(sys.argv[2])
v = sorted(float(x) for x in sys.argv[3:])
below = sum(1 for x in v if x < target)
print(f"depth {depth}: {len(v)} draws, lowest {v[0]:.4f}, median {statistics.median(v):.4f}, "
      f"highest {v[-1]:.4f}, {below} below {target}")
EOF
done

cat "$summary"
echo "table: $table"
if [ "$failed" -ne 0 ]; then
  echo "workload-draws: FAIL ($failed runs failed)"
  exit 1
fi
echo "workload-draws: done"
