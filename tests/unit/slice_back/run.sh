#!/bin/sh
# Slice back end unit test: builds with Verilator and runs a few seeds
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
build="$root/build/slice_back/unit"
seeds=${SEEDS:-"1 2"}

mkdir -p "$build"
cd "$root"

verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
  --top-module tb_slice_back --Mdir "$build" -j 2 --build-jobs 2 -CFLAGS -O1 \
  rtl/common/fru_pkg.sv \
  rtl/slice/fru_vfilt.sv \
  rtl/slice/fru_hfilt.sv \
  rtl/slice/fru_bilin.sv \
  rtl/slice/fru_fade.sv \
  rtl/slice/fru_slice_out.sv \
  rtl/slice/fru_slice_ctl.sv \
  tests/unit/slice_back/tb_slice_back.sv > "$build/build.log" 2>&1 || {
  tail -n 30 "$build/build.log"
  exit 1
}

for seed in $seeds; do
  "$build/Vtb_slice_back" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" > "$build/seed_$seed.log" 2>&1 || {
    tail -n 30 "$build/seed_$seed.log"
    echo "slice_back: FAIL (seed $seed)"
    exit 1
  }
  tail -n 2 "$build/seed_$seed.log"
done
echo "slice_back: PASS"
