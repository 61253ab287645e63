#!/usr/bin/env python3
"""Faulty copies of a tile netlist for the scan shift check.

cut     the scan input of one flop is moved to an undriven net, so that its
        chain is broken in two and the flop is on no chain
swap    the scan inputs of two flops are exchanged
enable  the scan enable of one flop is tied low, so that it captures its
        functional input while the chain shifts, with the chain intact
plain   one flop goes back to a plain flop, and the flop after it on the
        chain takes its scan input, so that every chain is whole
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
elif fault == "plain":
    # the first flop from the middle of the name order whose successor on
    # the chain reads its output directly
    names = sorted(flops)
    for victim in names[len(names) // 2:] + names[:len(names) // 2]:
        start = flops[victim]
        end = text.index(";", start)
        instance = text[start:end]
        output = re.search(r"\.QN\(([^()]*)\)", instance).group(1).strip()
        scan_input = re.search(r"\.SI\(([^()]*)\)", instance).group(1).strip()
        successor = re.compile(r"\.SI\(" + re.escape(output) + r"\s*\)")
        if len(successor.findall(text)) == 1:
            break
    else:
        sys.exit("make_faulty: no flop whose successor reads its output directly")
    size = re.match(r"SDFHx(\d)_ASAP7_75t_(\w+)", instance.strip()).groups()
    plain = re.sub(r"^(\s*)SDFHx\d_ASAP7_75t_\w+", r"\1DFFHQNx%s_ASAP7_75t_%s" % size, instance)
    plain = re.sub(r",\s*\.SE\([^()]*\)", "", plain)
    plain = re.sub(r",\s*\.SI\([^()]*\)", "", plain)
    text = text[:start] + plain + text[end:]
    text = successor.sub(lambda _: f".SI({scan_input} )", text)
    open(target, "w").write(text)
    print(f"make_faulty: plain at {victim}")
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
