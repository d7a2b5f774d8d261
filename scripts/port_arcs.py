#!/usr/bin/env python3
"""Timing arcs of input ports in Liberty models"""

import argparse
import re
import sys


def groups(text, start, end):
    """Yield (header, body) of the groups directly inside text[start:end]."""
    pattern = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{')
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth and index < end:
            if text[index] == '{':
                depth += 1
            elif text[index] == '}':
                depth -= 1
            index += 1
        if depth:
            raise ValueError(f"unbalanced braces after {match.group(0)}")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def pin_arcs(text):
    """Map each pin name to its list of (related pin, timing type)."""
    arcs = {}

    def walk(start, end):
        for kind, name, body_start, body_end in groups(text, start, end):
            if kind in ('library', 'cell', 'bus'):
                walk(body_start, body_end)
            elif kind == 'pin':
                found = arcs.setdefault(name, [])
                for inner, _, inner_start, inner_end in groups(text, body_start, body_end):
                    if inner != 'timing':
                        continue
                    body = text[inner_start:inner_end]
                    related = re.search(r'related_pin\s*:\s*"?([^";]+)"?\s*;', body)
                    kind_match = re.search(r'timing_type\s*:\s*"?(\w+)"?\s*;', body)
                    found.append((related.group(1).strip() if related else '',
                                  kind_match.group(1) if kind_match else 'combinational'))

    walk(0, len(text))
    return arcs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--clock', required=True)
    parser.add_argument('--pin', dest='pins', action='append', required=True)
    parser.add_argument('libs', nargs='+')
    args = parser.parse_args()

    missing = 0
    for path in args.libs:
        try:
            with open(path) as handle:
                arcs = pin_arcs(handle.read())
        except (OSError, ValueError) as error:
            print(f"port_arcs: FAIL: cannot read {path}: {error}")
            return 1
        for pin in args.pins:
            kinds = sorted({kind for related, kind in arcs.get(pin, []) if related == args.clock})
            has_setup = any(kind.startswith('setup') for kind in kinds)
            has_hold = any(kind.startswith('hold') for kind in kinds)
            state = 'ok' if has_setup and has_hold else 'MISSING'
            if state != 'ok':
                missing += 1
            if pin not in arcs:
                kinds = ['no such pin']
            print(f"port_arcs: {path}: {pin} against {args.clock}: {', '.join(kinds) or 'no arcs'} {state}")
    if missing:
        print(f"port_arcs: FAIL: {missing} pin and model pairs lack a setup or hold arc")
        return 1
    print(f"port_arcs: PASS: {len(args.pins)} pins with setup and hold arcs in {len(args.libs)} models")
    return 0


if __name__ == '__main__':
    sys.exit(main())
