#!/bin/sh
# Line-buffer arbiter stress test. Usage: tests/unit/lb_arb/run.sh [seed ...]
# SLICE_DIR selects the slice sources and BUILD_DIR the build folder.
set -e

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$ROOT"
SLICE_DIR=${SLICE_DIR:-rtl/slice}
BUILD_DIR=${BUILD_DIR:-build/unit/lb_arb}
SEEDS=${*:-1 2 3}

mkdir -p "$BUILD_DIR"

verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module lb_arb_tb -j 2 -Mdir "$BUILD_DIR/obj" -o lb_arb_tb \
  -MAKEFLAGS "OPT_FAST=-O1 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  rtl/common/fru_pkg.sv \
  rtl/common/fru_sram_256x128.sv \
  rtl/common/fru_sram_256x64.sv \
  "$SLICE_DIR/fru_slice_in.sv" \
  "$SLICE_DIR/fru_lb_arb.sv" \
  "$SLICE_DIR/fru_lb.sv" \
  "$SLICE_DIR/fru_decim.sv" \
  tests/unit/lb_arb/bank_models.sv \
  tests/unit/lb_arb/lb_arb_tb.sv \
  > "$BUILD_DIR/build.log" 2>&1 || { cat "$BUILD_DIR/build.log"; exit 1; }

status=0
for seed in $SEEDS; do
  log="$BUILD_DIR/seed$seed.log"
  if "$BUILD_DIR/obj/lb_arb_tb" +seed="$seed" > "$log" 2>&1 && grep -q '^PASS' "$log"; then
    echo "seed $seed: PASS"
  else
    echo "seed $seed: FAIL (see $log)"
    grep -m 10 -E 'ERROR|FAIL|fatal|Fatal' "$log" || tail -n 5 "$log"
    status=1
  fi
done
exit $status
