#!/usr/bin/env bash
# Build the top-level testbench once and run one plusargs set: tb/run.sh RUN [SEED]
set -euo pipefail

run=${1:?usage: tb/run.sh RUN [SEED]}
seed=${2:-1}
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BENCH_BUILD:-$root/build/bench}
cells=$FLOW_HOME/platforms/asap7/verilog
mkdir -p "$build/kit"
cd "$root"

# Known cases of the reference model on its own
if [ "$run" = selftest ]; then
  verilator --binary -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style --top-module fru_model_selftest \
    -Mdir "$build/selftest" -o Vselftest model/fru_model.sv model/fru_model_selftest.sv > "$build/selftest.build.log" 2>&1 \
    || { grep -A4 "^%Error" "$build/selftest.build.log" | head -40; exit 1; }
  "$build/selftest/Vselftest" | tee "$build/selftest.log"
  grep -qx 'SELFTEST PASS' "$build/selftest.log"
  exit
fi

# Every RTL file must be on the list, or the bench would test a stale design
missing=0
for file in $(find rtl -name '*.sv' | sort); do
  if ! grep -qx "$file" tb/files.f; then
    echo "tb/files.f does not list $file" >&2
    missing=1
  fi
done
[ "$missing" -eq 0 ] || exit 1

# The kit's SRAM models OR a write into the old word; simulate plain writes instead
for ram in fakeram_256x64 fakeram_256x128 fakeram7_256x256; do
  sed 's/(wd_in) | (mem\[addr_in\])/wd_in/' "$cells/$ram.v" > "$build/kit/$ram.v"
done
kit=("$cells/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/stdcell/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
     "$build/kit/fakeram_256x64.v" "$build/kit/fakeram_256x128.v" "$build/kit/fakeram7_256x256.v")

# Rebuild only when a source changed, one build at a time
exec 9> "$build/build.lock"
flock 9
stamp=$build/obj/Vfru_tb
sources=$(cat tb/files.f)
if [ ! -x "$stamp" ] || [ -n "$(find $sources tb/run.sh -newer "$stamp" 2>/dev/null)" ]; then
  verilator --binary --timing -j 2 --threads 1 -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
    --x-assign unique --x-initial unique \
    --top-module fru_tb -Mdir "$build/obj" -o Vfru_tb \
    -f tb/files.f "${kit[@]}" > "$build/build.log" 2>&1 || { grep -A4 "^%Error" "$build/build.log" | head -60; exit 1; }
fi
flock -u 9

log=$build/$run.$seed.log
"$stamp" +verilator+rand+reset+2 +verilator+seed+"$seed" +test="$run" +seed="$seed" +period_ns=0.7407 | tee "$log"
last=$(grep '^BENCH ' "$log" | tail -1 || true)
[ "$last" = "BENCH PASS" ] && ! grep -q '^BENCH FAIL' "$log"
