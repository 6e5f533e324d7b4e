#!/bin/sh
# Top-level bench with the receiver's FRAME_PERIOD capture check, over frame timer restarts at the end of BISTs.
# From the repository root.
set -e

build=${BUILD_DIR:-build/unit/timer}
mkdir -p "$build"

# The check names signals inside the receiver, so it is compiled only here and never into the sign-off bench,
# which also runs on the netlists.
verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-ASSIGNIN -Wno-SPECIFYIGN -DPERIOD_CAPTURE_CHECK \
  --top-module olivinex_pe_tb -Mdir "$build/obj" -o bench \
  rtl/olv_pkg.sv $(ls rtl/*.sv | grep -v olv_pkg) \
  -f tests/models/kit_cells.f -f tests/models/sram.f \
  "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  tb/olivinex_pe_tb.sv > "$build/build.log" 2>&1 || {
  grep -B2 -A6 "%Error" "$build/build.log" | head -60
  exit 1
}

for seed in 3 8; do
  "$build/obj/bench" +test=bist_period +seed=$seed +period_ns=7.142857 > "$build/bist_period.$seed.log" 2>&1 || true
  grep "ERROR\|timer restarted\|FRAME_PERIOD taken\|BENCH" "$build/bist_period.$seed.log"
  tail -1 "$build/bist_period.$seed.log" | grep -q "^BENCH PASS"
done
