#!/bin/sh
# Build and run the MAC array and solver testbenches in Icarus and Verilator, from the repository root.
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

mac_sources="$rtl/olv_pkg.sv $rtl/olv_clock_gate.sv $rtl/olv_mac_array.sv"
solver_sources="$rtl/olv_pkg.sv $rtl/olv_clock_gate.sv $rtl/olv_reciprocal.sv $rtl/olv_solver.sv"
verilator_flags="--binary --timing --assert -j 2 -Wno-fatal -Wno-lint -Wno-style"

for columns in 5 6 7 8 9; do
  iverilog -g2012 -o "$build/mac$columns.vvp" \
    -P tb_mac_array.MAC_COLUMNS=$columns -P tb_mac_array.PASSES="$passes" \
    -P tb_mac_array.VECTORS="\"$build\"" \
    $mac_sources -f tests/models/kit_cells.f tests/unit/solver/tb_mac_array.sv
  vvp -n "$build/mac$columns.vvp" | tee "$build/mac$columns.icarus.log"
  grep -q "^PASS tb_mac_array" "$build/mac$columns.icarus.log" || status=1

  verilator $verilator_flags -GMAC_COLUMNS=$columns -GPASSES="$passes" -GVECTORS="\"$build\"" \
    --top-module tb_mac_array -Mdir "$build/mac$columns.obj" \
    $mac_sources -f tests/models/kit_cells.f tests/unit/solver/tb_mac_array.sv > "$build/mac$columns.build.log" 2>&1
  "$build/mac$columns.obj/Vtb_mac_array" | grep -v "^- " | tee "$build/mac$columns.verilator.log"
  grep -q "^PASS tb_mac_array" "$build/mac$columns.verilator.log" || status=1
done

iverilog -g2012 -o "$build/solver.vvp" \
  -P tb_solver.CASES="$cases" -P tb_solver.VECTORS="\"$build\"" \
  $solver_sources -f tests/models/kit_cells.f tests/unit/solver/tb_solver.sv
vvp -n "$build/solver.vvp" | tee "$build/solver.icarus.log"
grep -q "^PASS tb_solver" "$build/solver.icarus.log" || status=1

verilator $verilator_flags -GCASES="$cases" -GVECTORS="\"$build\"" \
  --top-module tb_solver -Mdir "$build/solver.obj" \
  $solver_sources -f tests/models/kit_cells.f tests/unit/solver/tb_solver.sv > "$build/solver.build.log" 2>&1
"$build/solver.obj/Vtb_solver" | grep -v "^- " | tee "$build/solver.verilator.log"
grep -q "^PASS tb_solver" "$build/solver.verilator.log" || status=1

exit $status
