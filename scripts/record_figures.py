#!/usr/bin/env python3
"""Write runs/signoff.csv from the sign-off reports of both levels."""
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

rows = [["name", "figure", "value"]]
for level in levels:
    with open(f"build/signoff/{level}/report.json") as report:
        values = json.load(report)["figures"]
    for figure in figures:
        if figure not in values:
            sys.exit(f"{level}: no figure {figure} in its report")
        value = values[figure]
        text = str(int(value)) if float(value).is_integer() else f"{value:.6g}"
        rows.append([level, figure, text])

with open("runs/signoff.csv", "w") as output:
    csv.writer(output, lineterminator="\n").writerows(rows)
