#!/usr/bin/env python3
"""Write the supply feed points of the top for the IR-drop analysis."""
import argparse

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# bump plan
# The bumps stand in rows 44 um apart, each rail's every 43.2 um along a
# row, on every other M9 strap of its net, so that the two rails alternate
# every 21.6 um. A 16 um pad lands on its strap at three points.
die_width = 454.896
strap_pitch = 21.6
strap_offset = {"VDD": 21.6, "VSS": 10.8}
bump_offset = {"VDD": 0, "VSS": 1}
rows = [20.0, 64.0, 108.0]
pad_points = [-6.0, 0.0, 6.0]

lines = [
    "# written by scripts/bump_sources.py; do not edit",
    "[power]",
]
for net in ("VDD", "VSS"):
    points = []
    strap = 0
    while True:
        x = strap_offset[net] + (2 * strap + bump_offset[net]) * strap_pitch
        if x > die_width - 1.0:
            break
        for row in rows:
            for step in pad_points:
                points.append(f'["M9", {x:.1f}, {row + step:.1f}]')
        strap += 1
    lines.append(f"sources.{net} = [" + ", ".join(points) + "]")

# register files, as the requirements give them
lines.append("macro_mw.fakeregfile_32x46 = 1.5")
lines.append("macro_mw.fakeregfile_128x64 = 3.0")

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
