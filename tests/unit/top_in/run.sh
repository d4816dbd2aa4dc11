#!/usr/bin/env bash
# Builds and runs the input-side unit bench; SEED and FRAMES may be set.
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/top_in"
binary="$build/obj/tb_top_in"
seed=${SEED:-1}
frames=${FRAMES:-6}

sources=(
  rtl/common/fru_pkg.sv
  rtl/common/fru_reset_sync.sv
  rtl/common/fru_sram_256x64.sv
  rtl/top/fru_map.sv
  rtl/top/fru_band.sv
  rtl/top/fru_fabric_rx.sv
  rtl/top/fru_dist.sv
  tests/unit/top_in/fakeram_256x64.sv
  tests/unit/top_in/tb_top_in.sv
)

mkdir -p "$build"
cd "$root"

# One compilation unit at -O1 builds faster than the split default and runs fast enough
if [[ ! -x "$binary" || -n "$(find "${sources[@]}" -newer "$binary")" ]]; then
  verilator --binary --timing -j 2 \
    -MAKEFLAGS "VM_PARALLEL_BUILDS=0 OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    -Wno-fatal -Wno-lint -Wno-style \
    --top-module tb_top_in -Mdir "$build/obj" -o tb_top_in \
    "${sources[@]}" > "$build/build.log" 2>&1 || {
    cat "$build/build.log"
    exit 1
  }
fi

"$binary" +verilator+seed+"$seed" +frames="$frames" | tee "$build/run.log"
grep -q '^1 passed, 0 failed$' "$build/run.log"
