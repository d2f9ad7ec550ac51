#!/usr/bin/env python3
"""Verilator SAIF of one window, from the file opened at its start and the probe taken there."""

import re
import sys

NET = re.compile(r"^(\s*\()(\S+) \(T0 (\d+)\) \(T1 (\d+)\) (\(TZ \d+\) \(TX \d+\) \(TB \d+\)) \(TC (\d+)\)\)$")
DURATION = re.compile(r"^\(DURATION (\d+)\)$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)$")


def fail(message):
    print(f"power_saif: FAIL: {message}")
    sys.exit(1)


def scope_key(stack, name):
    return "/".join(scope for scope in stack if scope) + "/" + name


def track_scope(stack, line):
    """Follow INSTANCE and NET groups, with None standing for a NET group."""
    match = INSTANCE.match(line)
    if match:
        stack.append(match.group(1))
    elif line.strip() == "(NET":
        stack.append(None)
    elif line.strip() == ")" and stack:
        stack.pop()


def read_probe(path):
    """Bits that were high at the window start, by scope path."""
    high = set()
    stack = []
    with open(path) as probe:
        for line in probe:
            match = NET.match(line)
            if match:
                if int(match.group(6)) > 1:
                    fail(f"{path}: more than one edge in the probe for {match.group(2)}")
                if match.group(6) == "1":
                    high.add(scope_key(stack, match.group(2)))
                continue
            track_scope(stack, line)
    return high


def main():
    if len(sys.argv) != 6:
        fail("usage: power_saif.py PROBE RAW OPEN_TIME CLOSE_TIME OUTPUT")
    probe_path, raw_path, output_path = sys.argv[1], sys.argv[2], sys.argv[5]
    opened, closed = int(sys.argv[3]), int(sys.argv[4])
    if closed <= opened:
        fail(f"window closes at {closed}, not after it opens at {opened}")
    duration = closed - opened

    # Verilator writes DURATION and T0 from time zero, and counts a rising
    # edge for every bit that is high at the first dump. The probe holds
    # those edges (TC 1 where the bit was high), so they are taken off here.
    high = read_probe(probe_path)
    stack = []
    nets = 0
    matched = 0
    seen_duration = False
    with open(raw_path) as raw, open(output_path, "w") as output:
        for line in raw:
            line = line.rstrip("\n")
            match = NET.match(line)
            if match:
                prefix, name, _, high_time, states, toggles = match.groups()
                key = scope_key(stack, name)
                toggles = int(toggles)
                if key in high:
                    toggles -= 1
                    matched += 1
                high_time = int(high_time)
                if toggles < 0 or high_time > duration:
                    fail(f"{raw_path}: {key} does not fit the window")
                output.write(f"{prefix}{name} (T0 {duration - high_time}) (T1 {high_time}) {states} (TC {toggles}))\n")
                nets += 1
                continue
            if "(T0 " in line:
                fail(f"{raw_path}: unparsed line {line.strip()}")
            match = DURATION.match(line)
            if match:
                if int(match.group(1)) != closed:
                    fail(f"{raw_path}: DURATION {match.group(1)}, expected the close time {closed}")
                output.write(f"(DURATION {duration})\n")
                seen_duration = True
                continue
            track_scope(stack, line)
            output.write(line + "\n")

    if not seen_duration:
        fail(f"{raw_path}: no DURATION")
    if nets == 0:
        fail(f"{raw_path}: no nets")
    if matched != len(high):
        fail(f"{len(high)} bits high in the probe, {matched} of them found in {raw_path}")
    print(f"power_saif: {output_path}: {nets} bits over {duration} time units, {matched} high at the start")


if __name__ == "__main__":
    main()
