#!/bin/sh
# Four-state reset check in Icarus: the synthesized netlist, the RTL, and a damaged netlist that must fail.
# From the repository root. NETLIST overrides the netlist, BUILD_DIR the work folder.

python=${PYTHON:-python3}
netlist=${NETLIST:-build/olivinex_pe/1_synth.v}
build=${BUILD_DIR:-build/reset_x}
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models="$kit/sg13g2_stdcell/verilog/sg13g2_udp.v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
  $kit/sg13g2_io/verilog/sg13g2_io.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v
  $kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v"

# register whose reset the damaged netlist loses
damaged=u_fit_engine.u_seq.pass_busy

# compile and run one case into its folder; the verdict line is printed
simulate() {
  folder=$1
  shift
  if ! iverilog -g2012 -gno-assertions -DFUNCTIONAL -I "$folder" -s tb_reset_x -o "$folder/sim.vvp" \
      tests/reset_x/tb_reset_x.sv "$@" $models > "$folder/compile.log" 2>&1; then
    grep -v "sorry\|warning" "$folder/compile.log" | head -20
    echo "RESET-X FAIL: $folder does not compile"
    return 2
  fi
  vvp -n "$folder/sim.vvp" > "$folder/run.log" 2>&1
  grep "^RESET-X" "$folder/run.log" || echo "RESET-X FAIL: no verdict in $folder/run.log"
  grep -q "^RESET-X PASS" "$folder/run.log"
}

status=0
rm -rf "$build"
mkdir -p "$build/netlist" "$build/rtl" "$build/fault"

if [ ! -f "$netlist" ]; then
  echo "RESET-X FAIL: no netlist at $netlist"
  exit 1
fi

# synthesized netlist
echo "== netlist $netlist"
$python tests/reset_x/probes.py netlist "$netlist" "$build/netlist/probes.vh" || exit 1
simulate "$build/netlist" "$netlist" || status=1

# RTL, with the concurrent assertions that Icarus cannot parse taken out of a copy
echo "== RTL"
$python tests/reset_x/probes.py rtl "$build/rtl/probes.vh" || exit 1
sources=""
for file in $($python -c "import json; print(' '.join(json.load(open('design.json'))['files']))"); do
  if grep -q "endproperty" "$file"; then
    sed '/^\s*property\b/,/^\s*endproperty\b/d; /^\s*assert property\s*(\s*\w*\s*)\s*;/d' "$file" \
      > "$build/rtl/$(basename "$file")"
    file="$build/rtl/$(basename "$file")"
  fi
  sources="$sources $file"
done
simulate "$build/rtl" $sources || status=1

# The damaged netlist must fail, and on the register that lost its reset.
echo "== netlist with the reset of $damaged tied off"
$python tests/reset_x/probes.py damage "$netlist" "$build/fault/damaged.v" "$damaged" || exit 1
cp "$build/netlist/probes.vh" "$build/fault/probes.vh"
if simulate "$build/fault" "$build/fault/damaged.v"; then
  echo "NOT CAUGHT: the damaged netlist passes"
  status=1
elif grep -q "^X in register u_core.$damaged " "$build/fault/run.log"; then
  echo "caught: $(grep -m1 "^X in register u_core.$damaged " "$build/fault/run.log")"
else
  echo "NOT CAUGHT: the damaged netlist fails, but not on u_core.$damaged"
  status=1
fi

exit $status
