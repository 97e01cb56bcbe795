#!/usr/bin/env python3
"""Write runs/signoff.csv from the sign-off reports of both levels."""
import argparse
import csv
import json
import sys

levels = ["ofb_lane", "ofb_top"]
figures = [
    "bench_payload_gbps", "bench_round_trip_cycles", "bench_slot_loop_cycles",
    "cell_area_um2", "core_area_um2", "die_area_um2", "excepted_endpoints",
    "exceptions", "hold_slack_ns", "max_delays_ns", "period_ns", "power_mw",
    "setup_slack_ns", "synth_cells", "timed_endpoints", "wire_length_um",
]

# A later run of some checks on the same build (signoff run --only) can
# supply the figures that the full run did not measure; the full run's own
# figures are never replaced.
parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--extra", action="append", default=[], metavar="LEVEL=REPORT",
                    help="report.json of a later run of some checks of LEVEL on the same build")
arguments = parser.parse_args()
extras = {}
for item in arguments.extra:
    level, _, path = item.partition("=")
    if level not in levels or not path:
        sys.exit(f"--extra {item}: give LEVEL=REPORT with LEVEL one of {', '.join(levels)}")
    extras.setdefault(level, []).append(path)

rows = [["name", "figure", "value"]]
for level in levels:
    with open(f"build/signoff/{level}/report.json") as report:
        values = dict(json.load(report)["figures"])
    for path in extras.get(level, []):
        with open(path) as report:
            for figure, value in json.load(report)["figures"].items():
                values.setdefault(figure, value)
    for figure in figures:
        if figure not in values:
            sys.exit(f"{level}: no figure {figure} in its report")
        value = values[figure]
        text = str(int(value)) if float(value).is_integer() else f"{value:.6g}"
        rows.append([level, figure, text])

with open("runs/signoff.csv", "w") as output:
    csv.writer(output, lineterminator="\n").writerows(rows)
