#!/usr/bin/env bash
# Test of scripts/signoff_release.sh with stub make and signoff commands: it
# must pass when every step and every verdict pass, and fail when a step
# fails, when a verdict is not SIGNOFF PASS, or when sign-off exits non-zero.

set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT

# make stub: fails on the step named in FAIL_STEP, and logs every call
cat > "$work/make" <<'STUB'
#!/usr/bin/env bash
step=${!#}
echo "$step" >> "$STUB_LOG"
[ "$step" != "${FAIL_STEP:-}" ]
STUB
# signoff stub: prints the verdict in VERDICT_<name> and exits with EXIT_<name>
cat > "$work/signoff" <<'STUB'
#!/usr/bin/env bash
name=$(basename "$2" .toml)
echo "signoff $name" >> "$STUB_LOG"
verdict=VERDICT_$name; status=EXIT_$name
echo "${!verdict:-SIGNOFF PASS}"
exit "${!status:-0}"
STUB
chmod +x "$work/make" "$work/signoff"

failures=0
# case NAME EXPECTED_STATUS EXPECTED_TEXT [VAR=VALUE ...]
case_run() {
  local name=$1 expected=$2 text=$3
  shift 3
  local log=$work/$name.out
  : > "$work/calls"
  env STUB_LOG="$work/calls" MAKE="$work/make" SIGNOFF="$work/signoff" BUILD_DIR="$work/build" "$@" \
    "$root/scripts/signoff_release.sh" > "$log" 2>&1
  local status=$?
  if [ "$status" -ne "$expected" ] || ! grep -q -- "$text" "$log"; then
    echo "FAIL $name: status $status, expected $expected and '$text'"
    sed 's/^/  | /' "$log"
    failures=$((failures + 1))
  else
    echo "ok   $name"
  fi
}

case_run all_pass 0 "every step passed"
for name in hmc hmc_eco; do
  grep -q "signoff $name" "$work/calls" || { echo "FAIL all_pass: $name was not signed off"; failures=$((failures + 1)); }
done
case_run eco_fails 1 "not passed: eco hmc_eco eco-scan-sim eco-xcheck-netlist eco-views$" FAIL_STEP=eco
case_run views_fail 1 "not passed: views" FAIL_STEP=views
case_run frozen_open 1 "not passed: hmc$" VERDICT_hmc="SIGNOFF OPEN"
case_run eco_verdict_fail 1 "not passed: hmc_eco" VERDICT_hmc_eco="SIGNOFF FAIL" EXIT_hmc_eco=1
case_run pass_but_status 1 "not passed: hmc$" EXIT_hmc=2
case_run final_fails 1 "the frozen design did not build" FAIL_STEP=final

# The ECO's sign-off must not run on a failed ECO
case_run eco_count_fails 1 "not passed: eco-count hmc_eco" FAIL_STEP=eco-count
if grep -q "signoff hmc_eco" "$work/calls"; then
  echo "FAIL eco_count_fails: the ECO was signed off although its count failed"
  failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
  echo "signoff_release_test: $failures cases failed"
  exit 1
fi
echo "signoff_release_test: PASS"
