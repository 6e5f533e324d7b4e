#!/bin/sh
# Build and run the SPI slave and register file testbench with Verilator.
# Usage: tests/unit/host/run.sh [plusargs...], from the repository root.
set -e

build=${BUILD_DIR:-build/unit/host}
mkdir -p "$build"

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host -Mdir "$build" -o tb_host \
  rtl/olv_pkg.sv rtl/olv_clock_gate.sv rtl/olv_sync.sv rtl/olv_spi_slave.sv rtl/olv_regfile.sv \
  -f tests/models/kit_cells.f tests/unit/host/tb_host.sv > "$build.log" 2>&1 || {
  cat "$build.log"
  exit 1
}

"$build"/tb_host "$@" | tee "$build.run.log"
grep -q "^PASS tb_host" "$build.run.log"
