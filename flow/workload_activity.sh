#!/bin/sh
# Activity of the chip over the workload's steady window, in Verilator, into the folder of the first argument.
# From the repository root. NUM_CORES bounds the threads of the two builds together.

python=${PYTHON:-python3}
out=${1:?usage: workload_activity.sh FOLDER}
threads=${NUM_CORES:-4}
build_jobs=$(( threads / 2 > 0 ? threads / 2 : 1 ))
kit=$PDK_ROOT/ihp-sg13g2/libs.ref

# The sign-off's workload run and period, as plusargs
workload=$($python -c "import tomllib; print(' '.join('+' + word for word in tomllib.load(open('signoff/olivinex_pe.toml', 'rb'))['power']['workload'].split(',')))") || exit 1
period=$($python -c "import json; print(next(clock['period_ns'] for clock in json.load(open('design.json'))['clocks'] if clock['port'] == 'clk_i'))") || exit 1
sources=$($python -c "import json; print(' '.join(json.load(open('design.json'))['files']))") || exit 1
models="tests/bench_starts/cells.sv -f tests/models/sram.f $kit/sg13g2_io/verilog/sg13g2_io.v"

# Verilator stops with an internal error in V3Localize when it traces the testbench, so the
# testbench only records the chip's pins, and the chip alone replays them with tracing on.
# Arrays and vectors are traced whole, since synthesis names flops after their bits.
compile() {
  name=$1
  shift
  mkdir -p "$out/$name"
  if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
      --x-initial unique --x-assign unique -DFUNCTIONAL -DUNIT_DELAY= -j "$build_jobs" -MAKEFLAGS "OPT_FAST=-O1" \
      --Mdir "$out/$name/obj" -o "$name" "$@" > "$out/$name/build.log" 2>&1; then
    grep -m 10 "%Error" "$out/$name/build.log"
    echo "WORKLOAD ACTIVITY FAILED: the $name bench does not build, see $out/$name/build.log"
    return 1
  fi
}

rm -rf "$out"
mkdir -p "$out"
compile record --top-module workload_record $models $sources tb/olivinex_pe_tb.sv flow/workload_record.sv &
record_build=$!
compile replay --trace-saif --trace-max-width 8192 --trace-max-array 4096 --top-module workload_replay \
  $models $sources flow/workload_replay.sv &
replay_build=$!
wait $record_build || exit 1
wait $replay_build || exit 1

# workload run, then its window
if ! timeout 900 "$out/record/obj/record" +verilator+seed+1 $workload +period_ns="$period" +pins_file="$out/pins.txt" \
    > "$out/record/run.log" 2>&1; then
  echo "WORKLOAD ACTIVITY FAILED: the workload run stopped, see $out/record/run.log"
  exit 1
fi
window=$($python flow/power_estimate.py window "$out/record/run.log") || { echo "$window"; exit 1; }
set -- $window
echo "workload: steady window $1 to $2 ns"

# replay over the window
if ! timeout 900 "$out/replay/obj/replay" +verilator+seed+1 +pins_file="$out/pins.txt" +outputs_file="$out/outputs.txt" \
    +activity_file="$out/activity.saif" +from_ns="$1" +to_ns="$2" > "$out/replay/run.log" 2>&1 \
    || ! grep -q "^WORKLOAD REPLAY DONE" "$out/replay/run.log"; then
  echo "WORKLOAD ACTIVITY FAILED: the replay stopped, see $out/replay/run.log"
  exit 1
fi
$python flow/power_estimate.py compare "$out/pins.txt" "$out/outputs.txt" "$out/record/run.log" || exit 1
$python flow/power_estimate.py table "$out/activity.saif" "$out/record/run.log" "$out/activity.txt" || exit 1
