#!/usr/bin/env bash
# ============================================================================
# run_engines.sh
# Frame rate with two and three cipher engines, at slow and fast readbacks
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=${DESIGN:-design.json}
folder=${ENGINES_DIR:-build/engines}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"
if [ ! -f "$design" ]; then
  echo "run_engines.sh: $design not found" >&2
  exit 1
fi
if grep -q -v '^rtl/' rtl/files.f; then
  echo "run_engines.sh: rtl/files.f names a file outside rtl/" >&2
  exit 1
fi
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$design")

# The specification's bound on frame_interval x CIPHER_ENGINES
frame_bound=384
failed=0
runs=0

# Rows answer a readback request after a random 1 to 32 cycles (the
# workload's own latency), or after exactly 1 or 32 (+test=latency_bound):
# 1 is the fabric model's fastest answer, 32 the interface's RB_LATENCY.
latencies=("" "+test=latency_bound +latency=1" "+test=latency_bound +latency=32")

# The second stream spreads each cipher block's frames over every row
spread="$folder/spread_rows"
rm -rf "$spread"
python3 tests/engines/spread_rows_case.py "$spread" > "$folder/spread_rows.log" 2>&1 \
  || { cat "$folder/spread_rows.log"; exit 1; }

# run BUILD ENGINES PLUSARGS: one bench run, judged against the bound; sets
# interval to its frame_interval, or to an empty string when it failed
run() {
  local build=$1 engines=$2 plusargs=$3
  local name log last figures built
  name=$(echo "$plusargs" | tr -d '+' | tr ' =/' ',--')
  log="$build/run.$name.log"
  runs=$(( runs + 1 ))
  interval=""
  # shellcheck disable=SC2086
  "$build/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || true
  last=$(grep -m 1 '^BENCH FAIL' "$log" || grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^\s*$' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d ' ' -f 2- | tr '\n' ' ' || true)
  printf 'CIPHER_ENGINES=%d  %-75s  %s  %s\n' "$engines" "$plusargs" "$last" "$figures"

  # bench verdict, then the bound
  local value
  value=$(awk '$1 == "FIGURE" && $2 == "frame_interval" {print $3}' "$log")
  built=$(awk '$1 == "FIGURE" && $2 == "cipher_engines" {print $3}' "$log")
  if ! grep -q -x 'BENCH PASS' <<< "$last"; then
    failed=$(( failed + 1 ))
  elif [ -z "$value" ] || [ "$built" != "$engines" ]; then
    echo "run_engines.sh: no frame_interval figure, or cipher_engines ${built:-missing} in a build of $engines"
    failed=$(( failed + 1 ))
  elif awk -v interval="$value" -v engines="$engines" -v bound="$frame_bound" \
         'BEGIN { exit !(interval * engines > bound) }'; then
    awk -v interval="$value" -v engines="$engines" -v bound="$frame_bound" \
      'BEGIN { printf "run_engines.sh: frame_interval %s x %d engines = %.1f, above %d\n", interval, engines, interval * engines, bound }'
    failed=$(( failed + 1 ))
  else
    interval=$value
  fi
}

# ============================================================================
# Builds and runs
# ============================================================================
for engines in 2 3; do
  build="$folder/engines_$engines"

  # RTL copy with the engine count
  rm -rf "$build"
  mkdir -p "$build"
  cp -r rtl "$build/rtl"
  if [ "$(grep -c -E '^\s*parameter int CIPHER_ENGINES\s*=\s*[0-9]+;' "$build/rtl/cfg_pkg.sv")" != 1 ]; then
    echo "run_engines.sh: no single CIPHER_ENGINES parameter line in $build/rtl/cfg_pkg.sv" >&2
    exit 1
  fi
  sed -i -E "s/^(\s*parameter int CIPHER_ENGINES\s*=\s*)[0-9]+;/\1$engines;/" "$build/rtl/cfg_pkg.sv"
  if ! grep -q -E "^\s*parameter int CIPHER_ENGINES\s*=\s*$engines;" "$build/rtl/cfg_pkg.sv"; then
    echo "run_engines.sh: CIPHER_ENGINES not set to $engines in $build/rtl/cfg_pkg.sv" >&2
    exit 1
  fi

  # flags and files of tb/run_bench.sh, with the sign-off's top squall_cfg_tb
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module squall_cfg_tb --Mdir "$build/obj" -o bench -j 2 \
    $(sed "s|^rtl/|$build/rtl/|" rtl/files.f) \
    sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    tb/fabric_row.sv tb/squall_cfg_tb.sv \
    > "$build/build.log" 2>&1 || { grep -m 5 '%Error' "$build/build.log"; exit 1; }

  # the workload at each latency
  for latency in "${latencies[@]}"; do
    run "$build" "$engines" "+case=workload $latency"
  done

  # the spread stream at 1 and 32 cycles: fast answers may not lower the rate
  run "$build" "$engines" "+case=workload +case_dir=$spread +test=latency_bound +latency=1"
  fast=$interval
  run "$build" "$engines" "+case=workload +case_dir=$spread +test=latency_bound +latency=32"
  slow=$interval
  if [ -n "$fast" ] && [ -n "$slow" ] && awk -v fast="$fast" -v slow="$slow" 'BEGIN { exit !(fast > slow) }'; then
    echo "run_engines.sh: spread frame_interval $fast at latency 1, above $slow at latency 32"
    failed=$(( failed + 1 ))
  fi
done

printf '%d runs, %d failed\n' "$runs" "$failed"
[ "$failed" -eq 0 ]
