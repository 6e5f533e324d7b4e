#!/bin/bash
# Usage: synthesis_adders.sh SETTING OUT [MODULE]
#        synthesis_adders.sh chip NETLIST OUT
#        synthesis_adders.sh equiv OUT [MODULE]   (the netlist in OUT against the RTL)
#        synthesis_adders.sh fault OUT [MODULE]   (the same with one NAND turned into a NOR)
set -euo pipefail

runs=$(cd "$(dirname "$0")" && pwd)
root=$(dirname "$runs")
export FLOW_DIR=$root/flow PROJECT_ROOT=$root NUM_CORES=1

if [ "$1" = chip ]; then
  mkdir -p "$3"
  TIMING_TOP=olivinex_pe TIMING_NETLIST=$2 openroad -no_init -exit "$runs/synthesis_adders_timing.tcl" > "$3/timing.log" 2>&1
  python3 "$runs/synthesis_adders_report.py" "$3/timing.log" unbuffered repaired
  exit
fi

if [ "$1" = fault ]; then
  mkdir -p "$2/fault"
  awk '!done && /sg13g2_nand2_1/ { sub("sg13g2_nand2_1", "sg13g2_nor2_1"); done = 1 } { print }' \
    "$2/netlist.v" > "$2/fault/netlist.v"
  if "$0" equiv "$2/fault" "${3:-olv_field_model}"; then
    echo "fault case missed"
    exit 1
  fi
  echo "fault case caught"
  exit
fi

if [ "$1" = equiv ]; then
  module=${3:-olv_field_model}
  if [ "$module" = olv_field_model ]; then
    params="-G MAC_COLUMNS=5"; files="$(ls "$root"/rtl/*.sv | tr '\n' ' ')"
  else
    params=""; files="$runs/synthesis_adders_gradient.sv"
  fi
  EQUIV_TOP=$module EQUIV_OUT=$(realpath "$2") EQUIV_PARAMS=$params EQUIV_FILES=$files EQUIV_NETLIST=$(realpath "$2")/netlist.v \
    yosys -c "$runs/synthesis_adders_equiv.tcl" > "$2/equiv.log" 2>&1 && status=pass || status=fail
  grep "proven and" "$2/equiv_status.txt" || true
  echo "equivalence $status"
  [ $status = pass ]
  exit
fi

setting=$1
out=$(realpath -m "$2")
module=${3:-olv_field_model}
mkdir -p "$out"

# Settings
# dc2 -l keeps the rewriting but toggles its level updates.
generic_default="+strash;&get,-n;&fraig,-x;&put;scorr;dc2;dretime;strash;&get,-n;&dch,-f;&nf;&put"
generic_levels="+strash;&get,-n;&fraig,-x;&put;scorr;dc2,-l;dretime;strash;&get,-n;&dch,-f;&nf;&put"
choices=/usr/local/share/yosys/choices
export BLOCK_SYNTH_ARGS="" BLOCK_GENERIC_SCRIPT=""
unset BLOCK_OPERATIONS
case $setting in
  stock) ;;
  no_generic) BLOCK_SYNTH_ARGS=-noabc ;;
  no_generic_han_carlson) BLOCK_SYNTH_ARGS=-noabc; export BLOCK_OPERATIONS="-extra-map $choices/han-carlson.v" ;;
  no_generic_brent_kung) BLOCK_SYNTH_ARGS=-noabc; export BLOCK_OPERATIONS="" ;;
  dc2_levels) BLOCK_GENERIC_SCRIPT=$generic_levels ;;
  dc2_levels_brent_kung) BLOCK_GENERIC_SCRIPT=$generic_levels; export BLOCK_OPERATIONS="" ;;
  no_dc2) BLOCK_GENERIC_SCRIPT=$root/flow/abc_generic.script ;;
  no_dc2_han_carlson) BLOCK_GENERIC_SCRIPT=$root/flow/abc_generic.script; export BLOCK_OPERATIONS="-extra-map $choices/han-carlson.v" ;;
  default_script) BLOCK_GENERIC_SCRIPT=$generic_default ;;
  *) echo "unknown setting $setting" >&2; exit 1 ;;
esac

if [ "$module" = olv_field_model ]; then
  export BLOCK_PARAMS="-G MAC_COLUMNS=5" BLOCK_FILES="$(ls "$root"/rtl/*.sv | tr '\n' ' ')"
else
  export BLOCK_PARAMS="" BLOCK_FILES="$runs/synthesis_adders_gradient.sv"
fi
export BLOCK_TOP=$module BLOCK_OUT=$out
yosys -c "$runs/synthesis_adders_block.tcl" > "$out/yosys.log" 2>&1
TIMING_TOP=$module TIMING_NETLIST=$out/netlist.v openroad -no_init -exit "$runs/synthesis_adders_timing.tcl" > "$out/timing.log" 2>&1
python3 "$runs/synthesis_adders_report.py" "$out/timing.log"
