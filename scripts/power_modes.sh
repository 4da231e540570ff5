#!/usr/bin/env bash
# ============================================================================
# power_modes.sh
# Power of the final database in each mode of use, and leakage by corner
# ============================================================================
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=${BUILD_DIR:-build}
results=$build/orfs/results/asap7/squall_cfg/base
signoff_dir=$build/signoff/full
folder=${POWER_DIR:-$build/power}
threads=${POWER_THREADS:-4}
libraries=$FLOW_HOME/platforms/asap7/lib/NLDM
scope=squall_cfg_power_tb/bench/dut
mkdir -p "$folder/runs" "$folder/reports"

fail() {
  echo "power_modes: FAIL $*" >&2
  exit 1
}

for file in 6_final.odb 6_final.sdc 6_final.v 6_final.spef; do
  [ -s "$results/$file" ] || fail "missing $results/$file"
done

# Sign-off's TT extraction when it has run, the flow's otherwise
spef=$signoff_dir/parasitics/TT.spef
[ -s "$spef" ] || spef=$results/6_final.spef

corner_libraries() {
  ls "$libraries"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_{RVT,LVT,SLVT}_"$1"_nldm_2*.lib.gz \
     "$libraries"/asap7sc7p5t_SEQ_{RVT,LVT,SLVT}_"$1"_nldm_220123.lib
}

# ============================================================================
# Bench on the final netlist
# ============================================================================
python3 scripts/cell_models.py --netlist "$results/6_final.v" --out "$folder/cells.v" $(corner_libraries TT)
python3 scripts/power_cases.py --out "$folder/cases"

# Underscored names are traced too, because most of the netlist's nets have them.
verilator --binary --timing --timescale 1ns/1ps --trace-saif --trace-underscore --trace-max-array 64 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-TIMESCALEMOD -Wno-ZERODLY -Wno-MULTITOP \
  --x-initial unique --x-assign unique --top-module squall_cfg_power_tb --Mdir "$folder/obj" -o bench -j "$threads" \
  rtl/cfg_pkg.sv "$results/6_final.v" "$folder/cells.v" sim/fakeram_256x64.sv sim/fakeregfile_128x64.sv \
  tb/fabric_row.sv tb/squall_cfg_tb.sv tb/power_tb.sv \
  > "$folder/build.log" 2>&1 || { grep -m 5 '%Error' "$folder/build.log"; fail "bench build"; }

# A run to a mark must reach it, and a whole run must pass.
run_bench() {
  local name=$1 stop=$2
  shift 2
  local log=$folder/runs/$name.log
  "$folder/obj/bench" +verilator+seed+1 +period_ns=1 +saif="$folder/runs/$name.saif" "$@" > "$log" 2>&1 \
    || fail "bench run $name (log $log)"
  if [ "$stop" = end ]; then
    grep -q -x 'BENCH PASS' "$log" || fail "bench run $name did not pass (log $log)"
  else
    grep -q "^POWER STOP mark $stop " "$log" || fail "bench run $name did not reach mark $stop (log $log)"
  fi
  grep '^POWER ' "$log"
}

idle_case=(+case=idle +case_dir="$folder/cases/idle")
run_bench workload end +case=workload
run_bench scrub_start 2 +case=scrub +stop_mark=2
run_bench scrub_end 3 +case=scrub +stop_mark=3
run_bench idle_start 1 "${idle_case[@]}" +stop_mark=1
run_bench idle_end 2 "${idle_case[@]}" +stop_mark=2

python3 scripts/saif_activity.py --scope $scope "$folder/runs/workload.saif" "$folder/runs/workload.saif.tcl"
python3 scripts/saif_activity.py --scope $scope --start "$folder/runs/scrub_start.saif" \
  "$folder/runs/scrub_end.saif" "$folder/runs/scrub.saif.tcl"
python3 scripts/saif_activity.py --scope $scope --start "$folder/runs/idle_start.saif" \
  "$folder/runs/idle_end.saif" "$folder/runs/idle.saif.tcl"

# ============================================================================
# Power
# ============================================================================
macro_libraries="$libraries/fakeram_256x64.lib $libraries/fakeregfile_128x64.lib"

power() {
  local name=$1 corner=$2 activity=$3
  rm -f "$folder/reports/$name.cells"
  POWER_CELLS="$folder/reports/$name.cells" POWER_CORNER=$corner POWER_ACTIVITY=$activity POWER_ODB="$results/6_final.odb" POWER_SDC="$results/6_final.sdc" \
    POWER_SPEF=$spef POWER_LIBS="$(corner_libraries "$corner" | tr '\n' ' ') $macro_libraries" \
    openroad -no_splash -threads "$threads" -exit scripts/power_modes.tcl > "$folder/reports/$name.log" 2>&1 \
    || fail "power run $name (log $folder/reports/$name.log)"
  grep '^POWER ' "$folder/reports/$name.log" > "$folder/reports/$name.txt" || fail "power run $name printed no figure"
}

signoff_activity=$signoff_dir/activity/activity.tcl
if [ -s "$signoff_activity" ]; then
  power workload_signoff TT "$signoff_activity"
fi
power workload TT "$folder/runs/workload.saif.tcl"
power scrub TT "$folder/runs/scrub.saif.tcl"
power idle TT "$folder/runs/idle.saif.tcl"
for corner in SS TT FF; do
  power "leakage_$corner" "$corner" none
done

python3 scripts/power_table.py --reports "$folder/reports" --limits signoff/squall_cfg.limits.toml \
  --spef "$spef" --netlist "$results/6_final.v" --liberty $(corner_libraries TT) $macro_libraries \
  | tee "$folder/power_table.txt"
