#!/bin/sh
# Each engine check must fail once on a bad input: a pose port loading in the wrong phase, a gain shifted by
# one bit in the gatherer, and one pose byte changed in a good trace.
build=${BUILD_DIR:-build/unit/engine}/bad
rm -rf "$build"
mkdir -p "$build/phase/rtl" "$build/gain/rtl"
status=0

cp rtl/*.sv "$build/phase/rtl/"
sed -i "s/assign load_phase = divider == 2'd2;/assign load_phase = divider == 2'd3;/" "$build/phase/rtl/olv_pose_tx.sv"
if BUILD_DIR="$build/phase" RTL_DIR="$build/phase/rtl" tests/unit/engine/run.sh 6 > "$build/phase.log" 2>&1; then
  echo "FAIL pose port in the wrong phase was not caught"
  status=1
else
  echo "ok   pose port in the wrong phase: $(grep -c "Assertion failed\|ERROR port changed" "$build/phase/pose_tx/run.log") errors"
fi

cp rtl/*.sv "$build/gain/rtl/"
sed -i "s/assign scaled = 19'(product >>> 14);/assign scaled = 19'(product >>> 13);/" "$build/gain/rtl/olv_window_gather.sv"
if BUILD_DIR="$build/gain" RTL_DIR="$build/gain/rtl" tests/unit/engine/run.sh 6 > "$build/gain.log" 2>&1; then
  echo "FAIL gain shift of 13 was not caught"
  status=1
else
  echo "ok   gain shift of 13: $(grep -c '^FAIL' "$build/gain.log") failing cases"
fi

good=${BUILD_DIR:-build/unit/engine}/c6
mkdir -p "$build/byte/c6/centre"
cp "$good/centre/trace.txt" "$build/byte/c6/centre/"
awk '$1 == "Q" && !done { $3 = ($3 + 1) % 256; done = 1 } { print }' "$good/centre/trace.txt" > "$build/byte/c6/centre/trace.txt"
if python3 -c "
import sys
from tests.unit.engine.engine_cases import check_case
sys.exit(1 if check_case('$build/byte/c6/centre', 'centre', 6) else 0)"; then
  echo "FAIL changed pose byte was not caught"
  status=1
else
  echo "ok   changed pose byte"
fi
exit $status
