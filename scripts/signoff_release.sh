#!/usr/bin/env bash
# Build the frozen design and the late-kit ECO, run the own checks and the
# views, and sign off both (make signoff).
#
# The ECO is built alone once the frozen design is, and the two sign-off
# runs follow one after the other, each beside its design's own checks and
# views, because none of these three fits the memory beside another. Every
# step runs, and the script fails at the end if any step failed or either
# verdict is not SIGNOFF PASS.
# MAKE and SIGNOFF name the commands, so that a test can stand stubs in.
# With SIGNOFF_RECORD set, both sign-off runs write their figures to
# runs/signoff.csv instead of comparing them with it.

set -uo pipefail
cd "$(dirname "$0")/.."

make=${MAKE:-make}
signoff=${SIGNOFF:-signoff}
build=${BUILD_DIR:-build/hmc}
logs=$build/logs
frozen_jobs=${SIGNOFF_FROZEN_JOBS:-8}
eco_jobs=${SIGNOFF_ECO_JOBS:-7}
record=()
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  record=(--record)
fi
mkdir -p "$logs"

# The branches below take the finished frozen design as it is, so that two
# makes never remake its stages, or rewrite their stamps, at the same time
keep=(-o "$build/6_final.odb" -o "$build/6_final.def" -o "$build/6_final.gds")
failed=""

step() {
  echo "== make $1"
  "$make" --no-print-directory "${keep[@]}" "$1" || { echo "signoff: make $1 failed"; return 1; }
}

# Sign off one configuration into a log of its own; succeed only on PASS
sign() {
  local log=$logs/$1.log
  shift
  "$signoff" run "$@" > "$log" 2>&1
  local status=$?
  echo "signoff: $(tail -1 "$log") ($log)"
  [ "$status" -eq 0 ] && grep -q "^SIGNOFF PASS" "$log"
}

echo "== make final"
if ! "$make" --no-print-directory final; then
  echo "signoff: the frozen design did not build"
  exit 1
fi

# Build the ECO alone: its route check took up to 28.6 GB, and the kernel
# stopped it beside the frozen sign-off run (run 024)
eco_built=1
for name in latekit eco eco-count; do
  step "$name" || { failed="$failed $name"; eco_built=0; }
done

# Sign off the frozen design beside its own checks
echo "== signoff run signoff/hmc.toml"
sign signoff signoff/hmc.toml -j "$frozen_jobs" "${record[@]}" & frozen=$!
for name in bumps scan-sim xcheck xcheck-netlist views; do
  step "$name" || failed="$failed $name"
done
wait "$frozen" || failed="$failed hmc"

# Sign off the ECO beside its own checks
eco=""
if [ "$eco_built" -eq 1 ]; then
  echo "== signoff run signoff/hmc_eco.toml"
  sign signoff_eco signoff/hmc_eco.toml -j "$eco_jobs" "${record[@]}" -D "eco=$build/eco" -D "latekit=$build/latekit" & eco=$!
else
  failed="$failed hmc_eco"
fi
for name in eco-scan-sim eco-xcheck-netlist eco-views; do
  if [ "$eco_built" -eq 0 ]; then
    failed="$failed $name"
    continue
  fi
  step "$name" || failed="$failed $name"
done
if [ -n "$eco" ]; then
  wait "$eco" || failed="$failed hmc_eco"
fi

if [ -n "$failed" ]; then
  echo "signoff: not passed:$failed"
  exit 1
fi
echo "signoff: every step passed"
