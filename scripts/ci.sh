#!/usr/bin/env bash
# runs every CI step even after a failure, and fails if any step failed
set -u
build=${BUILD:-build}
cores=${NUM_CORES:-4}
out=$build/ci
mkdir -p "$out"
passed=0
failed=0
summary=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name: $*"
  if "$@" > "$out/$name.log" 2>&1; then
    passed=$((passed + 1))
    summary+=("pass  $name  $((SECONDS - start)) s")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $name  $((SECONDS - start)) s  (log $out/$name.log)")
    tail -n 15 "$out/$name.log"
  fi
}

# locked limits
step lock signoff lock

# unit testbenches
step units make --no-print-directory unit-tests BUILD="$build" NUM_CORES="$cores"

# design, bench, coverage and mutants at both levels
step partition-bench signoff run signoff/sampler_partition.toml --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/signoff_partition"
step top-bench signoff run signoff/bohorok_tex.toml --only lock,design,bench,coverage,mutants -j "$cores" --out "$out/signoff_top"

# the partition through global placement
step flow make --no-print-directory ci-flow BUILD="$build" NUM_CORES="$cores"

# constraints and taps at each level: the placed partition, the synthesized top
step partition-early signoff run signoff/sampler_partition.toml --early "$build/sampler_partition/3_place.odb" -j "$cores" --out "$out/early_partition"
step top-early bash -c "make --no-print-directory synth-top BUILD='$build' NUM_CORES=$cores && signoff run signoff/bohorok_tex.toml --early '$build/bohorok_tex/1_synth.v' -j $cores --out '$out/early_top'"

# floorplan and scan targets of the placed partition
step floorplan env CHECK_DB="$build/sampler_partition/3_place.odb" openroad -exit -no_init -threads "$cores" scripts/check_floorplan.tcl

printf '%s\n' "${summary[@]}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
