#!/usr/bin/env bash
# Check that the stream builder sees the word reset assert at core_clk edges

set -euo pipefail
cd "$(dirname "$0")/.."

BUILD_DIR=${BUILD_DIR:-build/hmc}
SIM_DIR=${SIM_DIR:-$BUILD_DIR/sim}
DESIGN_JSON=${DESIGN_JSON:-design.json}

fail() {
  echo "reset_edge: FAIL: $*" >&2
  exit 1
}

# Check the tools and collect the RTL, from design.json or another folder
for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$DESIGN_JSON" ] || fail "no $DESIGN_JSON"
mkdir -p "$SIM_DIR"
rtl=()
for file in $(jq -r '.files[]' "$DESIGN_JSON"); do
  if [ -n "${RESET_EDGE_RTL_DIR:-}" ]; then
    file=$RESET_EDGE_RTL_DIR/$(basename "$file")
  fi
  [ -f "$file" ] || fail "no source $file"
  rtl+=("$file")
done

# Compile and run the bench
echo "reset_edge: compiling ${#rtl[@]} RTL files"
status=0
timeout 300 iverilog -g2012 -o "$SIM_DIR/reset_edge.vvp" -s reset_edge_tb tests/reset_edge_tb.sv "${rtl[@]}" tb/models/*.v \
  > "$SIM_DIR/reset_edge_compile.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "iverilog timed out (log $SIM_DIR/reset_edge_compile.log)"
[ "$status" -eq 0 ] || { tail -20 "$SIM_DIR/reset_edge_compile.log" >&2; fail "iverilog ended with status $status"; }
echo "reset_edge: simulating word reset pulses across the core_clk cycle"
status=0
timeout 300 vvp -n "$SIM_DIR/reset_edge.vvp" > "$SIM_DIR/reset_edge.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "vvp timed out (log $SIM_DIR/reset_edge.log)"
grep -E 'ERROR|pulses|RESET EDGE' "$SIM_DIR/reset_edge.log" | head -12 | sed 's|^|  |' || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status (log $SIM_DIR/reset_edge.log)"
grep -q '^RESET EDGE PASS' "$SIM_DIR/reset_edge.log" || fail "no pass line in $SIM_DIR/reset_edge.log"
echo "reset_edge: PASS"
