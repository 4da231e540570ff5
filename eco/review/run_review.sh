#!/usr/bin/env bash
# ============================================================================
# run_review.sh
# Runs the busy flag review cases on both releases
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

build=${BUILD_DIR:-$root/build}
eco=$build/eco
folder=$eco/review
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
mkdir -p "$folder"

# The locked bench of both releases comes from make eco-bench.
for side in release patched; do
  if [ ! -x "$eco/$side/obj/bench" ]; then
    echo "run_review.sh: $eco/$side/obj/bench not found, run make eco-bench first" >&2
    exit 1
  fi
done

# ============================================================================
# Cases
# ============================================================================
rm -rf "$folder/cases"
python3 eco/review/eco1_review_cases.py --out "$folder/cases"
diff -r -q "$folder/cases" eco/review/cases

# ============================================================================
# Trace builds
# ============================================================================
# The trace top wraps the locked bench, so release 1.3 is built from the
# repository's RTL and release 1.3.1 from the patched copy.
for side in release patched; do
  if [ "$side" = release ]; then
    source_root=$root
  else
    source_root=$eco/src
  fi
  mkdir -p "$folder/$side"
  verilator --binary --timing --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
    --top-module busy_trace --Mdir "$folder/$side/obj" -o trace -j 2 \
    $(sed "s|^|$source_root/|" "$source_root/rtl/files.f") \
    sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
    "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
    "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
    "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
    tb/fabric_row.sv tb/squall_cfg_tb.sv eco/review/busy_trace.sv \
    > "$folder/$side/build.log" 2>&1 || { grep -m 5 '%Error' "$folder/$side/build.log"; exit 1; }
done

# ============================================================================
# Runs
# ============================================================================
# Each case runs under the locked bench and under the trace top. The bench's
# verdict is the result, the trace gives the busy flag cycle by cycle.
failed=0
total=0
for case_dir in "$folder"/cases/*; do
  name=${case_dir##*/}
  for side in release patched; do
    plusargs="+case=$name +case_dir=$case_dir +period_ns=1.0 +verilator+seed+1"
    # shellcheck disable=SC2086
    "$eco/$side/obj/bench" $plusargs > "$folder/$side/run.$name.log" 2>&1 || true
    # shellcheck disable=SC2086
    "$folder/$side/obj/trace" $plusargs > "$folder/$side/trace.$name.log" 2>&1 || true
    verdict=$(grep -m 1 -e '^BENCH FAIL' -e '^BENCH PASS' "$folder/$side/run.$name.log" || echo "no verdict")
    printf '%-24s %-8s %s\n' "$name" "$side" "$verdict"
    grep '^REVIEW' "$folder/$side/trace.$name.log" | grep -v 'only, from cycle' | sed 's/^/    /' || true
    total=$(( total + 1 ))
    if [ "$side" = patched ] && [ "$verdict" != "BENCH PASS" ]; then
      failed=$(( failed + 1 ))
    fi
  done
done

echo "review: $(( total / 2 - failed )) passed, $failed failed on the patched copy"
[ "$failed" -eq 0 ]
