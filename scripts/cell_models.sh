#!/usr/bin/env bash
set -eu
cd "$(dirname "$0")/.."

output=$1
shift
[ $# -gt 0 ] || { echo "cell models: no netlist given"; exit 1; }
command -v yosys >/dev/null || { echo "missing tool: yosys"; exit 1; }
for netlist in "$@"; do
  [ -f "$netlist" ] || { echo "cell models: missing netlist $netlist"; exit 1; }
done
library=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
mkdir -p "$(dirname "$output")"

# logic and flops from the Liberty functions
# the kit's Verilog models cover RVT only and build flops from UDPs, which Verilator does not
# read. these models load their state by nonblocking assignment, so a flop behind clock buffers
# still takes the old value of the flop before it.
script=$output.ys
: > "$script"
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
               OA_${vt}_TT_nldm_211120.lib.gz SIMPLE_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib; do
    [ -f "$library/asap7sc7p5t_$group" ] || { echo "cell models: missing $library/asap7sc7p5t_$group"; exit 1; }
    echo "read_liberty -ignore_miss_func $library/asap7sc7p5t_$group" >> "$script"
  done
done
echo "write_verilog -noattr $output.liberty.v" >> "$script"
yosys -q -s "$script" > "$output.yosys.log" 2>&1 || { tail -n 20 "$output.yosys.log"; exit 1; }

# the clock gates, whose Liberty has a state table that yosys leaves out. every size that the
# netlists use (the flow sizes the memories' gates up) takes the ICGx1 model under its own name.
cat "$output.liberty.v" tests/units/models/ICGx1_ASAP7_75t_L.v > "$output.new"
cat "$@" | grep -oE '\bICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\b' | sort -u | while read -r cell; do
  grep -q "^module $cell\b" "$output.new" || sed "s/^module ICGx1_ASAP7_75t_L\b/module $cell/" tests/units/models/ICGx1_ASAP7_75t_L.v >> "$output.new"
done

# physical cells without pins
cat "$@" | sed -nE 's/^ *([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+) +[^ ]+ +\(\);$/\1/p' | sort -u | while read -r cell; do
  grep -q "^module $cell\b" "$output.new" || printf 'module %s;\nendmodule\n' "$cell" >> "$output.new"
done
mv "$output.new" "$output"
