#!/usr/bin/env python3
"""Port registers' clock arrival against their mean, from the port clock reports.

usage: check_port_spread.py PERIOD_PS REPORT...

Each REPORT is a port_clocks_CORNER.txt of flow/port_clocks.tcl. The farthest
register of every interface must lie within 5% of the period of the mean
that the port budgets count from.
"""
import re
import sys

period = float(sys.argv[1])
limit = 0.05 * period
failures = 0
rows = 0
for path in sys.argv[2:]:
    with open(path) as handle:
        lines = handle.read().splitlines()
    corner = re.search(r"port registers, (\w+), ps", lines[0] if lines else "")
    if not corner:
        sys.exit(f"check_port_spread: no corner in the first line of {path}")
    for line in lines:
        words = line.split()
        if len(words) != 8 or words[0] in ("interface",) or not re.match(r"^\d+$", words[2]):
            continue
        farthest = float(words[7])
        rows += 1
        state = "ok  " if farthest <= limit else "FAIL"
        failures += farthest > limit
        print(f"{state} {corner.group(1)} {words[0]:8s} {words[1]:5s} farthest {farthest:5.1f} ps from the mean, at most {limit:.1f}")
if not rows:
    sys.exit("check_port_spread: no interface rows read")
print(f"port spread check: {'passed' if not failures else f'{failures} interfaces over {limit:.1f} ps'}")
sys.exit(1 if failures else 0)
