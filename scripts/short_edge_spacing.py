#!/usr/bin/env python3
"""Spacing at short edges on M1 to M3, over the whole layout.

The ASAP7 design rule manual (Table 3.12.1, M1 to M3 design rules) asks more
space between two facing edges of M1, M2 or M3 where one of them is 36 nm or
shorter:

  S.2  one edge of 36 nm or less, the other longer (tip to side)    25 nm
  S.3  both edges from 24 to 36 nm (tip to tip)                      27 nm
  S.4  both edges under 24 nm (tip to tip)                           31 nm
  S.5  one edge from 24 to 36 nm, the other under 24 nm (tip to tip) 31 nm

The sign-off's rule deck leaves out every gap that touches such an edge, so
this script measures those gaps, flat, on every shape of the GDS, cells and
blocks included. Two edges face each other where their projections overlap;
gaps between corners (S.6) and between two edges longer than 36 nm (S.1) are
the deck's and are not measured here. Each gap under its rule's value is a
marker; the script prints a line per rule and layer, the first places of
each, and exits 1 if there is any marker, and 2 if the GDS can't be read or
lacks a layer.

  short_edge_spacing.py --gds FILE [--top CELL] [--places N]
"""

import argparse
import collections
import sys

import klayout.db as db

# GDS layer numbers of the kit's layer map, datatype 0
LAYERS = {"M1": 19, "M2": 20, "M3": 30}
SHORT_EDGE = 36
NARROW_EDGE = 24
# the largest value of the rules above, in nm: gaps up to it are collected
SEARCH = 31


def required_space(first, second):
    """The rule and the space it asks, in nm, for two facing edges of these
    lengths (nm), or None where neither edge is short."""
    short, long_ = sorted((first, second))
    if short > SHORT_EDGE:
        return None
    if long_ > SHORT_EDGE:
        return "S.2", 25
    if short >= NARROW_EDGE:
        return "S.3", 27
    if long_ < NARROW_EDGE:
        return "S.4", 31
    return "S.5", 31


def facing(first, second):
    """Where two parallel edges face each other: the length over which they
    do, and the middle of the gap between them, in database units; a length
    of 0 or less where they don't."""
    if first.dx() == 0 and second.dx() == 0:
        lo1, hi1 = sorted((first.p1.y, first.p2.y))
        lo2, hi2 = sorted((second.p1.y, second.p2.y))
        lo, hi = max(lo1, lo2), min(hi1, hi2)
        return hi - lo, ((first.p1.x + second.p1.x) / 2, (lo + hi) / 2)
    if first.dy() == 0 and second.dy() == 0:
        lo1, hi1 = sorted((first.p1.x, first.p2.x))
        lo2, hi2 = sorted((second.p1.x, second.p2.x))
        lo, hi = max(lo1, lo2), min(hi1, hi2)
        return hi - lo, ((lo + hi) / 2, (first.p1.y + second.p1.y) / 2)
    return 0, None


def measure(layout, cell, layer_index):
    """Markers on one layer: a list of (rule, gap nm, need nm, x um, y um,
    first edge nm, second edge nm)."""
    nm = layout.dbu * 1000.0
    region = db.Region(cell.begin_shapes_rec(layer_index))
    region.merge()
    pairs = region.space_check(int(round(SEARCH / nm)), True, db.Metrics.Euclidian)
    markers = []
    for pair in pairs.each():
        length, middle = facing(pair.first, pair.second)
        if length <= 0:
            continue
        first = pair.first.length() * nm
        second = pair.second.length() * nm
        rule = required_space(round(first), round(second))
        if rule is None:
            continue
        gap = pair.distance() * nm
        if gap < rule[1] - 1e-6:
            markers.append((rule[0], gap, rule[1], middle[0] * layout.dbu, middle[1] * layout.dbu, first, second))
    return markers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    parser.add_argument("--places", type=int, default=5, help="places printed for each rule and layer")
    args = parser.parse_args()

    layout = db.Layout()
    try:
        layout.read(args.gds)
    except RuntimeError as error:
        print(f"SHORT EDGES ERROR: can't read {args.gds}: {error}")
        return 2
    if args.top:
        cell = layout.cell(args.top)
    else:
        tops = layout.top_cells()
        cell = tops[0] if len(tops) == 1 else None
    if cell is None:
        print(f"SHORT EDGES ERROR: no single top cell {args.top or ''} in {args.gds}")
        return 2

    total = 0
    for name, number in LAYERS.items():
        layer_index = layout.find_layer(number, 0)
        if layer_index is None:
            print(f"SHORT EDGES ERROR: {args.gds} has no {name} ({number}/0)")
            return 2
        markers = measure(layout, cell, layer_index)
        total += len(markers)
        by_rule = collections.defaultdict(list)
        for marker in markers:
            by_rule[marker[0]].append(marker)
        for rule in ("S.2", "S.3", "S.4", "S.5"):
            found = sorted(by_rule.get(rule, []), key=lambda m: (m[1], m[3], m[4]))
            need = {"S.2": 25, "S.3": 27, "S.4": 31, "S.5": 31}[rule]
            if not found:
                print(f"{name}.{rule} (space {need} nm): 0 markers")
                continue
            print(f"{name}.{rule} (space {need} nm): {len(found)} markers, least gap {found[0][1]:.1f} nm")
            for _, gap, _, x, y, first, second in found[: args.places]:
                print(f"  gap {gap:.1f} nm at ({x:.3f}, {y:.3f}) um, edges {first:.0f} and {second:.0f} nm")
    verdict = "PASS" if total == 0 else "FAIL"
    print(f"SHORT EDGES {verdict}: {total} markers in {cell.name} ({args.gds})")
    return 0 if total == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
