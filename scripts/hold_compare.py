#!/usr/bin/env python3
# usage: hold_compare.py ESTIMATE EXTRACTION [NEAR_PS]
import sys


def slacks(path):
    found = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                sys.exit(f"hold_compare: {path}: cannot read '{line.strip()}'")
            found[fields[0]] = float(fields[1])
    if not found:
        sys.exit(f"hold_compare: {path} holds no endpoint")
    return found


estimate = slacks(sys.argv[1])
extraction = slacks(sys.argv[2])
near = float(sys.argv[3]) if len(sys.argv) > 3 else 12.0

# ENDPOINTS NEAR THE MARGIN
# Only endpoints that repair left close to its margin decide the margin.
shifts = sorted(extraction[pin] - estimate[pin] for pin in extraction if pin in estimate and estimate[pin] < near)
if not shifts:
    sys.exit(f"hold_compare: no endpoint below {near} ps in {sys.argv[1]}")
count = len(shifts)
print(f"hold_compare: {count} endpoints below {near} ps in the estimate, extraction minus estimate:")
print(f"hold_compare: least {shifts[0]:.2f} ps, 1% {shifts[count // 100]:.2f} ps, 5% {shifts[count // 20]:.2f} ps, "
      f"median {shifts[count // 2]:.2f} ps")
print(f"hold_compare: worst hold {min(estimate.values()):.2f} ps estimated, {min(extraction.values()):.2f} ps extracted")
