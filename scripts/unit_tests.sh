#!/usr/bin/env bash
# builds every unit testbench in tests/units with Verilator and runs it with a few seeds;
# fails on a missing tool or file, a build error, a crash, a time-out or a missing pass line
set -u
cd "$(dirname "$0")/.."

# another tree of rtl/, tb/ and tests/units/ (a patched copy) can stand in for the checkout
if [ -n "${UNIT_SOURCE_ROOT:-}" ]; then
  case ${BUILD:-build} in
    /*) ;;
    *) echo "UNIT_SOURCE_ROOT needs an absolute BUILD"; exit 1 ;;
  esac
  cd "$UNIT_SOURCE_ROOT" || exit 1
fi

build=${BUILD:-build}/units
cores=${NUM_CORES:-4}
rtl=${RTL_DIR:-rtl}
benches=${UNIT_BENCHES:-tap_expander page_translator depth_filter regroup_buffer texel_cache texel_path sampler_partition spine sram_clock register_crossing}
run_limit=${UNIT_TIMEOUT:-120}
mkdir -p "$build"

command -v verilator >/dev/null || { echo "missing tool: verilator"; exit 1; }
command -v timeout >/dev/null || { echo "missing tool: timeout"; exit 1; }
verilator --version | grep -q '^Verilator 5\.' || { echo "Verilator 5 required: $(verilator --version)"; exit 1; }

# source lists
icg=tests/units/models/ICGx1_ASAP7_75t_L.v
cache_rtl="$rtl/texel_cache.sv $rtl/fill_beat_queue.sv $rtl/sram_256x64.sv $rtl/sram_32x46.sv tb/models/fakeram_256x64.v tb/models/fakeram_32x46.v"
translator_rtl="$rtl/page_translator.sv $rtl/sram_256x32.sv tb/models/fakeram7_256x32.v"

sources() {
  local common="$rtl/bohorok_pkg.sv $rtl/clock_gate.sv $icg"
  case $1 in
    tap_expander) echo "$common $rtl/tap_expander.sv $rtl/fp32_to_fixed.sv" ;;
    page_translator) echo "$common $translator_rtl" ;;
    depth_filter) echo "$common $rtl/depth_filter.sv $rtl/fp32_compare.sv" ;;
    regroup_buffer) echo "$common $rtl/regroup_buffer.sv tests/units/regroup_harness.sv" ;;
    texel_cache) echo "$common $cache_rtl" ;;
    texel_path) echo "$common $rtl/regroup_buffer.sv $cache_rtl tests/units/texel_path_harness.sv" ;;
    sampler_partition) echo "$common $rtl/sampler_partition.sv $rtl/tap_expander.sv $rtl/fp32_to_fixed.sv $translator_rtl" \
      "$rtl/regroup_buffer.sv $cache_rtl $rtl/depth_filter.sv $rtl/fp32_compare.sv" ;;
    spine) echo "$common $rtl/request_input.sv $rtl/result_collector.sv $rtl/fill_return.sv $rtl/register_port.sv" \
      "$rtl/register_file.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv $rtl/l2_miss_arbiter.sv $rtl/l2_pagetable_cache.sv" \
      "$rtl/sram_256x128.sv tb/models/fakeram_256x128.v" ;;
    sram_clock) echo "$common $rtl/sram_256x64.sv tb/models/fakeram_256x64.v" ;;
    register_crossing) echo "$common $rtl/register_port.sv $rtl/register_file.sv $rtl/reset_sync.sv $rtl/sync_2ff.sv" ;;
    *) return 1 ;;
  esac
}

# runs of each bench, plusargs of one run joined by commas
# the benches without a seed argument take Verilator's own seed for $urandom
runs() {
  local seeds="1 2 3 4 5"
  local seed
  for seed in $seeds; do
    case $1 in
      regroup_buffer | texel_path | sram_clock) echo "+seed=$seed,+verilator+seed+$seed" ;;
      texel_cache) echo "+scenario=all,+seed=$seed,+verilator+seed+$seed" ;;
      *) echo "+verilator+seed+$seed" ;;
    esac
  done
  if [ "$1" = texel_cache ]; then
    echo "+scenario=reuse,+seed=6 +scenario=victim,+seed=7 +scenario=queued,+seed=8 +scenario=fresh,+seed=9"
  fi
}

passed=0
failed=0
summary=()

record() {
  if [ "$1" = pass ]; then
    passed=$((passed + 1))
    summary+=("pass  $2")
  else
    failed=$((failed + 1))
    summary+=("FAIL  $2")
  fi
}

for bench in $benches; do
  files=$(sources "$bench") || { echo "unknown bench: $bench"; record fail "$bench (unknown)"; continue; }
  files="$files tests/units/${bench}_tb.sv"
  work=$build/$bench
  mkdir -p "$work"

  missing=0
  for file in $files; do
    [ -f "$file" ] || { echo "$bench: missing $file"; missing=1; }
  done
  if [ "$missing" -ne 0 ]; then
    record fail "$bench (missing source)"
    continue
  fi

  # an unknown value, such as SRAM read data in a cycle without a read, becomes seed-dependent
  # garbage rather than zero, so data captured in the wrong cycle is seen
  start=$SECONDS
  if ! timeout 900 verilator --binary --timing -j "$cores" --Mdir "$work/obj" --top-module "${bench}_tb" \
       -o "${bench}_tb" --timescale 1ns/1ps --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
       $files > "$work/build.log" 2>&1; then
    echo "$bench: build failed (log $work/build.log)"
    tail -n 20 "$work/build.log"
    record fail "$bench build"
    continue
  fi
  echo "$bench: built in $((SECONDS - start)) s"

  for run in $(runs "$bench"); do
    plusargs=${run//,/ }
    name=$bench$(echo "$run" | tr -s '+=,' '_')
    log=$work/$name.log
    start=$SECONDS
    timeout "$run_limit" "$work/obj/${bench}_tb" $plusargs > "$log" 2>&1
    status=$?
    verdict=pass
    if [ "$status" -eq 124 ]; then
      verdict="time-out after $run_limit s"
    elif [ "$status" -ne 0 ]; then
      verdict="exit status $status"
    elif grep -qE '\bFAIL\b|%Error|%Fatal' "$log"; then
      verdict="failure reported"
    elif ! grep -qE '^(BENCH PASS|TEST PASS)$' "$log"; then
      verdict="no pass line"
    elif grep -qE '^[a-z_]+: [0-9]+ passed, [0-9]+ failed$' "$log" && ! grep -qE '^[a-z_]+: [1-9][0-9]* passed, 0 failed$' "$log"; then
      verdict="count line shows a failure or no check"
    fi
    if [ "$verdict" = pass ]; then
      record pass "$name  $((SECONDS - start)) s"
    else
      echo "$name: $verdict (log $log)"
      grep -E '\bFAIL\b|%Error|%Fatal' "$log" | head -n 10
      record fail "$name  $((SECONDS - start)) s  $verdict"
    fi
  done
done

printf '%s\n' "${summary[@]}"
echo "units: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
