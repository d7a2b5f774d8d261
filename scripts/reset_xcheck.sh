#!/usr/bin/env bash
# Four-state reset check of the RTL or the laid-out netlist

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/hmc}
SIM_DIR=${SIM_DIR:-$BUILD_DIR/sim}
DESIGN_JSON=${DESIGN_JSON:-design.json}
XCHECK_INITS=${XCHECK_INITS:-zero one random}

fail() {
  echo "xcheck: FAIL: $*" >&2
  exit 1
}

# Check the mode, "rtl" or "netlist", and the tools
mode=${1:-rtl}
[ "$mode" = rtl ] || [ "$mode" = netlist ] || fail "unknown mode $mode"
for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$DESIGN_JSON" ] || fail "no $DESIGN_JSON"
mkdir -p "$SIM_DIR"
start=$SECONDS

# Compile a bench with Icarus, keeping the known sorry notes out of sight
compile() {
  local output=$1 log=$2
  shift 2
  local status=0
  timeout 300 iverilog -g2012 -o "$output" -s reset_xcheck_tb tests/reset_xcheck_tb.sv "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "iverilog timed out (log $log)"
  if [ "$status" -ne 0 ]; then
    grep -v 'sorry: constant selects in always_' "$log" | tail -20 >&2
    fail "iverilog ended with status $status (log $log)"
  fi
  local notes
  notes=$(grep -c 'sorry' "$log" || true)
  echo "xcheck: compiled, with $notes notes on unsupported details (log $log)"
}

# Run one compiled bench and judge its log
simulate() {
  local image=$1 log=$2
  shift 2
  local status=0
  timeout 600 vvp -n "$image" "$@" > "$log" 2>&1 || status=$?
  [ "$status" -ne 124 ] || fail "vvp timed out (log $log)"
  grep -E 'released|ERROR|frames delivered|checked|XCHECK' "$log" | sed "s|^|  |" || true
  [ "$status" -eq 0 ] || fail "vvp ended with status $status (log $log)"
  grep -q '^XCHECK PASS' "$log" || fail "no pass line in $log"
}

# Collect the RTL as design.json lists it, or the same files from another folder
rtl=()
for file in $(jq -r '.files[]' "$DESIGN_JSON"); do
  if [ -n "${XCHECK_RTL_DIR:-}" ]; then
    file=$XCHECK_RTL_DIR/$(basename "$file")
  fi
  [ -f "$file" ] || fail "no source $file"
  rtl+=("$file")
done

# Simulate the RTL, keeping its trace for the netlist runs
echo "xcheck: RTL in four states"
compile "$SIM_DIR/xcheck_rtl.vvp" "$SIM_DIR/xcheck_rtl_compile.log" "${rtl[@]}" tb/models/*.v
simulate "$SIM_DIR/xcheck_rtl.vvp" "$SIM_DIR/xcheck_rtl.log" +trace="$SIM_DIR/xcheck_rtl_trace.txt"
echo "xcheck: RTL passed in $((SECONDS - start)) s"
if [ "$mode" = rtl ]; then
  exit 0
fi

# Write the netlist and cell models as the scan simulation does
scripts/scan_shift.sh netlist
netlist=${SHIFT_NETLIST:-$SIM_DIR/hmc_netlist.v}
echo "xcheck: netlist $netlist"
compile "$SIM_DIR/xcheck_netlist.vvp" "$SIM_DIR/xcheck_netlist_compile.log" \
  "$netlist" "$SIM_DIR/hmc_cells.v" tb/models/*.v

# Start every flop at a known value, in each given state, two runs at a time.
# Gates cannot resolve an X that reconverges (a reset value reached through
# Q & ~Q stays X forever), so the runs must instead agree with the RTL. An
# init of x leaves the flops unknown, as the RTL check does.
run_netlist() {
  local init=$1 status=0
  local options=(+trace="$SIM_DIR/xcheck_netlist_${init}_trace.txt")
  [ "$init" = x ] || options+=(+init_$init)
  timeout 600 vvp -n "$SIM_DIR/xcheck_netlist.vvp" "${options[@]}" > "$SIM_DIR/xcheck_netlist_$init.log" 2>&1 || status=$?
  echo "$status" > "$SIM_DIR/xcheck_netlist_$init.status"
}

rm -f "$SIM_DIR"/xcheck_netlist_*.status "$SIM_DIR"/xcheck_netlist_*_trace.txt
set -- $XCHECK_INITS
while [ $# -gt 0 ]; do
  echo "xcheck: simulating the netlist, flops starting at: ${*:1:2}"
  run_netlist "$1" &
  if [ $# -gt 1 ]; then
    run_netlist "$2" &
    shift
  fi
  shift
  wait
done

# Judge each run and compare its trace with the RTL
failed=0
for init in $XCHECK_INITS; do
  log=$SIM_DIR/xcheck_netlist_$init.log
  echo "xcheck: netlist, flops at $init:"
  grep -E 'ERROR|frames delivered|checked|XCHECK' "$log" | sed "s|^|  |" || true
  status=$(cat "$SIM_DIR/xcheck_netlist_$init.status")
  if [ "$status" -eq 124 ]; then
    echo "xcheck: netlist run with flops at $init timed out"
    failed=1
    continue
  fi
  if [ "$status" -ne 0 ] || ! grep -q '^XCHECK PASS' "$log"; then
    echo "xcheck: netlist run with flops at $init failed with status $status (log $log)"
    failed=1
    continue
  fi
  if ! cmp -s "$SIM_DIR/xcheck_rtl_trace.txt" "$SIM_DIR/xcheck_netlist_${init}_trace.txt"; then
    echo "xcheck: control outputs with flops at $init differ from the RTL:"
    diff "$SIM_DIR/xcheck_rtl_trace.txt" "$SIM_DIR/xcheck_netlist_${init}_trace.txt" | head -10 || true
    failed=1
  fi
done
[ "$failed" -eq 0 ] || fail "netlist"
echo "xcheck: netlist passed in $((SECONDS - start)) s"
