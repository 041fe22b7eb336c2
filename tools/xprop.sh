#!/usr/bin/env bash
# ============================================================================
# xprop.sh : four-state workload run checking outputs for X
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=${1:-tests/cases}
pdk=${PDK_ROOT:-/opt/pdk}
cycles=${XPROP_CYCLES:-2000}
work=${BUILD_DIR:-$root/build}/xprop
design=${PDVC_DESIGN:-design.json}
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design")
mapfile -t bench < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["files"]))' "$design")
bench_top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' "$design")
cells=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

rm -rf "$work"
mkdir -p "$work"

# The kit's SRAM model prints every access unless VERBOSE is cleared.
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" > "$work/sram_model.v"

# Registers and SRAM words start unknown, so any state that reaches an
# output before it is written shows as X.
start=$(date +%s%N)
set +e
poppy sim --top "$bench_top" --seed 1 --threads 1 --build-threads 2 --timescale 1ns/1ps \
  -DFUNCTIONAL -DUNIT_DELAY=#0 \
  "${bench[@]}" "${rtl[@]}" "$work/sram_model.v" -v "$cells/primitives.v" -v "$cells/sky130_fd_sc_hd.v" \
  "+case=workload" "+cases=$cases" "+cycles=$cycles" "+period_ns=$period" \
  > "$work/run.log" 2> "$work/messages.log"
code=$?
set -e
finish=$(date +%s%N)
echo "xprop: $cycles cycles in $(( (finish - start) / 1000000 )) ms, simulator exit $code"

grep -E '^(MISMATCH|ERROR|BENCH|cycles|ring)' "$work/run.log" | head -20 || true
last=$(tail -1 "$work/run.log")
if [ "$code" != 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$work/run.log"; then
  echo "xprop: failed, see $work/run.log"
  exit 1
fi
echo "xprop: passed"
