#!/usr/bin/env python3
"""Pins of a block's LEF against those of a reference LEF.

usage: compare_lef_pins.py LAYOUT.lef REFERENCE.lef

Either grade of the block drops into the same chip-top floorplan, so the
hand-off LEF of one grade has the pins of the other: the macro's size, and
for every pin its direction, use and each port shape (layer and rectangle).
Supply pins' straps are compared too. Fails when a LEF has no pin, or when
any pin or shape is in one LEF and not the other.
"""
import re
import sys


def pins(path):
    size = None
    found = {}
    pin = None
    layer = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "SIZE" and pin is None:
                size = " ".join(words[1:4])
            elif words[0] == "PIN":
                pin = words[1]
                found[pin] = set()
            elif pin is not None and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin is not None and words[0] in ("DIRECTION", "USE"):
                found[pin].add((words[0], words[1]))
            elif pin is not None and words[0] == "LAYER":
                layer = words[1]
            elif pin is not None and words[0] == "RECT":
                found[pin].add(("RECT", layer, tuple(round(float(value), 4) for value in words[1:5])))
    if not found:
        sys.exit(f"compare_lef_pins: no pin in {path}")
    return size, found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    size, layout = pins(sys.argv[1])
    ref_size, reference = pins(sys.argv[2])
    failed = 0
    if size != ref_size:
        print(f"compare_lef_pins: size {size} against {ref_size}")
        failed += 1
    for name in sorted(set(layout) | set(reference)):
        if name not in layout:
            print(f"compare_lef_pins: pin {name} missing from the layout")
            failed += 1
        elif name not in reference:
            print(f"compare_lef_pins: pin {name} not in the reference")
            failed += 1
        elif layout[name] != reference[name]:
            extra = sorted(layout[name] - reference[name], key=str)[:2]
            missing = sorted(reference[name] - layout[name], key=str)[:2]
            print(f"compare_lef_pins: pin {name} differs: {extra} against {missing}")
            failed += 1
    if failed:
        print(f"compare_lef_pins: FAIL, {failed} differences in {len(layout)} pins")
        sys.exit(1)
    shapes = sum(len(items) for items in layout.values())
    print(f"compare_lef_pins: PASS, size {size} and all {len(layout)} pins ({shapes} shapes and attributes) equal the reference's")


if __name__ == "__main__":
    main()
