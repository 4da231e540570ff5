#!/usr/bin/env bash
# ============================================================================
# run_bench.sh
# Builds the testbench with Verilator and runs every case
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"

design=${DESIGN:-design.json}
folder=${BENCH_DIR:-build/bench}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"
if [ ! -f "$design" ]; then
  echo "run_bench.sh: $design not found" >&2
  exit 1
fi

# ============================================================================
# Build
# ============================================================================
# Kit cell models are read from the platform, never copied. The bench is
# built under squall_cfg_gate_tb, which adds the unit clock gate checks. They
# reach inside the design, which the sign-off's bench may not, so sign-off
# builds squall_cfg_tb alone.
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module squall_cfg_gate_tb --Mdir "$folder/obj" -o bench -j 2 \
  $(cat rtl/files.f) \
  sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tb/fabric_row.sv tb/squall_cfg_tb.sv tb/squall_cfg_gate_tb.sv \
  > "$folder/build.log" 2>&1 || { grep -m 5 '%Error' "$folder/build.log"; exit 1; }

# ============================================================================
# Runs
# ============================================================================
# The runs and the clock period are those of design.json, as sign-off uses
# them, followed by the runs of the extra benches of the same top.
mapfile -t runs < <(python3 -c '
import json, sys, tomllib
design = json.load(open(sys.argv[1]))
extra = tomllib.load(open(sys.argv[2], "rb")).get("extra_bench", [])
print(design["clocks"][0]["period_ns"])
print("\n".join(design["bench"]["plusargs"]))
for bench in extra:
    if bench["top"] == design["bench"]["top"]:
        print("\n".join(bench["plusargs"]))' "$design" "${SIGNOFF_CONFIG:-signoff/squall_cfg.toml}")
period=${runs[0]}
failed=0
total=0

for plusargs in "${runs[@]:1}"; do
  name=$(echo "$plusargs" | tr -d '+' | tr ' =' ',-')
  log="$folder/run.$name.log"
  start=$(date +%s%N)
  # shellcheck disable=SC2086
  "$folder/obj/bench" +verilator+seed+1 $plusargs +period_ns="$period" > "$log" 2>&1 || true
  milliseconds=$(( ($(date +%s%N) - start) / 1000000 ))
  total=$(( total + milliseconds ))
  last=$(grep -m 1 '^BENCH FAIL' "$log" || grep -v -e '^- ' -e '^FIGURE ' -e '^SIGNOFF ' -e '^\s*$' "$log" | tail -n 1)
  figures=$(grep '^FIGURE ' "$log" | cut -d ' ' -f 2- | tr '\n' ' ' || true)
  printf '%-50s %6.1f s  %s  %s\n' "$plusargs" "$(echo "$milliseconds / 1000" | bc -l)" "$last" "$figures"
  if ! grep -q -x 'BENCH PASS' <<< "$last"; then
    failed=$(( failed + 1 ))
  fi
done

printf '%d runs, %d failed, %.1f s in all\n' "$(( ${#runs[@]} - 1 ))" "$failed" "$(echo "$total / 1000" | bc -l)"
[ "$failed" -eq 0 ]
