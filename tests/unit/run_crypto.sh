#!/usr/bin/env bash
# ============================================================================
# run_crypto.sh
# Runs the cipher engine, GHASH and keystream unit testbenches
# ============================================================================
# usage: tests/unit/run_crypto.sh [verilator|icarus]

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
simulator=${1:-verilator}
work=$(mktemp -d "${TMPDIR:-/tmp}/run_crypto.XXXXXX")
trap 'rm -rf "$work"' EXIT

unit=$root/tests/unit
rtl=$root/rtl
cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
gate="$rtl/cfg_clock_gate.sv $cells"

declare -A sources
sources[aes_engine_tb]="$gate $rtl/cfg_aes_engine.sv $unit/aes_engine_tb.sv"
sources[ghash_tb]="$rtl/cfg_pkg.sv $gate $rtl/cfg_ghash.sv $unit/ghash_tb.sv"
sources[keystream_tb]="$rtl/cfg_pkg.sv $gate $rtl/cfg_aes_engine.sv $rtl/cfg_keystream.sv $rtl/cfg_ghash.sv \
$unit/keystream_tb.sv"

passed=0
failed=0

for bench in aes_engine_tb ghash_tb keystream_tb; do
  build_log=$work/$bench.build.log
  log=$work/$bench.log
  case $simulator in
    verilator)
      verilator --binary --timing -Wno-fatal --timescale 1ns/1ps -j 2 --Mdir "$work/$bench" --top-module "$bench" \
        ${sources[$bench]} -o sim > "$build_log" 2>&1
      built=$?
      run=("$work/$bench/sim")
      ;;
    icarus)
      iverilog -g2012 -o "$work/$bench.vvp" -s "$bench" ${sources[$bench]} > "$build_log" 2>&1
      built=$?
      run=(vvp -n "$work/$bench.vvp")
      ;;
    *)
      echo "unknown simulator $simulator"
      exit 2
      ;;
  esac

  # a bench passes only if it ran to its own PASSED line
  if [ $built -ne 0 ]; then
    tail -n 20 "$build_log"
    status=1
  else
    "${run[@]}" > "$log" 2>&1
    status=$?
    grep -E "^FAIL|^$bench|Fatal|Error" "$log" | head -n 40
    grep -q "^$bench PASSED" "$log" || status=1
  fi

  if [ $status -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $bench"
  else
    failed=$((failed + 1))
    echo "FAIL $bench"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
