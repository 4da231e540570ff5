#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh
# Gate-level shift through every scan chain in Icarus
# ============================================================================
set -uo pipefail

fail() {
  echo "SCAN SHIFT FAIL: $*"
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=${1:-}
chain_file=${2:-}
folder=${SCAN_SHIFT_DIR:-$root/build/scan}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

[[ -n $netlist && -f $netlist ]]       || fail "usage: $0 NETLIST CHAIN_FILE (netlist '$netlist' not found)"
[[ -n $chain_file && -f $chain_file ]] || fail "chain file '$chain_file' not found"
models=(
  "$cells/asap7sc7p5t_SIMPLE_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_AO_RVT_TT_201020.v"
  "$cells/asap7sc7p5t_OA_RVT_TT_201020.v"
  "$cells/empty.v"
)
for model in "${models[@]}"; do
  [[ -f $model ]] || fail "cell model $model not found"
done
mkdir -p "$folder" || fail "cannot create $folder"

# ============================================================================
# Chain lengths
# ============================================================================
# Lines are "chain position instance". Positions must run from 0 without a gap.
lengths=$(awk '
  NF != 3 || $2 != count[$1]++ { print "line " NR " is not the next position of its chain"; bad = 1; exit }
  END { if (bad) exit 1; for (chain = 0; chain < 16; chain++) printf "+length%d=%d ", chain, count[chain] }
' "$chain_file") || fail "chain file: $lengths"
for chain in $(seq 0 15); do
  [[ $lengths == *"+length$chain=0 "* ]] && fail "chain file has no chain $chain"
done
chains=$(awk '{ print $1 }' "$chain_file" | sort -u | wc -l)
[[ $chains -eq 16 ]] || fail "chain file has $chains chains, 16 expected"

# ============================================================================
# Build
# ============================================================================
# The kit ships RVT models only, and Vt does not change function, so LVT and
# SLVT cells are renamed to RVT in a copy of the netlist.
sed -E 's/_ASAP7_75t_(L|SL)([[:space:]])/_ASAP7_75t_R\2/g' "$netlist" > "$folder/netlist.v" \
  || fail "cannot copy the netlist"

iverilog -g2012 -o "$folder/scan_shift.vvp" -s scan_shift_tb \
  "${models[@]}" "$root/tests/scan/scan_cells.v" \
  "$root/sim/fakeram_256x64.sv" "$root/sim/fakeregfile_128x64.sv" \
  "$folder/netlist.v" "$root/tests/scan/scan_shift_tb.sv" \
  > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; fail "build (see $folder/build.log)"; }

# ============================================================================
# Shift
# ============================================================================
start=$(date +%s)
vvp -n "$folder/scan_shift.vvp" $lengths > "$folder/run.log" 2>&1
status=$?
grep -E '^chain|SCAN SHIFT|ERROR|error' "$folder/run.log"
echo "Simulation time: $(( $(date +%s) - start )) s"

[[ $status -eq 0 ]] || fail "vvp exited with $status"
grep -q '^SCAN SHIFT PASS' "$folder/run.log" || exit 1
