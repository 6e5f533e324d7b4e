#!/bin/sh
# Build and run the MAC array and solver testbenches, from the repository root.
# Icarus is used because Verilator lets flops behind olv_clock_gate sample after the clock edge.
# RTL_DIR and MODEL_ROOT select other copies of rtl/ and model/ for the mutation checks.
set -e

build=${BUILD_DIR:-build/unit/solver}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"

MODEL_ROOT=${MODEL_ROOT:-.} python3 tests/unit/solver/gen_vectors.py --out "$build" > "$build/vectors.log"
cat "$build/vectors.log"
cases=$(sed -n 's/.*, \([0-9]*\) solver cases.*/\1/p' "$build/vectors.log")
passes=$(sed -n 's/^\([0-9]*\) MAC passes.*/\1/p' "$build/vectors.log")

status=0

MODEL_ROOT=${MODEL_ROOT:-.} python3 tests/unit/solver/check_accuracy.py | tee "$build/accuracy.log"
grep -q "^PASS check_accuracy" "$build/accuracy.log" || status=1

for columns in 5 6 7 8 9; do
  iverilog -g2012 -o "$build/mac$columns.vvp" \
    -P tb_mac_array.MAC_COLUMNS=$columns -P tb_mac_array.PASSES="$passes" \
    -P tb_mac_array.VECTORS="\"$build\"" \
    "$rtl"/olv_pkg.sv "$rtl"/olv_clock_gate.sv "$rtl"/olv_mac_array.sv \
    -f tests/models/kit_cells.f tests/unit/solver/tb_mac_array.sv
  vvp -n "$build/mac$columns.vvp" | tee "$build/mac$columns.run.log"
  grep -q "^PASS tb_mac_array" "$build/mac$columns.run.log" || status=1
done

iverilog -g2012 -o "$build/solver.vvp" \
  -P tb_solver.CASES="$cases" -P tb_solver.VECTORS="\"$build\"" \
  "$rtl"/olv_pkg.sv "$rtl"/olv_clock_gate.sv "$rtl"/olv_reciprocal.sv "$rtl"/olv_solver.sv \
  -f tests/models/kit_cells.f tests/unit/solver/tb_solver.sv
vvp -n "$build/solver.vvp" | tee "$build/solver.run.log"
grep -q "^PASS tb_solver" "$build/solver.run.log" || status=1

exit $status
