#!/usr/bin/env bash
# ============================================================================
# p_variants.sh : workload bench runs at 32 and 64 interpolation points
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
cases=${1:-tests/cases}
pdk=${PDK_ROOT:-/opt/pdk}
work=${BUILD_DIR:-$root/build}/p_variants
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# sources
mapfile -t rtl < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
mapfile -t bench < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))')
bench_top=$(python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])')

# The kick cycles come from the workload run's own plusargs entry.
read -r -a workload_args < <(python3 -c '
import json
runs = [r for r in json.load(open("design.json"))["bench"]["plusargs"] if r.split()[0] == "+case=workload"]
print(" ".join(runs[0].split()[1:]) if runs else "")')
models=(
  "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v"
  "$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v"
)
sram_model=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

status=0
for points in 32 64; do
  build=$work/p$points
  rm -rf "$build"
  mkdir -p "$build"

  # The default value is changed in a copy because the bench may not
  # override the design's parameters.
  sed -E "s/(parameter[[:space:]]+int[[:space:]]+INTERP_POINTS[[:space:]]*=[[:space:]]*)[0-9]+\b/\1$points/" \
    rtl/pdvc.sv > "$build/pdvc.sv"
  changed=$(diff rtl/pdvc.sv "$build/pdvc.sv" | grep -c '^>' || true)
  if [ "$changed" != 1 ]; then
    echo "p_variants: INTERP_POINTS default not found once in rtl/pdvc.sv ($changed lines changed)"
    exit 1
  fi

  # The kit's SRAM model prints every access unless VERBOSE is cleared.
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" > "$build/sram_model.v"

  sources=()
  for file in "${rtl[@]}"; do
    if [ "$file" = rtl/pdvc.sv ]; then
      sources+=("$build/pdvc.sv")
    else
      sources+=("$file")
    fi
  done

  start=$(date +%s%N)
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -DFUNCTIONAL -DUNIT_DELAY=#0 --timescale 1ns/1ps \
      --top-module "$bench_top" -Mdir "$build/obj" -o sim \
      "${bench[@]}" "${sources[@]}" "$build/sram_model.v" "${models[@]}" \
      > "$build/build.log" 2>&1; then
    echo "p_variants: P=$points build failed, see $build/build.log"
    status=1
    continue
  fi
  built=$(date +%s%N)

  "$build/obj/sim" "+case=workload_p$points" "${workload_args[@]}" "+cases=$cases" "+period_ns=$period" \
    > "$build/run.log" 2>&1 || true
  done_at=$(date +%s%N)
  echo "P=$points: build $(( (built - start) / 1000000 )) ms, run $(( (done_at - built) / 1000000 )) ms"

  grep -E '^(FIGURE|MISMATCH|ERROR|BENCH)' "$build/run.log" | head -20 || true
  last=$(grep -v '^- ' "$build/run.log" | tail -1)
  if [ "$last" != "BENCH PASS" ] || grep -q -e 'BENCH FAIL' -e '%Error' "$build/run.log"; then
    echo "p_variants: P=$points failed"
    status=1
  else
    echo "p_variants: P=$points passed"
  fi
done
exit $status
