#!/usr/bin/env python3
"""Outline, pins and M7 supply straps of a routed layout, as a DEF of its own.

usage: def_frame.py LAYOUT.def FRAME.def

A later layout that takes the slot of this one is compared with the frame:
the frozen table reads its ports, pins, pin order and outline, and the M7
check its straps. The frame keeps the header up to DIEAREA, the rows
(which give the core), the macros (sign-off reads no layout without
cells), the PINS section as it stands, and of the special nets only the
M7 stripes. Fails when the layout has no DIEAREA, no macro, no PINS
section or no M7 stripe.
"""
import re
import sys

STRIPE = re.compile(r"(?:ROUTED|NEW)\s+(M7\s+\d+\s+\+\s+SHAPE\s+STRIPE\s+.*)$")


def main(source, target):
    header = []
    pins = []
    macros = []
    straps = {}
    net = None
    section = None
    with open(source) as handle:
        for line in handle:
            text = line.rstrip("\n")
            word = text.split(" ", 1)[0]
            if section is None and not pins and word in ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW"):
                header.append(text)
            elif word == "COMPONENTS":
                section = "components"
            elif section == "components":
                if text.startswith("END COMPONENTS"):
                    section = None
                elif text.strip().startswith("- ") and "_ASAP7_75t_" not in text.split()[2]:
                    macros.append(text)
            elif word == "PINS":
                section = "pins"
                pins.append(text)
            elif section == "pins":
                pins.append(text)
                if text.startswith("END PINS"):
                    section = None
            elif word == "SPECIALNETS":
                section = "special"
            elif section == "special":
                if text.startswith("END SPECIALNETS"):
                    section = None
                elif text.strip().startswith("- "):
                    net = text.split()[1]
                else:
                    match = STRIPE.search(text.strip())
                    if match and net is not None:
                        straps.setdefault(net, []).append(match.group(1))
    if not any(line.startswith("DIEAREA") for line in header):
        sys.exit(f"def_frame: {source} has no DIEAREA")
    if not macros:
        sys.exit(f"def_frame: {source} has no macro")
    if not pins:
        sys.exit(f"def_frame: {source} has no PINS section")
    if not straps:
        sys.exit(f"def_frame: {source} has no M7 stripe")
    with open(target, "w") as out:
        out.write("\n".join(header) + "\n")
        out.write(f"COMPONENTS {len(macros)} ;\n" + "\n".join(macros) + "\nEND COMPONENTS\n")
        out.write("\n".join(pins) + "\n")
        out.write(f"SPECIALNETS {len(straps)} ;\n")
        for name in sorted(straps):
            use = "GROUND" if name.startswith("VSS") else "POWER"
            out.write(f"    - {name} ( PIN {name} ) + USE {use}\n")
            for index, shape in enumerate(straps[name]):
                out.write(f"      {'+ ROUTED' if index == 0 else 'NEW'} {shape}\n")
            out.write("    ;\n")
        out.write("END SPECIALNETS\nEND DESIGN\n")
    count = sum(len(shapes) for shapes in straps.values())
    print(f"def_frame: {target}: {len(macros)} macros, {len(pins)} pin lines, {count} M7 stripes of {len(straps)} nets")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
