#!/usr/bin/env bash
# Own RTL checks in Icarus, one bench each, on the whole block:
#   reset_edge   the stream builder sees the word reset assert at core_clk edges
#   hreset_wait  wait states of a register read after a handshake cut by hresetn
# Usage: scripts/rtl_check.sh CHECK [PLUSARGS...]
# RTL_CHECK_DIR takes the RTL files from another folder (for a damaged copy).

set -euo pipefail
cd "$(dirname "$0")/.."

check=${1:-}
shift || true
BUILD_DIR=${BUILD_DIR:-build/hmc}
SIM_DIR=${SIM_DIR:-$BUILD_DIR/sim}
DESIGN_JSON=${DESIGN_JSON:-design.json}

fail() {
  echo "$check: FAIL: $*" >&2
  exit 1
}

case "$check" in
  reset_edge)
    pass='RESET EDGE PASS'
    what='word reset pulses across the core_clk cycle'
    summary='ERROR|pulses|RESET EDGE'
    ;;
  hreset_wait)
    pass='HRESET WAIT PASS'
    what='register reads after handshakes cut by hresetn'
    summary='ERROR|reads|alone|after a cut|HRESET WAIT'
    ;;
  *)
    echo "usage: scripts/rtl_check.sh reset_edge|hreset_wait [PLUSARGS...]" >&2
    exit 1
    ;;
esac

# Check the tools and collect the RTL, from design.json or another folder
for tool in iverilog vvp jq timeout; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -f "$DESIGN_JSON" ] || fail "no $DESIGN_JSON"
mkdir -p "$SIM_DIR"
rtl=()
for file in $(jq -r '.files[]' "$DESIGN_JSON"); do
  if [ -n "${RTL_CHECK_DIR:-}" ]; then
    file=$RTL_CHECK_DIR/$(basename "$file")
  fi
  [ -f "$file" ] || fail "no source $file"
  rtl+=("$file")
done
[ "${#rtl[@]}" -gt 0 ] || fail "no RTL files in $DESIGN_JSON"

# Compile and run the bench
echo "$check: compiling ${#rtl[@]} RTL files"
status=0
timeout 300 iverilog -g2012 -o "$SIM_DIR/$check.vvp" -s "${check}_tb" "tests/${check}_tb.sv" "${rtl[@]}" tb/models/*.v \
  > "$SIM_DIR/${check}_compile.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "iverilog timed out (log $SIM_DIR/${check}_compile.log)"
[ "$status" -eq 0 ] || { tail -20 "$SIM_DIR/${check}_compile.log" >&2; fail "iverilog ended with status $status"; }
echo "$check: simulating $what"
status=0
timeout 600 vvp -n "$SIM_DIR/$check.vvp" "$@" > "$SIM_DIR/$check.log" 2>&1 || status=$?
[ "$status" -ne 124 ] || fail "vvp timed out (log $SIM_DIR/$check.log)"
grep -E "$summary" "$SIM_DIR/$check.log" | head -12 | sed 's|^|  |' || true
[ "$status" -eq 0 ] || fail "vvp ended with status $status (log $SIM_DIR/$check.log)"
grep -q "^$pass\$" "$SIM_DIR/$check.log" || fail "no pass line in $SIM_DIR/$check.log"
echo "$check: PASS"
