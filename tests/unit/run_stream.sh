#!/usr/bin/env bash
# ============================================================================
# run_stream.sh
# Build and run the stream unit testbenches
# ============================================================================
# usage: tests/unit/run_stream.sh [--break] [test ...]
# --break runs each testbench on a corrupted expectation and passes only if
# every one of them then fails.

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=${STREAM_BUILD:-$root/build/unit_stream}
mode=normal
if [ "${1:-}" = "--break" ]; then
  mode=break
  shift
fi
tests=${*:-"encoder decomp pkt_proc staging chain"}

cells=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

mkdir -p "$work"
python3 "$root/tests/unit/stream_vectors.py" "$work/vectors" || exit 1

status=0
for name in $tests; do
  top=stream_${name}_tb
  units="$root/rtl/cfg_$name.sv"
  if [ "$name" = chain ]; then
    units="$root/rtl/cfg_pkt_proc.sv $root/rtl/cfg_decomp.sv $root/rtl/cfg_encoder.sv $root/rtl/cfg_staging.sv"
  fi
  verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
    --top-module "$top" -Mdir "$work/$name" \
    "$root/rtl/cfg_pkg.sv" \
    "$root/rtl/cfg_clock_gate.sv" "$cells" \
    "$root/rtl/cfg_sram_sp_256x64.sv" \
    "$root/sim/fakeram_256x64.sv" \
    $units \
    "$root/tests/unit/$top.sv" > "$work/$name.build.log" 2>&1
  if [ $? -ne 0 ]; then
    echo "FAIL $top (build, see $work/$name.build.log)"
    status=1
    continue
  fi

  plus="+vectors=$work/vectors"
  if [ $mode = break ]; then
    plus="$plus +break"
  fi
  "$work/$name/V$top" $plus > "$work/$name.log" 2>&1
  grep -E '^(PASS|FAIL)' "$work/$name.log" | tail -n 4

  passed=0
  grep -q "^PASS $top" "$work/$name.log" && passed=1
  if [ $mode = normal ] && [ $passed -ne 1 ]; then
    status=1
  fi
  if [ $mode = break ] && [ $passed -eq 1 ]; then
    echo "FAIL $top passed on a corrupted expectation"
    status=1
  fi
done

exit $status
