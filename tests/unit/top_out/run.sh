#!/bin/sh
# Output side unit test: builds the benches with Verilator and runs them once
set -e

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
build=build/top_out/unit
seed=${SEED:-1}
mkdir -p "$build"

if ! verilator --binary --timing -j 2 --timescale 1ps/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module tb_top_out -Mdir "$build/obj" \
    rtl/common/fru_pkg.sv rtl/common/fru_sync.sv rtl/common/fru_reset_sync.sv rtl/common/fru_sram_256x256.sv \
    rtl/top/fru_regs.sv rtl/top/fru_seq.sv rtl/top/fru_merge.sv rtl/top/fru_outbuf.sv rtl/top/fru_disp_tx.sv \
    tests/unit/top_out/fakeram7_256x256.sv tests/unit/top_out/tb_regs.sv tests/unit/top_out/tb_seq.sv \
    tests/unit/top_out/tb_out.sv tests/unit/top_out/tb_top_out.sv > "$build/build.log" 2>&1; then
  cat "$build/build.log"
  exit 1
fi

"$build/obj/Vtb_top_out" +verilator+rand+reset+2 +verilator+seed+"$seed" | tee "$build/run.log"
grep -q "^tb_top_out: PASS" "$build/run.log"
