#!/bin/sh
# Fit engine testbench at several MAC_COLUMNS, from the repository root.
# Usage: tests/unit/engine/run.sh [columns...]
set -e

build=${BUILD_DIR:-build/unit/engine}
rtl=${RTL_DIR:-rtl}
columns=${*:-"5 6 9"}
status=0

mkdir -p "$build/pose_tx"
verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style --top-module tb_pose_tx \
  -Mdir "$build/pose_tx/obj" $rtl/olv_pose_tx.sv tests/unit/engine/tb_pose_tx.sv > "$build/pose_tx/build.log" 2>&1 || {
  cat "$build/pose_tx/build.log"
  exit 1
}
"$build/pose_tx/obj/Vtb_pose_tx" > "$build/pose_tx/run.log" 2>&1 || true
grep "ERROR\|PASS\|FAIL\|failed" "$build/pose_tx/run.log" | head -5
grep -q "^PASS tb_pose_tx" "$build/pose_tx/run.log" || status=1

for count in $columns; do
  dir="$build/c$count"
  mkdir -p "$dir"
  verilator --binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style \
    -GMAC_COLUMNS="$count" --top-module tb_fit_engine -Mdir "$dir/obj" -o tb_fit_engine \
    $rtl/olv_pkg.sv $rtl/olv_clock_gate.sv $rtl/olv_sine_table.sv $rtl/olv_sincos.sv \
    $rtl/olv_decay_interp.sv $rtl/olv_field_layer.sv $rtl/olv_field_model.sv \
    $rtl/olv_mac_array.sv $rtl/olv_reciprocal.sv $rtl/olv_solver.sv \
    $rtl/olv_window_gather.sv $rtl/olv_fit_seq.sv $rtl/olv_fit_engine.sv $rtl/olv_pose_tx.sv \
    -f tests/models/kit_cells.f tests/unit/engine/tb_fit_engine.sv > "$dir/build.log" 2>&1 || {
    cat "$dir/build.log"
    exit 1
  }
  python3 -m tests.unit.engine.engine_cases write "$dir" "$count"
  for case in $(ls -d "$dir"/*/ | grep -v obj); do
    "$dir/obj/tb_fit_engine" +case="${case%/}" > "${case%/}/run.log" 2>&1 || {
      cat "${case%/}/run.log"
      status=1
    }
  done
  python3 -m tests.unit.engine.engine_cases check "$dir" "$count" || status=1
done
exit $status
