#!/usr/bin/env python3
"""Faulty copies of a tile activity file for the power report.

missing_net   the line of one net of the interpolator is left out
unparsable    one net's rate is a word instead of a number
"""

import pathlib
import sys

source, folder = sys.argv[1:3]
lines = pathlib.Path(source).read_text().splitlines(keepends=True)
if not lines or not lines[0].startswith("window cdr_lane "):
    sys.exit(f"make_bad: {source} is not a tile activity file")

# a net in the middle of the interpolator's, which drives and loads cells
nets = [number for number, line in enumerate(lines) if line.startswith("interpolate/slot[3].interpolate/_")]
if not nets:
    sys.exit(f"make_bad: {source} has no interpolator nets")
victim = nets[len(nets) // 2]
name, rate, duty = lines[victim].split()

folder = pathlib.Path(folder)
folder.mkdir(parents=True, exist_ok=True)
(folder / "missing_net.act").write_text("".join(lines[:victim] + lines[victim + 1:]))
(folder / "unparsable.act").write_text("".join(lines[:victim] + [f"{name} fast {duty}\n"] + lines[victim + 1:]))
print(f"make_bad: net {name} left out of missing_net.act, line {victim + 1} broken in unparsable.act")
