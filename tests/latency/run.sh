#!/usr/bin/env bash
# Fabric-to-line-buffer write latency of u_slice_0 and u_slice_3: tests/latency/run.sh [LIMIT]
set -euo pipefail

limit=${1:-6}
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/latency
cells=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build/kit"
cd "$root"

# The kit's SRAM models OR a write into the old word; simulate plain writes instead
for ram in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$cells/$ram.v" > "$build/kit/$ram.v.new"
  cmp -s "$build/kit/$ram.v.new" "$build/kit/$ram.v" && rm "$build/kit/$ram.v.new" || mv "$build/kit/$ram.v.new" "$build/kit/$ram.v"
done
if grep -q 'mem\[addr_in\] <= (wd_in) |' "$build/kit/fakeram_256x128.v"; then
  echo "the SRAM model correction did not apply" >&2
  exit 1
fi

shopt -s nullglob
sources=(rtl/common/fru_pkg.sv)
for file in rtl/common/*.sv rtl/slice/*.sv rtl/top/*.sv; do
  [ "$file" = rtl/common/fru_pkg.sv ] || sources+=("$file")
done
sources+=(tests/latency/latency_tb.sv)
kit=("$cells/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
     "$build/kit/fakeram_256x64.v" "$build/kit/fakeram_256x128.v" "$build/kit/fakeram7_256x256.v")

# Rebuild only when a source changed
binary=$build/obj/Vlatency_tb
if [ ! -x "$binary" ] || [ -n "$(find "${sources[@]}" "${kit[@]}" tests/latency/run.sh -newer "$binary")" ]; then
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module latency_tb -Mdir "$build/obj" -o Vlatency_tb \
    "${sources[@]}" "${kit[@]}" > "$build/build.log" 2>&1 || { grep -A4 "^%Error" "$build/build.log" | head -40; exit 1; }
fi

# A crash, a time-out or a missing case fails as well as a latency over the limit
log=$build/run.$limit.log
status=0
"$binary" +verilator+rand+reset+2 +verilator+seed+1 +limit="$limit" > "$log" 2>&1 || status=$?
grep -E '^(LATENCY|note)' "$log" || true
[ "$status" -eq 0 ] || { echo "simulation exited with status $status (log: build/latency/run.$limit.log)" >&2; exit 1; }
awk -v limit="$limit" '
  /^LATENCY slice [03] (sof|ordinary): [0-9]+ cycles$/ { cases[$3 " " $4]++; if ($5 + 0 > limit) over++ }
  END { exit !(length(cases) == 4 && !over) }
' "$log" && tail -5 "$log" | grep -q "^LATENCY PASS limit $limit cycles$"
