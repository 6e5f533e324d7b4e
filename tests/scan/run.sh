#!/bin/sh
# Scan shift simulation of a placed or routed database in Verilator, and two damaged inputs that must fail.
# From the repository root. SCAN_DB names the database, SCAN_CHAINS its chain order, SCAN_BUILD the work folder.

python=${PYTHON:-python3}
database=${SCAN_DB:-build/olivinex_pe/final.odb}
chains=${SCAN_CHAINS:-$(dirname "$database")/scan_chains.json}
build=${SCAN_BUILD:-build/scan}
threads=${NUM_CORES:-2}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
srams="$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# The C++ of 100,000 cells takes most of the build, and -O0 cuts the build from 10 to 4 minutes.
compile() {
  folder=$1
  netlist=$2
  verilator --binary --timing -j "$threads" -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
    -DFUNCTIONAL -I"$build" --top-module tb_scan --Mdir "$folder/obj" -o sim \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    tests/scan/tb_scan.sv "$netlist" "$build/cells.v" tests/scan/models.v $srams > "$folder/compile.log" 2>&1 \
    || { grep "%Error" "$folder/compile.log" | head -20; echo "SCAN FAIL: $netlist does not compile"; exit 1; }
}

# run one chain order; the verdict line is printed
simulate() {
  binary=$1
  order=$2
  log=$3
  "$binary" +order="$order" > "$log" 2>&1
  grep "^chain\|^capture\|^mismatch" "$log" | head -8 | sed "s|^|  |"
  grep "^SCAN" "$log" || echo "SCAN FAIL: no verdict in $log"
  grep -q "^SCAN PASS" "$log"
}

# A damaged input must fail on a mismatch, not on a crash.
caught() {
  if grep -q "^SCAN FAIL: [0-9]* mismatches" "$2"; then
    echo "caught"
  else
    echo "NOT CAUGHT: $1"
    status=1
  fi
}

status=0
rm -rf "$build"
mkdir -p "$build/stitched" "$build/swapped"

for file in "$database" "$chains"; do
  if [ ! -f "$file" ]; then
    echo "SCAN FAIL: no $file"
    exit 1
  fi
done

# netlist, cell models and probes
SCAN_DB=$database SCAN_NETLIST=$build/netlist.v openroad -no_init -exit -log "$build/netlist.log" \
  tests/scan/write_netlist.tcl > /dev/null || { echo "SCAN FAIL: no netlist from $database"; exit 1; }
TMPDIR=/tmp yosys -q -l "$build/cells.log" -p "read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib;
  read_liberty -ignore_miss_func $kit/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib;
  write_verilog -noattr $build/cells.v" || { echo "SCAN FAIL: no cell models"; exit 1; }
$python tests/scan/chains.py probes "$build/netlist.v" "$build/probes.vh" || exit 1

# the stitched netlist
echo "== $database"
$python tests/scan/chains.py order "$chains" "$build/netlist.v" "$build/stitched/order.txt" || exit 1
compile "$build/stitched" "$build/netlist.v"
simulate "$build/stitched/obj/sim" "$build/stitched/order.txt" "$build/stitched/run.log" || status=1

# A chain order one flop short must fail.
echo "== chain order one flop short"
$python tests/scan/chains.py shorten "$chains" "$build/stitched/shortened.json" 2 || exit 1
$python tests/scan/chains.py order "$build/stitched/shortened.json" "$build/netlist.v" "$build/stitched/shortened.txt" || exit 1
simulate "$build/stitched/obj/sim" "$build/stitched/shortened.txt" "$build/stitched/shortened.log"
caught "the chain order one flop short passes" "$build/stitched/shortened.log"

# A netlist with two scan data inputs exchanged must fail.
echo "== two scan data inputs exchanged"
$python tests/scan/chains.py swap "$chains" "$build/netlist.v" "$build/swapped/netlist.v" 1 || exit 1
compile "$build/swapped" "$build/swapped/netlist.v"
simulate "$build/swapped/obj/sim" "$build/stitched/order.txt" "$build/swapped/run.log"
caught "the netlist with exchanged scan inputs passes" "$build/swapped/run.log"

if [ $status -eq 0 ]; then
  echo "SCAN SIMULATION PASSED"
else
  echo "SCAN SIMULATION FAILED"
fi
exit $status
