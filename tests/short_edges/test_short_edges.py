#!/usr/bin/env python3
"""Cases for scripts/short_edge_spacing.py: small layouts drawn here, each
with the verdict and the marker lines that the check must print.

  test_short_edges.py FOLDER    writes the cases' GDS files into FOLDER
"""

import os
import subprocess
import sys

import klayout.db as db

CHECK = os.path.join(os.path.dirname(__file__), "..", "..", "scripts", "short_edge_spacing.py")
M1, M2, M3 = 19, 20, 30


def draw(path, shapes, layers=(M1, M2, M3)):
    """shapes: (layer, x1, y1, x2, y2) in nm."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    index = {number: layout.layer(number, 0) for number in layers}
    for number, x1, y1, x2, y2 in shapes:
        top.shapes(index[number]).insert(db.Box(x1, y1, x2, y2))
    # a square far off on each layer, so that every layer is written
    for number in layers:
        top.shapes(index[number]).insert(db.Box(100000, 100000, 101000, 101000))
    layout.write(path)


def wire(layer, x, y1, y2):
    """a vertical wire 18 nm wide whose left edge is at x"""
    return (layer, x, y1, x + 18, y2)


CASES = [
    # name, shapes, exit code, lines that must be printed
    (
        "clean",
        [
            wire(M3, 0, 0, 1000),
            wire(M3, 36, 0, 1000),  # side to side 18 nm: S.1, not measured here
            wire(M3, 72, 0, 400),
            wire(M3, 72, 431, 1000),  # line ends 31 nm apart
            (M3, 115, 500, 205, 534),  # 34 nm pad end 25 nm beside a wire
            wire(M3, 0, 2000, 3000),
            (M3, 40, 2980, 100, 3040),  # corner to corner: S.6, not measured here
        ],
        0,
        ["M3.S.4 (space 31 nm): 0 markers", "SHORT EDGES PASS: 0 markers"],
    ),
    (
        "line_ends_8nm",
        [wire(M3, 0, 0, 500), wire(M3, 0, 508, 1000)],
        1,
        [
            "M3.S.4 (space 31 nm): 1 markers, least gap 8.0 nm",
            "gap 8.0 nm at (0.009, 0.504) um, edges 18 and 18 nm",
            "SHORT EDGES FAIL: 1 markers",
        ],
    ),
    (
        "pad_end_21nm",
        [wire(M3, 0, 0, 1000), (M3, 39, 500, 129, 534)],
        1,
        ["M3.S.2 (space 25 nm): 1 markers, least gap 21.0 nm", "SHORT EDGES FAIL: 1 markers"],
    ),
    (
        "m2_line_ends_26nm",
        [(M2, 0, 0, 500, 18), (M2, 526, 0, 1000, 18)],
        1,
        ["M2.S.4 (space 31 nm): 1 markers, least gap 26.0 nm", "SHORT EDGES FAIL: 1 markers"],
    ),
    (
        "m1_ends_26_of_30nm",
        [(M1, 0, 0, 30, 500), (M1, 0, 526, 30, 1000)],
        1,
        ["M1.S.3 (space 27 nm): 1 markers, least gap 26.0 nm", "SHORT EDGES FAIL: 1 markers"],
    ),
    (
        "ends_30_and_18nm",
        [(M3, 0, 0, 30, 500), (M3, 6, 530, 24, 1000)],
        1,
        ["M3.S.5 (space 31 nm): 1 markers, least gap 30.0 nm", "SHORT EDGES FAIL: 1 markers"],
    ),
    (
        "no_m3_layer",
        [wire(M2, 0, 0, 1000)],
        2,
        ["SHORT EDGES ERROR"],
    ),
]


def main():
    folder = sys.argv[1]
    os.makedirs(folder, exist_ok=True)
    passed = failed = 0
    for name, shapes, code, lines in CASES:
        path = os.path.join(folder, f"{name}.gds")
        layers = (M1, M2) if name == "no_m3_layer" else (M1, M2, M3)
        draw(path, shapes, layers)
        run = subprocess.run([sys.executable, CHECK, "--gds", path], capture_output=True, text=True)
        missing = [line for line in lines if line not in run.stdout]
        if run.returncode == code and not missing:
            passed += 1
            print(f"pass {name}")
        else:
            failed += 1
            print(f"FAIL {name}: exit {run.returncode} (wanted {code}), missing {missing}")
            print(run.stdout + run.stderr)
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
