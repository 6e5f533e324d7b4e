#!/bin/sh
# SPI slave, register file and chip wiring benches, each with its bad-input run. From the repository root.
set -e

build=${BUILD_DIR:-build/unit/host}
mkdir -p "$build"

# register benches
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb_host -Mdir "$build/host" -o tb_host \
  rtl/olv_pkg.sv rtl/olv_clock_gate.sv rtl/olv_sync.sv rtl/olv_spi_slave.sv rtl/olv_regfile.sv \
  -f tests/models/kit_cells.f tests/unit/host/tb_host.sv > "$build/host.log" 2>&1 || {
  cat "$build/host.log"
  exit 1
}

verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
  --top-module tb_chip_smoke -Mdir "$build/chip" -o tb_chip_smoke \
  rtl/olv_pkg.sv $(ls rtl/*.sv | grep -v olv_pkg) \
  -f tests/models/kit_cells.f -f tests/models/sram.f \
  "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_io/verilog/sg13g2_io.v \
  tests/unit/host/tb_chip_smoke.sv > "$build/chip.log" 2>&1 || {
  cat "$build/chip.log"
  exit 1
}

# good runs
"$build/host/tb_host" +seed=${SEED:-1} > "$build/host.run.log"
grep "checks\|FAIL\|PASS" "$build/host.run.log"
grep -q "^PASS tb_host" "$build/host.run.log"

"$build/chip/tb_chip_smoke" > "$build/chip.run.log"
grep "FAIL\|PASS" "$build/chip.run.log"
grep -q "^PASS tb_chip_smoke" "$build/chip.run.log"

# A flipped MOSI bit must be caught.
"$build/host/tb_host" +seed=${SEED:-1} +corrupt > "$build/host.corrupt.log"
grep -q "^FAIL tb_host" "$build/host.corrupt.log"
echo "bad input caught by tb_host"

"$build/chip/tb_chip_smoke" +corrupt > "$build/chip.corrupt.log"
grep -q "^FAIL tb_chip_smoke" "$build/chip.corrupt.log"
echo "bad input caught by tb_chip_smoke"
