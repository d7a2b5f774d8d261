#!/usr/bin/env bash
# Revision A1's bench on revision A0's RTL
#
# The bench must fail there on A1's cases alone: the revision run on the ID
# value and on the narrow writes of CTRL at offsets 1 to 3, the registers
# runs on the ID value, and every other run must pass. Passes when it does.

set -uo pipefail
cd "$(dirname "$0")/.."

fail() {
  echo "a1-bench-on-a0: FAIL: $*" >&2
  exit 1
}

design=${1:-}
out=${2:-}
[ -n "$design" ] && [ -n "$out" ] || fail "usage: scripts/a1_bench_on_a0.sh DESIGN_JSON OUT_FOLDER"
[ -s "$design" ] || fail "no design file $design"
command -v signoff > /dev/null || fail "signoff not found"
mkdir -p "$(dirname "$out")"

# Run the bench alone, which must end in a failed verdict
echo "a1-bench-on-a0: A1's bench on A0's RTL ($design) into $out"
log=$out.log
signoff run signoff/hmc_a1.toml --only bench -j "${SIGNOFF_JOBS:-8}" -D "a1_design=$design" --out "$out" > "$log" 2>&1
status=$?
tail -1 "$log"
[ "$status" -ne 0 ] || fail "the bench passed on A0's RTL"
grep -q "^SIGNOFF FAIL" "$log" || fail "no failed verdict in $log"
[ -s "$out/report.json" ] || fail "no $out/report.json"

# Judge every run, and list the cases that differ
python3 - "$out" <<'CHECK'
import json
import re
import sys

out = sys.argv[1]
report = json.load(open(f"{out}/report.json"))
bench = report.get("checks", {}).get("bench")
if not bench:
    sys.exit("a1-bench-on-a0: FAIL: the report has no bench check")
runs = [item for item in bench["items"] if item["name"].startswith("run/")]
if not runs:
    sys.exit("a1-bench-on-a0: FAIL: the bench check lists no runs")

problems = []
for item in runs:
    name = item["name"][len("run/"):]
    expected = "fail" if re.search(r"test=(revision|registers)\b", name) else "pass"
    print(f"a1-bench-on-a0: {name}: {item['status']} (expected {expected})")
    if item["status"] != expected:
        problems.append(f"{name} is {item['status']}, expected {expected}")
        continue
    if expected == "pass":
        continue
    lines = open(f"{out}/bench/run.{name}.log", errors="replace").read().splitlines()
    errors = [line for line in lines if "ERROR" in line]
    for line in errors:
        print(f"    {line.strip()}")
    text = "\n".join(errors)
    if "484d4302" not in text.lower():
        problems.append(f"{name} does not fail on the ID value")
    if "revision" in name:
        offsets = set(re.findall(r"offset ([123])", text))
        if offsets != {"1", "2", "3"}:
            problems.append(f"{name} fails at narrow-write offsets {sorted(offsets)}, expected 1, 2 and 3")

for problem in problems:
    print(f"a1-bench-on-a0: FAIL: {problem}")
if problems:
    sys.exit(1)
print(f"a1-bench-on-a0: PASS: A1's bench fails on A0's RTL in its revision and registers runs alone, "
      f"{len(runs)} runs judged")
CHECK
