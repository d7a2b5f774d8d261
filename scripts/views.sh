#!/usr/bin/env bash
# Hand-off views of a finished block

set -euo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "views: FAIL: $*" >&2
  exit 1
}

# Run one step under a time limit, with its output in a log, and stop
# unless the log ends with the step's own done line
session() {
  local limit=$1 step=$2
  shift 2
  local log=$out/logs/${step/:/_}.log
  local status=0
  VIEWS_STEP=$step timeout "$limit" "$@" > "$log" 2>&1 || status=$?
  if [ "$status" -eq 124 ]; then
    tail -5 "$log" >&2
    fail "$step timed out after $limit s (log $log)"
  elif [ "$status" -ne 0 ]; then
    tail -20 "$log" >&2
    fail "$step ended with status $status (log $log)"
  fi
  grep -q "^== views: $step done" "$log" || fail "$step did not finish (log $log)"
  grep '^views: ' "$log" | sed 's/^/  /' || true
}
views_tcl=(-no_init -exit flow/views.tcl)

# Check the tools
for tool in openroad sta python3 timeout sha256sum; do
  command -v "$tool" > /dev/null || fail "$tool not found"
done
export THREADS=${VIEWS_THREADS:-2}

# Make one output of the FF late model optimistic by 5 ps in a copy of
# finished views, time it again and expect the check to fail on it
if [ "${1:-}" = --damage ]; then
  views=${2:-}
  [ -n "$views" ] || fail "usage: scripts/views.sh --damage VIEWS_FOLDER [COPY_FOLDER]"
  out=${3:-${views%/}_damage}
  for file in hmc.lef hmc_FF_late.lib hmc_FF_early.lib check/outputs_FF.txt check/model_outputs_FF.txt; do
    [ -s "$views/$file" ] || fail "no $views/$file"
  done
  echo "views: damage test on a copy of $views in $out"

  # Copy what the timing and check steps read
  rm -rf "$out"
  mkdir -p "$out/logs"
  cp -r "$views/check" "$views/hmc.lef" "$views"/hmc_*.lib "$out/"

  # Damage one output and time the pair again. These steps never read the
  # design folder, so the views stand in for it.
  export VIEWS_DESIGN=$views VIEWS_OUT=$out
  session 300 damage:FF python3 scripts/model_bounds.py
  read -r port corner amount < "$out/check/damaged.txt"
  session 600 timing:FF sta "${views_tcl[@]}"

  # Run the check, which must fail on the damaged output
  echo "views: check, expected to fail on $port at $corner"
  log=$out/logs/check.log
  status=0
  VIEWS_STEP=check timeout 600 sta "${views_tcl[@]}" > "$log" 2>&1 || status=$?
  grep '^views: ' "$log" | sed 's/^/  /' || true
  sed -n '/timing models fail/,$p' "$log" | sed 's/^/  /'
  [ "$status" -ne 124 ] || fail "the check timed out (log $log)"
  [ "$status" -ne 0 ] || fail "the check passed a model made optimistic (log $log)"
  grep -F "$port at $corner: late clock-to-output" "$log" | grep -q -E "optimistic by (4\.99|5\.00|5\.01) ps$" \
    || fail "the check failed, but not on $port at $corner by 5 ps (log $log)"
  echo "views: damage test passed, the check failed with status $status on $port at $corner"
  exit 0
fi

# Check the arguments and the block's final files
design=${1:-}
[ -n "$design" ] || fail "usage: scripts/views.sh DESIGN_FOLDER [VIEWS_FOLDER]"
out=${2:-$design/views}
for file in 6_final.odb 6_final.gds 6_final.v 6_final.spef; do
  [ -s "$design/$file" ] || fail "no $design/$file"
done
export VIEWS_DESIGN=$design VIEWS_OUT=$out
start=$SECONDS
final_files=$(cd "$design" && stat -c '%n %s %Y' 6_final.odb 6_final.gds 6_final.v 6_final.spef)

# Clear the views of an earlier run
mkdir -p "$out"
rm -rf "$out/logs" "$out/check"
rm -f "$out"/hmc.* "$out"/hmc_*.lib "$out"/hmc_*.sdc
mkdir -p "$out/logs"
echo "views: $design into $out"

# Copy the layout, netlist and parasitics
cp "$design/6_final.gds" "$out/hmc.gds"
cp "$design/6_final.v" "$out/hmc.v"
cp "$design/6_final.spef" "$out/hmc.spef"

# Write the abstract, one raw timing model a corner and the constraints of
# each mode
echo "views: abstract"
session 600 abstract openroad "${views_tcl[@]}"
for corner in SS TT FF; do
  echo "views: raw timing model at $corner"
  session 1800 "model:$corner" openroad "${views_tcl[@]}"
done
for mode in func shift; do
  echo "views: constraints of mode $mode"
  session 1800 "sdc:$mode" openroad "${views_tcl[@]}"
done

# Time each raw model alone in sta, move it to the safe side of the block
# as a late and an early model, and time those as a pair
for corner in SS TT FF; do
  echo "views: raw model at $corner in sta"
  session 600 "raw:$corner" sta "${views_tcl[@]}"
  echo "views: late and early models at $corner"
  session 300 "bounds:$corner" python3 scripts/model_bounds.py
  echo "views: late and early models at $corner in sta"
  session 600 "timing:$corner" sta "${views_tcl[@]}"
done

# Check the abstract against the database and the models against the
# block's own timing
echo "views: check"
session 600 check sta "${views_tcl[@]}"

# Stop if the block's final files changed during the run, since the views
# would then come from two layouts
[ "$(cd "$design" && stat -c '%n %s %Y' 6_final.odb 6_final.gds 6_final.v 6_final.spef)" = "$final_files" ] \
  || fail "the final files in $design changed during the run"

# List the views with their checksums
(cd "$out" && sha256sum hmc.gds hmc.lef hmc_SS_late.lib hmc_SS_early.lib hmc_TT_late.lib hmc_TT_early.lib \
  hmc_FF_late.lib hmc_FF_early.lib hmc.v hmc.spef hmc_func.sdc hmc_shift.sdc) > "$out/hmc.sha256"
echo "views: done in $((SECONDS - start)) s, listed in $out/hmc.sha256"
