#!/bin/sh
# Build and run the field model testbench for each MAC_COLUMNS given, with
# Verilator, or with Icarus when SIM=icarus.
# Usage: tests/unit/field/run.sh [columns...], from the repository root.
set -e

build=${BUILD_DIR:-build/unit/field}
rtl=${RTL_DIR:-rtl}
sim=${SIM:-verilator}
mkdir -p "$build"
columns=${*:-"5 6 7 8 9"}
status=0
# the committed schedule package must match its generator
python3 -m model.gen_field_layer "$build/olv_field_layer.sv"
cmp -s "$build/olv_field_layer.sv" "$rtl/olv_field_layer.sv" || {
  echo "FAIL $rtl/olv_field_layer.sv differs from model/gen_field_layer.py output"
  exit 1
}

sources="$rtl/olv_pkg.sv $rtl/olv_clock_gate.sv $rtl/olv_sine_table.sv $rtl/olv_sincos.sv
  $rtl/olv_decay_interp.sv $rtl/olv_field_layer.sv $rtl/olv_field_model.sv"
cells="$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog"

for count in $columns; do
  dir="$build/$sim-c$count"
  mkdir -p "$dir"
  if [ "$sim" = icarus ]; then
    iverilog -g2012 -o "$dir/tb_field_model.vvp" -s tb_field_model -P tb_field_model.MAC_COLUMNS="$count" \
      $sources "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" tests/unit/field/tb_field_model.sv \
      > "$dir.log" 2>&1 || {
      cat "$dir.log"
      exit 1
    }
    bench="vvp -n $dir/tb_field_model.vvp"
  else
    verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      -GMAC_COLUMNS="$count" --top-module tb_field_model -Mdir "$dir" -o tb_field_model \
      $sources -f tests/models/kit_cells.f tests/unit/field/tb_field_model.sv > "$dir.log" 2>&1 || {
      cat "$dir.log"
      exit 1
    }
    bench="$dir/tb_field_model"
  fi
  for table in default random; do
    vectors="$dir/vectors_$table.txt"
    python3 -m tests.unit.field.gen_vectors "$vectors" "$count" "$count" "$table"
    $bench +vectors="$vectors" | tee "$dir/run_$table.log"
    grep -q "^PASS tb_field_model" "$dir/run_$table.log" || status=1
  done
done
exit $status
