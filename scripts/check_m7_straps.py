#!/usr/bin/env python3
"""M7 supply straps of a layout against those of a reference layout.

usage: check_m7_straps.py LAYOUT.def REFERENCE.def

The chip top feeds the block on its M7 straps, so a layout that takes the
slot of another (the 1.6 GHz grade in that of release 1.2) keeps the same
M7 strap pattern: every M7 stripe of VDD and VSS, with its net, width and
end points, is the same in both DEFs. Vias and the layers below may differ.
Fails when a DEF has no M7 stripe, when the DEF units differ, or when any
stripe is in one DEF and not the other.
"""
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)\s*$")


def stripes(path):
    units = None
    net = None
    found = set()
    inside = False
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", text)
            if match:
                units = int(match.group(1))
            if text.startswith("SPECIALNETS"):
                inside = True
                continue
            if text.startswith("END SPECIALNETS"):
                inside = False
                continue
            if not inside:
                continue
            match = re.match(r"-\s+(\S+)", text)
            if match:
                net = match.group(1)
            match = STRIPE.search(text)
            if match:
                width, x1, y1, x2, y2 = match.groups()
                x2 = x1 if x2 == "*" else x2
                y2 = y1 if y2 == "*" else y2
                found.add((net, int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None:
        sys.exit(f"check_m7_straps: no DEF units in {path}")
    if not found:
        sys.exit(f"check_m7_straps: no M7 stripe in {path}")
    return units, found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    units, layout = stripes(sys.argv[1])
    ref_units, reference = stripes(sys.argv[2])
    if units != ref_units:
        sys.exit(f"check_m7_straps: DEF units {units} and {ref_units} differ")
    extra = sorted(layout - reference)
    missing = sorted(reference - layout)
    for net in ("VDD", "VSS"):
        print(f"check_m7_straps: {net}: {sum(1 for s in layout if s[0] == net)} M7 stripes in the layout, "
              f"{sum(1 for s in reference if s[0] == net)} in the reference")
    for item in extra[:5]:
        print(f"check_m7_straps: not in the reference: {item}")
    for item in missing[:5]:
        print(f"check_m7_straps: missing from the layout: {item}")
    if extra or missing:
        print(f"check_m7_straps: FAIL, {len(extra)} stripes added and {len(missing)} missing")
        sys.exit(1)
    print(f"check_m7_straps: PASS, all {len(layout)} M7 stripes equal the reference's")


if __name__ == "__main__":
    main()
