#!/usr/bin/env python3
import argparse
import re
import sys

PORT_LINE = re.compile(r"^(c [0-9a-fxz]{4} [0-9a-fxz] [0-9a-fxz]|r [01xz]{3} [0-9a-fxz]{2} [0-9a-fxz] [0-9a-fxz]{4})$")
STATE_LINE = re.compile(r"^([01xz]{5}) ([0-9a-fxz]{5})$")


def unusable(message):
    print(f"UNUSABLE {message}")
    sys.exit(2)


def read_lines(path, pattern):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        unusable(f"{path}: {error.strerror}")
    if not lines:
        unusable(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        if not pattern.match(line):
            unusable(f"{path} line {number} cannot be parsed: '{line}'")
    return lines


# first port difference of each clock domain, counted in that clock's edges
def compare_ports(reference, mutant):
    found = []
    for kind, clock in (("c", "clk"), ("r", "ring_clk")):
        left = [line for line in reference if line[0] == kind]
        right = [line for line in mutant if line[0] == kind]
        for edge, (one, other) in enumerate(zip(left, right), 1):
            if one != other:
                found.append(f"value at {clock} edge {edge}: '{one}' against '{other}'")
                break
        else:
            if len(left) != len(right):
                found.append(f"length, {len(left)} {clock} edges against {len(right)}")
    return "; ".join(found) or None


# freq differences grouped by the core reset that they fall in
def compare_state(reference, mutant):
    resets = []
    differing = []
    for cycle, (left, right) in enumerate(zip(reference, mutant)):
        flags, freq = STATE_LINE.match(left).groups()
        in_reset = flags[1] == "0"
        if in_reset and (cycle == 0 or STATE_LINE.match(reference[cycle - 1]).group(1)[1] == "1"):
            # the mutant's gate stays shut on the first edge of a reset while the lane
            # is active and the integrator would not step
            shut = flags[2] == "1" and not (flags[3] == "1" and flags[4] == "0")
            resets.append({"start": cycle, "shut": shut, "cycles": []})
        if left.split()[1] != right.split()[1]:
            differing.append(cycle)
            if resets and in_reset:
                resets[-1]["cycles"].append(cycle)
    outside = len(differing) - sum(len(reset["cycles"]) for reset in resets)
    activated = [reset for reset in resets if reset["cycles"]]
    longest = max((reset["cycles"][-1] - reset["start"] + 1 for reset in activated), default=0)
    return {
        "resets": len(resets),
        "shut": sum(reset["shut"] for reset in resets),
        "activated": len(activated),
        "differing": len(differing),
        "outside": outside,
        "longest": longest,
    }


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference", help="trace prefix of the unmutated RTL")
    parser.add_argument("mutant", help="trace prefix of the mutated RTL")
    parser.add_argument("--name", default="run")
    args = parser.parse_args()

    ports = compare_ports(read_lines(args.reference + ".ports", PORT_LINE),
                          read_lines(args.mutant + ".ports", PORT_LINE))
    reference_state = read_lines(args.reference + ".state", STATE_LINE)
    mutant_state = read_lines(args.mutant + ".state", STATE_LINE)
    state = compare_state(reference_state, mutant_state)
    if len(reference_state) != len(mutant_state):
        state["outside"] += 1

    internal = (f"{state['resets']} core resets, {state['shut']} with the integrator gate shut on its first edge,"
                f" {state['activated']} with freq differing ({state['differing']} cycles")
    if state["activated"]:
        internal += f", last at edge {state['longest']} of a reset"
    internal += f", {state['outside']} outside a reset)"
    if ports is None:
        print(f"EQUAL {args.name}: ports equal in every edge, {internal}")
        sys.exit(0)
    print(f"DIFFERENT {args.name}: ports differ first in {ports}, {internal}")
    sys.exit(1)


if __name__ == "__main__":
    main()
