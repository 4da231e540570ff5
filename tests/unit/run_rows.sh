#!/usr/bin/env bash
# ============================================================================
# run_rows.sh
# Unit tests of the row writer, mask store, scrubber and status
# ============================================================================
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build/unit_rows}
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
status=0

common=(
  "$root/rtl/cfg_pkg.sv"
  "$root/rtl/cfg_clock_gate.sv"
  "$root/rtl/cfg_sram_1r1w_128x64.sv"
  "$root/rtl/cfg_sram_sp_256x64.sv"
  "$root/sim/fakeram_256x64.sv"
  "$root/sim/fakeregfile_128x64.sv"
)

run_test() {
  local name=$1
  local unit=$2
  local directory=$build/$name

  mkdir -p "$directory"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      --timescale 1ns/1ps --top-module "$name" -Mdir "$directory" -o "$name" \
      "${common[@]}" "$cells" "$root/rtl/$unit.sv" "$root/tests/unit/$name.sv" \
      > "$directory/build.log" 2>&1; then
    echo "FAIL $name: build (see $directory/build.log)"
    status=1
    return
  fi

  if "$directory/$name" > "$directory/run.log" 2>&1; then
    echo "PASS $name"
  else
    echo "FAIL $name (see $directory/run.log)"
    status=1
  fi

  # +inject puts a fault into the stimulus, so the run must fail on a check
  "$directory/$name" +inject > "$directory/inject.log" 2>&1
  local result=$?
  local first_error
  first_error=$(grep -m1 '^ERROR' "$directory/inject.log")
  if [ "$result" -ne 0 ] && [ -n "$first_error" ]; then
    echo "PASS $name +inject: fault detected ($first_error)"
  else
    echo "FAIL $name +inject: the injected fault was not detected (see $directory/inject.log)"
    status=1
  fi
}

run_test rows_row_writer_tb cfg_row_writer
run_test rows_mask_store_tb cfg_mask_store
run_test rows_scrubber_tb   cfg_scrubber
run_test rows_status_tb     cfg_status

exit $status
