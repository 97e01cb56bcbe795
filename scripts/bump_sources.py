#!/usr/bin/env python3
"""Write the supply feed points of the top for the IR-drop analysis."""
import argparse
import re

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--settings", default="flow/ofb_top/settings.tcl")
parser.add_argument("--output", required=True)
arguments = parser.parse_args()

# M9 straps, as flow/ofb_top/grid.tcl lays them: VSS from half a pitch, VDD
# half a pitch after each VSS strap
with open(arguments.settings) as settings:
    text = settings.read()
pitch = float(re.findall(r"^set m9_pitch ([0-9.]+)", text, re.M)[-1])
die_width = 463.968
first_strap = {"VSS": pitch / 2, "VDD": pitch}

# bump plan
# The bumps stand in rows 44 um apart, each rail's every 43.2 um along a
# row, the two rails alternating every 21.6 um. A 16 um pad lands on every
# M9 strap of its net under it, at three points 6 um apart.
bump_pitch = 43.2
first_bump = {"VDD": 21.6, "VSS": 32.4}
rows = [20.0, 64.0, 108.0]
pad_half_width = 8.0
pad_points = [-6.0, 0.0, 6.0]

lines = [
    "# written by scripts/bump_sources.py; do not edit",
    "[power]",
]
for net in ("VDD", "VSS"):
    straps = []
    x = first_strap[net]
    while x < die_width:
        straps.append(x)
        x += pitch
    points = []
    bump = first_bump[net]
    while bump < die_width - 1.0:
        for strap in straps:
            if abs(strap - bump) <= pad_half_width + 1e-6:
                for row in rows:
                    for step in pad_points:
                        points.append(f'["M9", {strap:.1f}, {row + step:.1f}]')
        bump += bump_pitch
    if not points:
        raise SystemExit(f"no M9 strap of {net} under any pad")
    lines.append(f"sources.{net} = [" + ", ".join(points) + "]")

# The register files are counted at their Liberty power alone. In the
# workload that is 5.8 mW an instance, above the 1.5 and 3 mW that the
# analysis asks for, so nothing is added (power.macro_mw).

with open(arguments.output, "w") as output:
    output.write("\n".join(lines) + "\n")
