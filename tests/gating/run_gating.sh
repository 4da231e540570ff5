#!/usr/bin/env bash
# ============================================================================
# run_gating.sh
# Builds the gate check testbench and runs every case
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"

design=${DESIGN:-design.json}
folder=${GATING_DIR:-build/gating}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
twins=tests/gating/twin
mkdir -p "$folder"

# ============================================================================
# Twins and the gate check's own cases
# ============================================================================
# The committed twins must be what the generator writes. A clone without
# the release 1.1.1 commit cannot regenerate them and says so.
if git cat-file -e 5d1468e^{commit} 2>/dev/null; then
  rm -rf "$folder/twin"
  python3 tests/gating/make_twins.py --out "$folder/twin" > /dev/null
  if ! diff -r -q "$folder/twin" "$twins" > "$folder/twin.diff"; then
    cat "$folder/twin.diff"
    echo "run_gating.sh: $twins differs from the output of tests/gating/make_twins.py"
    exit 1
  fi
else
  echo "run_gating.sh: commit 5d1468e is not in this clone, the committed twins are used unchecked"
fi

python3 tests/gating/idle_case.py "$folder/cases/idle"
python3 tests/gating/desync_case.py "$folder/cases/desync_scrub"

# ============================================================================
# Build
# ============================================================================
start=$(date +%s)
verilator --binary --timing --timescale 1ns/1ps \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY \
  --top-module squall_cfg_gating_tb --Mdir "$folder/obj" -o bench -j 3 +incdir+"$twins" \
  $(cat rtl/files.f) \
  sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  "$cells/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v" \
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v" \
  $(cat "$twins/files.f") \
  tb/fabric_row.sv tb/squall_cfg_tb.sv tests/gating/squall_cfg_gating_tb.sv \
  > "$folder/build.log" 2>&1 || { grep -m 10 '%Error' "$folder/build.log"; exit 1; }
built=$(date +%s)

# ============================================================================
# Runs
# ============================================================================
# The runs of the locked bench, then the idle case, which only the shut
# check's idle windows use, and the case with a DESYNC in mid-frame.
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
idle="+case=idle +case_dir=$folder/cases/idle"
desync="+case=desync_scrub +case_dir=$folder/cases/desync_scrub"
runs+=("$idle" "$desync")

run_case() {
  local name
  name=$(echo "$1" | sed -e 's/+case_dir=[^ ]*//' | tr -d '+' | tr ' =' ',-' | sed 's/,*$//')
  log="$folder/run.$name.log"
  # shellcheck disable=SC2086
  "$folder/obj/bench" +verilator+seed+1 $1 +period_ns="$period" > "$log" 2>&1 || true
}

# plusargs as listed, without the folder of a generated case
shown() {
  echo "$1" | sed -e 's| +case_dir=[^ ]*||'
}

# number before the words in a check's closing line, 0 without one
figure() {
  local value
  value=$(grep "^GATING $1 [A-Z0-9 ]*:" "$log" | grep -o "[0-9]* $2" | cut -d ' ' -f 1 || true)
  echo "${value:-0}"
}

failed=0
total=0
for plusargs in "${runs[@]:1}"; do
  run_case "$plusargs"
  total=$(( total + 1 ))
  problems=()
  grep -q -x 'BENCH PASS' "$log" || problems+=("bench")
  for check in open shut reset; do
    grep -q "^GATING $check PASS" "$log" || problems+=("$check")
  done
  # A window that a case should open and did not is a failure, not a pass.
  [ "$(figure open "twin cycles")" -gt 0 ] || problems+=("no twin cycles")
  [ "$(figure reset "reset edges")" -gt 0 ] || problems+=("no reset edges")
  case "$plusargs" in
    "$idle")
      [ "$(figure shut "idle cycles")" -gt 0 ] || problems+=("no idle window")
      [ "$(figure shut "row cycles")" -gt 0 ] || problems+=("no row window") ;;
    "+case=scrub")
      [ "$(figure shut "scrubbing cycles")" -gt 0 ] || problems+=("no scrubbing window") ;;
    "$desync")
      [ "$(figure shut "scrubbing cycles")" -gt 0 ] || problems+=("no scrubbing window")
      [ "$(figure shut "lone word cycles")" -gt 0 ] || problems+=("no lone word") ;;
  esac
  if [ "${#problems[@]}" -eq 0 ]; then
    verdict="pass"
  else
    verdict="FAIL (${problems[*]})"
    failed=$(( failed + 1 ))
    grep -m 3 -e '^GATING FAIL' -e '^BENCH FAIL' "$log" || true
  fi
  printf '%-50s %s\n' "$(shown "$plusargs")" "$verdict"
done

# ============================================================================
# Self-tests
# ============================================================================
# Each run holds one gate's enable, or mutates one, and must fail the check
# named first with a message that holds the words named second.
selftests=(
  "open|differs|+case=compress +gate_force=u_encoder.u_clock_gate +gate_level=0"
  "open|differs|+case=auth_fail +gate_force=u_keystream.u_tag_gate +gate_level=1"
  "open|clock pin|+case=compress +gate_force=u_mask_store.u_sram +gate_level=1"
  "open|no read clocked|+case=compress +gate_force=u_staging.u_sram_a0 +gate_level=0"
  "open|differs|+case=compress +gate_mutant=settled_removed"
  "open|differs|+case=scrub +gate_mutant=scrubber_late"
  "shut|shut window|$idle +gate_force=u_decomp.u_clock_gate +gate_level=1"
  "shut|shut window|$idle +gate_force=u_row_writer_5 +gate_level=1"
  "shut|shut window|+case=scrub +gate_force=u_staging.u_sram_b1 +gate_level=1"
  "reset|reset edge|+case=reset +test=reset_in_write +gate_force=u_scrubber.u_clock_gate +gate_level=0"
  "reset|reset edge|+case=key_reload +gate_force=u_keystream.u_key_gate +gate_level=0"
  "reset|reset edge|+case=reset +test=reset_in_write +gate_mutant=scrubber_late"
)

for selftest in "${selftests[@]}"; do
  IFS='|' read -r check words plusargs <<< "$selftest"
  run_case "$plusargs"
  total=$(( total + 1 ))
  first=$(grep -m 1 "^GATING FAIL $check: .*$words" "$log" || true)
  if [ -n "$first" ]; then
    verdict="fails as it must: $(echo "$first" | cut -d ' ' -f 4- | cut -c 1-70)"
  else
    verdict="FAIL (the $check check did not fail with '$words')"
    failed=$(( failed + 1 ))
  fi
  printf '%-50s %s\n' "$(shown "$plusargs")" "$verdict"
done

echo "gating: build $(( built - start )) s, runs $(( $(date +%s) - built )) s"
echo "gating: $(( total - failed )) passed, $failed failed"
[ "$failed" -eq 0 ]
