#!/usr/bin/env python3
"""Faulty copies of a tile netlist for the scan shift check.

cut     the scan input of one flop is moved to an undriven net, so that its
        chain is broken in two and the flop is on no chain
swap    the scan inputs of two flops are exchanged
enable  the scan enable of one flop is tied low, so that it captures its
        functional input while the chain shifts, with the chain intact
"""

import re
import sys

fault, source, target = sys.argv[1:4]
text = open(source).read()

# the scan flop in the middle of the name order
flops = {match.group(1): match.start() for match in re.finditer(r"^ SDFH\w+ (\\\S+|\w+)\s*\(", text, re.M)}
if not flops:
    sys.exit("make_faulty: no scan flops in " + source)
victim = sorted(flops)[len(flops) // 2]
start = flops[victim]
end = text.index(";", start)
instance = text[start:end]

if fault == "cut":
    changed, count = re.subn(r"\.SI\([^()]*\)", ".SI(scan_shift_cut)", instance)
elif fault == "swap":
    # with the flop last in name order, which sits on another chain in this tile
    other = sorted(flops)[-1]
    other_start = flops[other]
    other_end = text.index(";", other_start)
    other_instance = text[other_start:other_end]
    pin = re.compile(r"\.SI\([^()]*\)")
    first, second = pin.search(instance), pin.search(other_instance)
    if not first or not second or other_start < end:
        sys.exit(f"make_faulty: cannot swap the scan inputs of {victim} and {other}")
    text = (text[:start] + pin.sub(lambda _: second.group(), instance) + text[end:other_start]
            + pin.sub(lambda _: first.group(), other_instance) + text[other_end:])
    open(target, "w").write(text)
    print(f"make_faulty: swap at {victim} and {other}")
    sys.exit(0)
elif fault == "enable":
    changed, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b0)", instance)
else:
    sys.exit(f"make_faulty: unknown fault {fault}")
if count != 1:
    sys.exit(f"make_faulty: {victim} has no single pin to change")

text = text[:start] + changed + text[end:]
if fault == "cut":
    text = text.replace("\n wire ", "\n wire scan_shift_cut;\n wire ", 1)
open(target, "w").write(text)
print(f"make_faulty: {fault} at {victim.strip()}")
