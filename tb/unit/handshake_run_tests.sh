#!/usr/bin/env bash
# Crossing FIFO reset handshake unit tests
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/rtl_lanes/handshake}
jobs=${JOBS:-2}
rtl=${RTL_DIR:-rtl}
mkdir -p "$build"
cd "$root"

sources=(tb/unit/handshake_tb.sv "$rtl/async_fifo.sv" "$rtl/clock_gate.sv" "$rtl/fifo_handshake.sv" "$rtl/sync_2ff.sv"
         "$rtl/reset_sync.sv" tb/unit/ring_cell_models.sv)
failed=0
passed=0

# Build the testbench with registers that start from random values
echo "unit: building handshake"
if ! timeout 600 verilator --binary --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
     --x-initial unique --x-assign unique --top-module handshake_tb -Mdir "$build" "${sources[@]}" \
     > "$build/build.log" 2>&1; then
  echo "unit: handshake FAILED to build, see $build/build.log"
  exit 1
fi

# Run one case; the last line must be the pass word
run_test() {
  local log="$build/run$(echo "$*" | tr ' +=' '_..').log"
  echo "unit: running handshake $*"
  if timeout 300 "$build/Vhandshake_tb" "$@" > "$log" 2>&1 && [ "$(grep -v '^-' "$log" | tail -1)" = "HANDSHAKE PASS" ]; then
    grep -v '^-' "$log" | grep -v "^HANDSHAKE PASS" | tail -2 | sed "s/^/  /"
    passed=$((passed + 1))
  else
    grep -E "ERROR|FAIL" "$log" | head -10 | sed "s/^/  /"
    echo "unit: handshake $* FAILED, see $log"
    failed=$((failed + 1))
  fi
}

# Lane and core, ring and core, each side the faster one in turn
for periods in "8138 904" "904 8138" "10000 904" "904 10000" "3000 2900"; do
  set -- $periods
  for seed in 1 2; do
    run_test +write_ps=$1 +read_ps=$2 +seed=$seed +verilator+seed+$seed +verilator+rand+reset+2
  done
done

echo "unit: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
