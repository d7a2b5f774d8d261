#!/usr/bin/env bash
# Release build and sign-off of hmc (make signoff)
#
# Builds the frozen design and its late-kit ECO, runs the own checks and
# views, and signs off both. The ECO is built alone once the frozen design
# is, and the two sign-off runs follow one after the other, each beside its
# design's own checks and views, because none of these fits the memory
# beside another.
# Every step runs, and the script fails at the end if any step failed or a
# verdict is not SIGNOFF PASS.
# MAKE and SIGNOFF name the commands, so that a test can stand stubs in.
# With SIGNOFF_RECORD set, the sign-off runs write their figures to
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

# Build steps of one design, in order; the design counts as built only if
# every step passed
build_steps() {
  local built=1 name
  for name in "$@"; do
    step "$name" || { failed="$failed $name"; built=0; }
  done
  [ "$built" -eq 1 ]
}

# Sign off one design beside its own checks, or list them all as not
# passed when the design did not build
sign_beside() {
  local built=$1 label=$2 config=$3 jobs=$4
  shift 4
  local checks=() options=() name job=""
  while [ $# -gt 0 ] && [ "$1" != -- ]; do
    checks+=("$1")
    shift
  done
  [ $# -gt 0 ] && shift
  options=("$@")
  if [ "$built" -eq 1 ]; then
    echo "== signoff run $config"
    sign "signoff_$label" "$config" -j "$jobs" "${record[@]}" "${options[@]}" & job=$!
  else
    failed="$failed $(basename "$config" .toml)"
  fi
  for name in "${checks[@]}"; do
    if [ "$built" -eq 0 ]; then
      failed="$failed $name"
      continue
    fi
    step "$name" || failed="$failed $name"
  done
  if [ -n "$job" ]; then
    wait "$job" || failed="$failed $(basename "$config" .toml)"
  fi
}

echo "== make final"
if ! "$make" --no-print-directory final; then
  echo "signoff: the frozen design did not build"
  exit 1
fi

# Build the ECO alone: its route check took up to 28.6 GB, and the kernel
# stopped it beside the frozen sign-off run (run 024)
eco_built=0
if build_steps latekit eco eco-count; then
  eco_built=1
fi

sign_beside 1 frozen signoff/hmc.toml "$frozen_jobs" bumps scan-sim xcheck xcheck-netlist views
sign_beside "$eco_built" eco signoff/hmc_eco.toml "$eco_jobs" eco-scan-sim eco-xcheck-netlist eco-views \
  -- -D "eco=$build/eco" -D "latekit=$build/latekit"

if [ -n "$failed" ]; then
  echo "signoff: not passed:$failed"
  exit 1
fi
echo "signoff: every step passed"
