#!/usr/bin/env python3
import argparse
import re
import sys

TOLERANCE_PS = 0.01


def read_slacks(path):
    slacks = {}
    directions = {}
    with open(path) as lines:
        for line in lines:
            port, direction, side, slack = line.split()
            slacks[(port, side)] = None if slack == "INF" else float(slack)
            directions[port] = direction
    return slacks, directions


def group_of(port):
    return re.sub(r"_[0-7]$", "", re.sub(r"\[\d+\]$", "", port))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--label", required=True)
    parser.add_argument("original")
    parser.add_argument("handoff")
    options = parser.parse_args()

    original, directions = read_slacks(options.original)
    handoff, _ = read_slacks(options.handoff)

    faults = []
    if original.keys() != handoff.keys():
        faults.append("the two runs timed different ports")
    groups = {}
    timed = 0
    for key in sorted(original.keys() & handoff.keys()):
        port, side = key
        before, after = original[key], handoff[key]
        if before is None and after is None:
            continue
        if before is None or after is None:
            faults.append(f"{port} {side}: timed in one run only ({before}, {after})")
            continue
        timed += 1
        difference = after - before
        # Inputs must time alike. An output may lose the credit for the clock
        # path that its launch register shares with the reference register,
        # which a literal number cannot carry, but it may never gain.
        direction = directions[port]
        worst = groups.setdefault((direction, group_of(port), side), [0.0, port])
        if abs(difference) > abs(worst[0]):
            groups[(direction, group_of(port), side)] = [difference, port]
        if direction == "input" and abs(difference) > TOLERANCE_PS:
            faults.append(f"{port} {side}: input slack {before:.3f} against {after:.3f} ps")
        if difference > TOLERANCE_PS:
            faults.append(f"{port} {side}: hand-off copy {difference:.3f} ps better")

    largest = max(groups.items(), key=lambda item: abs(item[1][0]), default=None)
    for (direction, group, side), (difference, port) in sorted(groups.items()):
        print(f"{options.label} {direction:6} {group:14} {side}  largest difference {difference:+9.3f} ps at {port}")
    for fault in faults[:20]:
        print(f"{options.label} fault: {fault}")
    summary = f"{timed} port checks"
    if largest:
        (direction, group, side), (difference, port) = largest
        summary += f", largest difference {difference:+.3f} ps ({port} {side})"
    print(f"SDC CHECK {'FAIL' if faults else 'PASS'} {options.label}: {summary}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
