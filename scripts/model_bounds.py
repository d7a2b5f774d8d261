# Safe-side timing models

import os
import re
import sys

# Keep each shifted figure 1 ps inside the block's, well clear of the
# records' rounding to 0.01 ps
MARGIN = 1.0
DAMAGE = 5.0

LIBRARY = re.compile(r"^library \((\S+)\) \{$")
PIN = re.compile(r'^\s*pin\("([^"]+)"\) \{$')
TIMING = re.compile(r"^\s*timing\(\) \{$")
TIMING_TYPE = re.compile(r"^\s*timing_type : (\w+);$")
TABLE = re.compile(r"^\s*(\w+)\(\w+\) \{$")
VALUES = re.compile(r'^(\s*values\(")([^"]*)("\);)$')
FIGURE = re.compile(r"^(none|-?\d+(\.\d+)?)$")


def progress(message):
    print(f"== {message}", flush=True)


def fail(message):
    print(f"views: error: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"no {path}")
    with open(path) as stream:
        return stream.read()


def write_text(path, text):
    with open(path, "w") as stream:
        stream.write(text)


def figure(text):
    return None if text == "none" else float(text)


# Read a record of figures by port, as views.tcl writes them
def read_records(path, count):
    records = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if len(fields) != count or not all(FIGURE.match(field) for field in fields[-2:]):
            fail(f"unreadable line '{line}' in {path}")
        records[fields[0]] = fields[1:-2] + [figure(field) for field in fields[-2:]]
    if not records:
        fail(f"no port in {path}")
    return records


# Name the figure that a table of an arc gives, if the models shift it
def arc_kind(timing_type, table):
    if timing_type in ("rising_edge", "falling_edge") and table in ("cell_rise", "cell_fall"):
        return "output"
    if table in ("rise_constraint", "fall_constraint"):
        for kind in ("setup", "hold"):
            if timing_type in (f"{kind}_rising", f"{kind}_falling"):
                return kind
    return None


# Add each port's amount to the tables of its arcs of one kind, and name
# the library anew
def shift_tables(text, amounts, library):
    lines = text.split("\n")
    match = LIBRARY.match(lines[0])
    if not match:
        fail(f"the model begins with '{lines[0]}', not with its library")
    lines[0] = f"library ({library}) {{"
    pin = timing_type = table = None
    shifted = set()
    for number, line in enumerate(lines):
        if match := PIN.match(line):
            pin = match.group(1)
        elif TIMING.match(line):
            timing_type = table = None
        elif match := TIMING_TYPE.match(line):
            timing_type = match.group(1)
        elif match := TABLE.match(line):
            table = match.group(1)
        elif "values" in line:
            match = VALUES.match(line)
            if not match:
                fail(f"unreadable table line {number + 1} of the model: '{line.strip()}'")
            key = (pin, arc_kind(timing_type, table))
            if key in amounts:
                values = [float(value) + amounts[key] for value in match.group(2).split(",")]
                lines[number] = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
                shifted.add(key)
    missing = sorted(set(amounts) - shifted)
    if missing:
        fail(f"no {missing[0][1]} table for {missing[0][0]} in the model, and {len(missing) - 1} more missing")
    return "\n".join(lines)


# Find how far to move each figure of the raw model to lie MARGIN on the
# safe side of the block
def find_shifts(records, corner):
    outputs = read_records(f"{records}/outputs_{corner}.txt", 4)
    inputs = read_records(f"{records}/inputs_{corner}.txt", 4)
    raw_outputs = read_records(f"{records}/raw_outputs_{corner}.txt", 3)
    raw_inputs = read_records(f"{records}/raw_inputs_{corner}.txt", 3)
    shifts = {"late": {}, "early": {}, "setup": {}, "hold": {}}
    for port, (clock, late, early) in outputs.items():
        if port not in raw_outputs or None in raw_outputs[port]:
            fail(f"{port} has no clock-to-output on the raw model at {corner}")
        raw_late, raw_early = raw_outputs[port]
        shifts["late"][port] = late + MARGIN - raw_late
        shifts["early"][port] = early - MARGIN - raw_early
    for port, (clock, setup, hold) in inputs.items():
        if port not in raw_inputs:
            fail(f"{port} is not timed on the raw model at {corner}")
        for kind, block, raw in zip(("setup", "hold"), (setup, hold), raw_inputs[port]):
            if block is None:
                continue
            if raw is None:
                fail(f"{port} has no {kind} check on the raw model at {corner}")
            shifts[kind][port] = raw - block + MARGIN
    return shifts, len(outputs), len(inputs)


# Write the late and the early model of a corner from the raw one
def bound_models(out, corner):
    records = f"{out}/check"
    progress(f"bounds of the models at {corner}")
    shifts, output_count, input_count = find_shifts(records, corner)
    raw = read_text(f"{records}/raw_{corner}.lib")

    # Shift the checks alike in both models, since a parent may take a
    # check from either
    checks = {}
    for kind in ("setup", "hold"):
        checks.update({(port, kind): amount for port, amount in shifts[kind].items()})
    for side in ("late", "early"):
        amounts = dict(checks)
        amounts.update({(port, "output"): amount for port, amount in shifts[side].items()})
        write_text(f"{out}/hmc_{corner}_{side}.lib", shift_tables(raw, amounts, f"hmc_{corner}_{side}"))

    # Record the shifts
    lines = [f"{port} {kind} {amount:.5f}" for kind in shifts for port, amount in sorted(shifts[kind].items())]
    write_text(f"{records}/shifts_{corner}.txt", "\n".join(lines) + "\n")
    for kind, count, noun in (("late", output_count, "outputs' late clock-to-output"),
                              ("early", output_count, "outputs' early clock-to-output"),
                              ("setup", input_count, "inputs' setup"),
                              ("hold", input_count, "inputs' hold")):
        moved = shifts[kind]
        print(f"views: {corner}: {len(moved)} of {count} {noun} moved, from {min(moved.values()):+.2f}"
              f" to {max(moved.values()):+.2f} ps")
    print(f"views: hmc_{corner}_late.lib and hmc_{corner}_early.lib written, each figure {MARGIN:.1f} ps on the"
          " safe side of the block")


# Make one output of a late model optimistic by DAMAGE, for the check's
# self-test
def damage_model(out, corner):
    records = f"{out}/check"
    progress(f"damage to the late model at {corner}")
    outputs = read_records(f"{records}/outputs_{corner}.txt", 4)
    models = read_records(f"{records}/model_outputs_{corner}.txt", 3)
    port = next(iter(outputs))
    if port not in models or models[port][0] is None:
        fail(f"{port} is not timed on the models at {corner}")
    amount = models[port][0] - outputs[port][1] + DAMAGE
    path = f"{out}/hmc_{corner}_late.lib"
    write_text(path, shift_tables(read_text(path), {(port, "output"): -amount}, f"hmc_{corner}_late"))
    write_text(f"{records}/damaged.txt", f"{port} {corner} {amount:.2f}\n")
    print(f"views: {port} lowered by {amount:.2f} ps in hmc_{corner}_late.lib, {DAMAGE:.1f} ps under the block's"
          " late arrival")


def main():
    out = os.environ.get("VIEWS_OUT", "")
    step = os.environ.get("VIEWS_STEP", "")
    if not out or ":" not in step:
        fail("VIEWS_OUT and VIEWS_STEP must be set")
    kind, corner = step.split(":", 1)
    if kind == "bounds":
        bound_models(out, corner)
    elif kind == "damage":
        damage_model(out, corner)
    else:
        fail(f"unknown step {step}")
    progress(f"views: {step} done")


if __name__ == "__main__":
    main()
