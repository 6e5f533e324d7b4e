#!/bin/sh
# Receiver, clock/reset and memory benches, then every check on its bad input, from the repository root.
set -e

build=${BUILD_DIR:-build/unit/infra}
mkdir -p "$build"
build=$(cd "$build" && pwd)

make -C tests/unit/infra BUILD="$build" all > "$build/all.log" 2>&1 || {
  cat "$build/all.log"
  exit 1
}
grep -E "^(PASS|FAIL)" "$build/all.log"
make -C tests/unit/infra BUILD="$build" bad
