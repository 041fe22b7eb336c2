#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh : shift through every scan chain of a layout
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
if [ $# -gt 0 ]; then
  source=$(realpath -m "$1")
fi
cd "$root"

build=${PDVC_BUILD:-build/pdvc24}
source=${source:-$build/place/placed.odb}
chains=${SCAN_CHAINS:-$build/place/scan_chains.txt}
work=${SCAN_DIR:-$build/scan}
limit=${SCAN_TIMEOUT:-600}
pdk=${PDK_ROOT:-/opt/pdk}
cells=$pdk/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

fail() {
  echo "scan shift: $*" >&2
  exit 1
}

for tool in laypnr poppy python3 timeout; do
  command -v "$tool" > /dev/null || fail "$tool is not on PATH"
done
for file in "$source" "$chains" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
  [ -s "$file" ] || fail "$file is missing or empty"
done

# The work folder is cleared, so a netlist given from inside it would go too
case "$(realpath -m "$source")" in
  "$(realpath -m "$work")"/*) fail "$source lies in $work, which each run clears" ;;
esac
rm -rf "$work"
mkdir -p "$work/kit"
started=$(date +%s%N)

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

case "$source" in
  *.odb)
    netlist=$work/pdvc.v
    PDVC_DATABASE=$source PDVC_NETLIST=$netlist laypnr -exit tools/scan_netlist.tcl \
      > "$work/netlist.log" 2>&1 || { tail -n 20 "$work/netlist.log"; fail "netlist not written from $source"; }
    [ -s "$netlist" ] || fail "no netlist written from $source"
    ;;
  *.v)
    netlist=$source
    ;;
  *)
    fail "$source is neither a database (.odb) nor a netlist (.v)"
    ;;
esac

# ----------------------------------------------------------------------------
# Chain lengths and flop count
# ----------------------------------------------------------------------------

# Every chain must be numbered without a gap, and every scan flop of the
# netlist must sit in exactly one chain, because the shift sees only the
# flops that are stitched. The spare flops (named spare_*) are the exception:
# they stay out of every chain, with their clocks tied, until a change uses
# them.
python3 - "$chains" "$netlist" "$work/scan_lengths.hex" <<'PYTHON'
import re
import sys

chains_path, netlist_path, lengths_path = sys.argv[1:4]
chain_count = 9

positions = {}
members = {}
for number, line in enumerate(open(chains_path), 1):
    if line.startswith("#") or not line.strip():
        continue
    fields = line.split()
    if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit():
        sys.exit(f"scan shift: {chains_path} line {number} unreadable: {line.strip()}")
    chain, position, name = int(fields[0]), int(fields[1]), fields[3].replace("\\", "")
    if chain >= chain_count:
        sys.exit(f"scan shift: {chains_path} line {number} names chain {chain}")
    if name in members:
        sys.exit(f"scan shift: {name} stands in chains {members[name][0]} and {chain}")
    members[name] = (chain, position)
    positions.setdefault(chain, []).append(position)

for chain in range(chain_count):
    found = sorted(positions.get(chain, []))
    if found != list(range(len(found))) or not found:
        sys.exit(f"scan shift: chain {chain} positions are not 0 to n-1 in {chains_path}")

scan_flops = set()
plain_flops = []
cell_line = re.compile(r"^\s*sky130_fd_sc_hd__(\w+?)_\d+\s+(\\\S+|\S+)\s*\(")
for line in open(netlist_path):
    match = cell_line.match(line)
    if not match:
        continue
    kind, name = match.groups()
    name = name.lstrip("\\")
    if kind.startswith(("sdf", "sedf")):
        scan_flops.add(name)
    elif re.fullmatch(r"e?df\w*", kind):
        plain_flops.append(name)

if plain_flops:
    sys.exit(f"scan shift: {len(plain_flops)} flops without scan, first {plain_flops[0]}")
spares = {name for name in scan_flops if name.startswith("spare_")}
outside = sorted(scan_flops - set(members) - spares)
missing = sorted(set(members) - scan_flops)
stitched = sorted(spares & set(members))
if outside:
    sys.exit(f"scan shift: {len(outside)} scan flops in no chain, first {outside[0]}")
if stitched:
    sys.exit(f"scan shift: {len(stitched)} spare flops in a chain, first {stitched[0]}")
if missing:
    sys.exit(f"scan shift: {len(missing)} chain members not in the netlist, first {missing[0]}")

with open(lengths_path, "w") as handle:
    handle.write(f"// Made by tools/scan_shift.sh from {chains_path}\n")
    for chain in range(chain_count):
        handle.write(f"{len(positions[chain]):x}\n")
print(f"scan shift: {len(scan_flops) - len(spares)} scan flops and {len(spares)} spare flops, chains of "
      + ", ".join(str(len(positions[chain])) for chain in range(chain_count)))
PYTHON

# ----------------------------------------------------------------------------
# Run-time copies of the kit's models
# ----------------------------------------------------------------------------

cp "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$work/kit/"
sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$sram_model" > "$work/kit/sram.v"
grep -q 'parameter VERBOSE = 0' "$work/kit/sram.v" || fail "SRAM model printout not turned off"

# ----------------------------------------------------------------------------
# Shift
# ----------------------------------------------------------------------------

# The kit's models give delay only to flops and latches. One unit there and
# none in the clock buffers and gates lets every flop capture before any Q
# moves, as the chains would after hold repair.
prepared=$(date +%s%N)
set +e
timeout "$limit" poppy sim --top pdvc_scan_tb --seed 1 --threads 2 --build-threads 2 \
  --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY=#1 \
  tb/pdvc_scan_tb.sv "$netlist" "$work/kit/sram.v" \
  -v "$work/kit/primitives.v" -v "$work/kit/sky130_fd_sc_hd.v" \
  "+lengths=$work/scan_lengths.hex" \
  > "$work/run.log" 2> "$work/messages.log"
code=$?
set -e
finished=$(date +%s%N)

grep -E '^(chain|MISMATCH|EARLY|SRAM|ERROR|SCAN)' "$work/run.log" || true

# An output known too early points at a constant scan input, named here
while read -r _ _ chain _ position _; do
  position=${position%:}
  ahead=$(awk -v c="$chain" -v p="$((position - 1))" '$1 == c && $2 == p { print $4 }' "$chains")
  behind=$(awk -v c="$chain" -v p="$position" '$1 == c && $2 == p { print $4 }' "$chains")
  echo "scan shift: chain $chain breaks between ${ahead:-scan_in[$chain]} and $behind, or is short" | tr -d '\\'
done < <(grep '^EARLY' "$work/run.log")

echo "scan shift: netlist and lengths $(( (prepared - started) / 1000000 )) ms," \
     "simulation $(( (finished - prepared) / 1000000 )) ms, simulator exit $code"

if [ "$code" = 124 ]; then
  fail "simulation stopped after $limit s"
fi
if [ "$code" != 0 ] || ! grep -qx 'SCAN PASS' "$work/run.log" || grep -q 'SCAN FAIL' "$work/run.log"; then
  fail "failed, see $work/run.log"
fi
echo "scan shift: passed"
