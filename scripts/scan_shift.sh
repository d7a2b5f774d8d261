#!/usr/bin/env bash
# Scan shift simulation of the laid-out netlist

set -euo pipefail
cd "$(dirname "$0")/.."

FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
BUILD_DIR=${BUILD_DIR:-build/hmc}
SIM_DIR=${SIM_DIR:-$BUILD_DIR/sim}
SIM_THREADS=${SIM_THREADS:-2}
LIB_DIR=${LIB_DIR:-$FLOW_HOME/platforms/asap7/lib/NLDM}
SHIFT_CHAINS=${SHIFT_CHAINS:-$BUILD_DIR/reports/scan_chains.txt}
export TMPDIR=${TMPDIR:-/tmp}

fail() {
  echo "scan-sim: FAIL: $*" >&2
  exit 1
}

# Run one tool under a time limit, with its output in a log
run() {
  local limit=$1 log=$2
  shift 2
  local status=0
  timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    tail -5 "$log" >&2
    fail "$1 timed out after $limit s (log $log)"
  elif [ "$status" -ne 0 ]; then
    tail -20 "$log" >&2
    fail "$1 ended with status $status (log $log)"
  fi
}

# Check the tools. The argument "netlist" stops after the netlist and models.
mode=${1:-shift}
tools="openroad python3 timeout"
if [ "$mode" != netlist ]; then
  tools="$tools verilator"
fi
for tool in $tools; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
mkdir -p "$SIM_DIR"
start=$SECONDS

# Pick the newest database with stitched chains
if [ -z "${SHIFT_NETLIST:-}" ]; then
  if [ -z "${SHIFT_ODB:-}" ]; then
    SHIFT_ODB=$BUILD_DIR/4_place.odb
    if [ -f "$BUILD_DIR/6_final.odb" ]; then
      SHIFT_ODB=$BUILD_DIR/6_final.odb
    fi
  fi
  [ -f "$SHIFT_ODB" ] || fail "no database $SHIFT_ODB"
  echo "scan-sim: writing the netlist of $SHIFT_ODB"
  netlist=$SIM_DIR/hmc_netlist.v
  rm -f "$netlist"
  export SHIFT_ODB SHIFT_NETLIST_OUT=$netlist
  run 300 "$SIM_DIR/netlist.log" openroad -no_init -exit -threads "$SIM_THREADS" scripts/scan_shift.tcl
  [ -s "$netlist" ] || fail "openroad wrote no netlist"
else
  netlist=$SHIFT_NETLIST
  [ -f "$netlist" ] || fail "no netlist $netlist"
  echo "scan-sim: using the netlist $netlist"
fi

# Model every cell of the netlist from its Liberty function, in each flavour
# that the netlist uses, since repair may have swapped some
liberty=()
flavours=$(grep -o '_ASAP7_75t_[A-Z]*\b' "$netlist" | sort -u | sed 's/_ASAP7_75t_//' || true)
[ -n "$flavours" ] || fail "no kit cells in $netlist"
for flavour in $flavours; do
  case $flavour in
    L) tag=LVT ;;
    R) tag=RVT ;;
    SL) tag=SLVT ;;
    *) fail "unknown flavour $flavour" ;;
  esac
  for group in AO OA SIMPLE INVBUF SEQ; do
    found=$(ls "$LIB_DIR"/asap7sc7p5t_${group}_${tag}_SS_nldm_2*.lib* 2> /dev/null | head -1)
    [ -n "$found" ] || fail "no $group $tag Liberty file in $LIB_DIR"
    liberty+=("$found")
  done
done
models=$SIM_DIR/hmc_cells.v
echo "scan-sim: writing cell models"
run 120 "$SIM_DIR/cells.log" python3 scripts/scan_shift.py --netlist "$netlist" \
  --liberty "${liberty[@]}" --provided tb/models/*.v --output "$models"
cat "$SIM_DIR/cells.log"

if [ "$mode" = netlist ]; then
  exit 0
fi

# Read the chains as stitched
[ -f "$SHIFT_CHAINS" ] || fail "no chain report $SHIFT_CHAINS"
chains=$(awk '/^chain / {printf " +length%d=%d +inverted%d=%d", $2, $6, $2, $8}' "$SHIFT_CHAINS")
count=$(grep -c '^chain ' "$SHIFT_CHAINS" || true)
[ "$count" -eq 16 ] || fail "$SHIFT_CHAINS lists $count chains, not 16"
echo "scan-sim: chains from $SHIFT_CHAINS:$chains"

# Build the bench without C++ optimization, which takes far longer than the shift
echo "scan-sim: building the bench with Verilator"
rm -rf "$SIM_DIR/scan_obj"
run 900 "$SIM_DIR/scan_build.log" verilator --binary --timing -j "$SIM_THREADS" -fno-dfg \
  -Wno-fatal -Wno-lint -Wno-style \
  -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
  --top-module scan_shift_tb -Mdir "$SIM_DIR/scan_obj" -o scan_shift \
  tests/scan_shift_tb.sv "$netlist" "$models" tb/models/*.v
echo "scan-sim: bench built after $((SECONDS - start)) s"

# Shift the patterns through
status=0
timeout 300 "$SIM_DIR/scan_obj/scan_shift" $chains 2>&1 | tee "$SIM_DIR/scan_shift.log" || status=$?
[ "$status" -ne 124 ] || fail "shift simulation timed out"
[ "$status" -eq 0 ] || fail "shift simulation ended with status $status"
grep -q '^SCAN PASS' "$SIM_DIR/scan_shift.log" || fail "no pass line in $SIM_DIR/scan_shift.log"
echo "scan-sim: done in $((SECONDS - start)) s"
