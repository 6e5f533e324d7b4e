#!/bin/sh
# Build and run the chip-level wiring check with Verilator, from the repository root.
set -e

build=${BUILD_DIR:-build/unit/host_chip}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  --top-module tb_chip_smoke -Mdir "$build" -o tb_chip_smoke \
  rtl/olv_pkg.sv $(ls rtl/*.sv | grep -v olv_pkg) \
  -f tests/models/kit_cells.f -f tests/models/sram.f \
  "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  tests/unit/host/tb_chip_smoke.sv > "$build.log" 2>&1 || {
  cat "$build.log"
  exit 1
}

"$build"/tb_chip_smoke "$@" | tee "$build.run.log"
grep -q "^PASS tb_chip_smoke" "$build.run.log"
