#!/usr/bin/env bash
# Limiting paths of a finished design

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "limiting_paths: FAIL: $*" >&2
  exit 1
}

# Check the inputs
design=${PATHS_DESIGN:-}
out=${PATHS_OUT:-}
if [ -z "$design" ] || [ -z "$out" ]; then
  fail "usage: PATHS_DESIGN=FOLDER PATHS_OUT=FOLDER [PATHS_PLATFORM=KIT] [PATHS_SPEF_DIR=FOLDER] scripts/limiting_paths.sh"
fi
kit=${PATHS_PLATFORM:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
spef_dir=${PATHS_SPEF_DIR:-}
for tool in openroad realpath; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
[ -s "$design/6_final.odb" ] || fail "no $design/6_final.odb"
for file in lib/NLDM lef setRC.tcl liberty_suppressions.tcl; do
  [ -e "$kit/$file" ] || fail "the kit $kit has no $file"
done
for file in constraints/func.sdc constraints/shift.sdc /opt/signoff/sdc.tcl; do
  [ -s "$file" ] || fail "no $file"
done
design=$(realpath "$design")
kit=$(realpath "$kit")

# Pick each corner's SPEF: a sign-off run's if its folder is named, else
# the design's own. A sign-off SPEF older than the database belongs to an
# earlier layout.
spef_for() {
  local corner=$1 file
  if [ -n "$spef_dir" ]; then
    file=$(realpath -m "$spef_dir/$corner.spef")
    [ -s "$file" ] || fail "no $file"
    [ "$file" -nt "$design/6_final.odb" ] || fail "$file is older than $design/6_final.odb"
  else
    file=$design/6_final.spef
    [ -s "$file" ] || fail "no $file"
  fi
  echo "$file"
}
slow_spef=$(spef_for SS)
fast_spef=$(spef_for FF)

# Clear the report of an earlier run. The output folder is laid out like a
# build folder, so that it can be one.
mkdir -p "$out/logs" "$out/reports"
out=$(realpath "$out")
rm -f "$out"/logs/limiting_paths_*.log "$out"/reports/limiting_paths*.txt
export THREADS=${THREADS:-4}
echo "limiting_paths: $design with the kit $kit, into $out"
start=$SECONDS

# Time one mode at one corner. Each corner has a session of its own, since
# with several corners loaded the timer mixes their clock latencies.
session() {
  local mode=$1 corner=$2 check=$3 count=$4 spef=$5
  local name=limiting_paths_${mode}_$corner
  local log=$out/logs/$name.log
  local status=0
  echo "limiting_paths: mode $mode, $check at $corner"
  BUILD_DIR=$out PATHS_DESIGN=$design PATHS_PLATFORM=$kit PATHS_SPEF=$spef PATHS_MODE=$mode PATHS_CORNER=$corner \
    PATHS_CHECK=$check PATHS_COUNT=$count PATHS_PART=$out/reports/$name.txt \
    openroad -no_init -exit scripts/limiting_paths.tcl 2>&1 | tee "$log" | grep --line-buffered '^== ' | sed -u 's/^/  /' || status=$?
  if [ "$status" -ne 0 ]; then
    tail -20 "$log" >&2
    fail "mode $mode at $corner ended with status $status (log $log)"
  fi
  grep -q "^== limiting_paths: $mode $corner $check done" "$log" || fail "mode $mode at $corner did not finish (log $log)"
  [ -s "$out/reports/$name.txt" ] || fail "mode $mode at $corner wrote no report (log $log)"
}

session func SS setup 10 "$slow_spef"
session func FF hold 5 "$fast_spef"
session shift SS setup 1 "$slow_spef"
session shift FF hold 1 "$fast_spef"

# Join the parts under a legend
report=$out/reports/limiting_paths.txt
{
  echo "Limiting paths of $design"
  echo "kit $kit; one openroad session for each mode and corner, clocks propagated"
  echo
  echo "depth: cell stages of the data path, the launching register's clock to output left out"
  echo "cells, wires: delay of the data path's cell arcs (input to output pin) and wires (driver to load pin)"
  echo "clk-q: the launching register's clock to output; launch, capture: clock insertion delay at the register's clock pin"
  echo "levels: cells on the launch clock's path from its port, gates: clock gates among them"
  echo "A max_delay path is a crossing or reset bound set with -ignore_clock_latency, which counts neither insertion delay."
  echo "Units: instance prefix (intake, lanes[N].encoder, ..., regs), or top for the top level and the ports."
  echo "Mode shift is timed for setup at SS and hold at FF only."
  for part in func_SS func_FF shift_SS shift_FF; do
    echo
    cat "$out/reports/limiting_paths_$part.txt"
  done
} > "$report"
cat "$report"
echo "limiting_paths: done in $((SECONDS - start)) s, written to $report"
