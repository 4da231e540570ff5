#!/usr/bin/env bash
# ============================================================================
# own_checks.sh
# The project's own checks on the final layout
# ============================================================================
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
results=${RESULTS:-build/orfs/results/asap7/squall_cfg/base}
folder=${CHECKS_DIR:-build/checks/own}

# An ECO keeps its base's placement and scan chains, and its RTL is a
# patched copy of the sources.
base_results=${BASE_RESULTS:-$results}
sources=${SOURCE_ROOT:-.}
mkdir -p "$folder"

failed=()
run_check() {
  local name=$1
  shift
  if "$@" > "$folder/$name.log" 2>&1; then
    echo "own: $name PASS"
  else
    echo "own: $name FAIL (log $folder/$name.log)"
    failed+=("$name")
  fi
  grep -E '^(Error|FIGURE|SCAN SHIFT|FOURSTATE|clock_table|macro_slack|cell_report|utilization)' "$folder/$name.log" | tail -12 | sed 's/^/  /'
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
run_check scan_shift env SCAN_SHIFT_DIR="$folder/scan" \
  bash scripts/scan_shift.sh "$results/6_final.v" "$base_results/scan_chains.txt"

run_check fourstate env FOURSTATE_DIR="$folder/fourstate" \
  bash "$sources/tests/fourstate/run_fourstate.sh"

# The flow's targets, 10 ps inside the specification's 350 ps and 80 ps
run_check clock_table env ODB="$results/6_final.odb" SDC=constraints/func.sdc \
  SPEF="$results/6_final.spef" OUT="$folder/clock_table.txt" INSERTION_LIMIT=340 SKEW_LIMIT=70 \
  openroad -no_splash -exit scripts/clock_table.tcl

# Setup and hold at the macros' pins, on the sign-off's extraction
signoff_dir=${SIGNOFF_DIR:-build/signoff/full}
for mode in func shift; do
  for corner in SS FF; do
    run_check "macro_slack_${mode}_$corner" env ODB="$results/6_final.odb" SDC="constraints/$mode.sdc" \
      SPEF="$signoff_dir/parasitics/$corner.spef" CORNER=$corner \
      openroad -no_splash -exit scripts/macro_slack.tcl
  done
done

run_check cell_report env ODB="$results/6_final.odb" \
  openroad -no_splash -exit scripts/cell_report.tcl

run_check utilization env SYNTH_ODB="$base_results/1_synth.odb" FLOORPLAN_ODB="$base_results/2_floorplan.odb" \
  openroad -no_splash -exit scripts/utilization.tcl

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
if (( ${#failed[@]} )); then
  echo "own checks: ${#failed[@]} failed (${failed[*]})"
  exit 1
fi
echo "own checks: all passed"
