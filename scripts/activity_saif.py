#!/usr/bin/env python3
# activity file: first line "window LEVEL START_PS END_PS", then one line a net, "NET TOGGLES_PER_NS DUTY"
"""Switching activity of a netlist's nets from the two SAIF files of the harness."""

import argparse
import pathlib
import re
import sys

ENTRY = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ \d+\) \(TX \d+\) \(TB \d+\) \(TC (\d+)\)\)$")


def read_saif(path, scope):
    """Duration and the nets of one instance, as {name: (high_ps, toggles)}."""
    duration = None
    stack = []
    in_net = False
    nets = {}
    for number, raw in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        line = raw.strip()
        if not line or line.startswith("//"):
            continue
        if line.startswith("(DURATION "):
            duration = int(line[len("(DURATION "):-1])
        elif line.startswith("(INSTANCE "):
            stack.append(line[len("(INSTANCE "):])
        elif line == "(NET":
            in_net = True
        elif line == ")":
            if in_net:
                in_net = False
            elif stack:
                stack.pop()
        elif in_net:
            if stack != scope:
                continue
            match = ENTRY.match(line)
            if not match:
                sys.exit(f"activity_saif: {path} line {number} is not a net entry: {line}")
            name = match.group(1).replace("\\", "")
            nets[name] = (int(match.group(3)), int(match.group(4)))
    if duration is None:
        sys.exit(f"activity_saif: {path} has no DURATION")
    if not nets:
        sys.exit(f"activity_saif: {path} has no nets in {'/'.join(scope)}")
    return duration, nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="SAIF from time 0 to the window's start")
    parser.add_argument("--window", required=True, help="SAIF from the window's start to the end")
    parser.add_argument("--scope", default="TOP/activity_harness/dut")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    scope = args.scope.split("/")
    start, before = read_saif(args.before, scope)
    end, window = read_saif(args.window, scope)
    length = end - start
    if length <= 0:
        sys.exit(f"activity_saif: empty window, {start} to {end} ps")
    if before.keys() != window.keys():
        sys.exit(f"activity_saif: the two SAIF files differ in {len(before.keys() ^ window.keys())} nets")

    # The window's file counts one toggle for each net that is high when it
    # opens, which is each net with an odd count before it.
    lines = [f"window {args.level} {start} {end}"]
    for name in sorted(window):
        high, toggles = window[name]
        toggles -= before[name][1] % 2
        if toggles < 0 or high > length:
            sys.exit(f"activity_saif: net {name} has {toggles} toggles and {high} ps high in {length} ps")
        lines.append(f"{name} {toggles * 1000.0 / length:.6g} {high / length:.6g}")
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"activity_saif: {len(window)} nets, window {start} to {end} ps ({length / 1000.0:.3f} ns)")


if __name__ == "__main__":
    main()
