#!/usr/bin/env bash
# ============================================================================
# run_fourstate.sh
# Four-state reset check of the RTL in Icarus Verilog
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
folder=${FOURSTATE_DIR:-build/fourstate}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"

# ============================================================================
# Build
# ============================================================================
# Kit cell models are read from the platform, never copied. Icarus prints
# "sorry" notes for their specify blocks and for sensitivity lists, which
# do not change the simulation.
iverilog -g2012 -o "$folder/fourstate.vvp" -s fourstate_tb \
  $(cat rtl/files.f) sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  tests/fourstate/fourstate_tb.sv > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; exit 1; }

# ============================================================================
# Gate count
# ============================================================================
# Each module instance is a ".scope module" line of the compiled file, with
# its instance name and then its module name. Every kit ICG elaborated is
# counted, and the testbench fails unless it watches exactly that many.
gates=$(grep -cE '^S_[0-9a-fx]+ \.scope module, "[^"]*" "ICG[^"]*_ASAP7_75t_[A-Z]+"' "$folder/fourstate.vvp" || true)

# ============================================================================
# Run
# ============================================================================
vvp -n "$folder/fourstate.vvp" +design_gates="$gates" "$@" | tee "$folder/run.log"
grep -q '^FOURSTATE PASS' "$folder/run.log"
