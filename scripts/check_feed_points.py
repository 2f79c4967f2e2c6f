#!/usr/bin/env python3
import re
import sys
import tomllib

USAGE = "usage: check_feed_points.py ROUTED_DEF FEED_TOML"
NETS = ("VDD", "VSS")
REACH_UM = 0.6  # from the strap's end at the die edge
STRIPE = re.compile(r"(?:ROUTED|NEW)\s+M7\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                    r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(\*|-?\d+)\s+(\*|-?\d+)\s*\)")


def fail(message):
    sys.exit(f"check_feed_points: {message}")


# DEF STRAPS
def read_def(path):
    units = None
    die = None
    straps = {}
    net = None
    inside = False
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read the DEF: {error}")
    with handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("DIEAREA"):
                values = [int(value) for value in re.findall(r"-?\d+", text)]
                die = (min(values[1::2]), max(values[1::2]))
            elif text.startswith("SPECIALNETS"):
                inside = True
            elif text.startswith("END SPECIALNETS"):
                break
            elif inside:
                match = re.match(r"-\s+(\S+)", text)
                if match:
                    net = match.group(1)
                match = STRIPE.search(text)
                if match:
                    width, x1, y1, x2, y2 = match.groups()
                    x2 = x1 if x2 == "*" else x2
                    y2 = y1 if y2 == "*" else y2
                    straps.setdefault(net, []).append((int(width), int(x1), int(y1), int(x2), int(y2)))
    if units is None or die is None:
        fail(f"no DEF units or die area in {path}")
    return units, die, straps


# FEED POINTS
def read_feed(path):
    try:
        handle = open(path, "rb")
    except OSError as error:
        fail(f"cannot read the feed points: {error}")
    with handle:
        try:
            settings = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path} is not TOML: {error}")
    sources = settings.get("power", {}).get("sources")
    if not isinstance(sources, dict) or not sources:
        fail(f"no power.sources in {path}")
    return sources


def main():
    if len(sys.argv) != 3:
        sys.exit(USAGE)
    def_path, feed_path = sys.argv[1:]
    units, (south, north), straps = read_def(def_path)
    sources = read_feed(feed_path)
    reach = round(REACH_UM * units)
    failures = []

    # STRAP ENDS
    # The chip top feeds a strap only where it meets the north or south die
    # edge, so an end inside the die counts as an end without a feed point.
    ends = []
    for net in NETS:
        if not straps.get(net):
            failures.append(f"no M7 strap of {net} in {def_path}")
    for net, shapes in straps.items():
        for width, x1, y1, x2, y2 in shapes:
            low, high = min(y1, y2), max(y1, y2)
            if x1 != x2:
                failures.append(f"{net} M7 stripe from ({x1 / units:.3f}, {y1 / units:.3f}) to "
                                f"({x2 / units:.3f}, {y2 / units:.3f}) does not run north to south")
                continue
            for side, end, at_edge in (("south", low, low <= south), ("north", high, high >= north)):
                if at_edge:
                    ends.append({"net": net, "x": x1, "y": end, "side": side, "width": width,
                                 "low": low, "high": high, "fed": 0})
                elif net in NETS:
                    failures.append(f"{net} strap at x {x1 / units:.3f} ends at y {end / units:.3f} inside "
                                    f"the die, so its {side} end cannot be fed")

    # FEED POINTS
    points = 0
    off = 0
    for net, entries in sources.items():
        for index, entry in enumerate(entries if isinstance(entries, list) else [entries]):
            points += 1
            if (not isinstance(entry, list) or len(entry) != 3 or not isinstance(entry[0], str)
                    or not all(isinstance(value, (int, float)) for value in entry[1:])):
                failures.append(f"{net} point {index + 1} {entry!r} is not [layer, x, y]")
                off += 1
                continue
            label = f'{net} point {index + 1} ["{entry[0]}", {entry[1]:.3f}, {entry[2]:.3f}]'
            layer, x, y = entry[0], round(entry[1] * units), round(entry[2] * units)
            if layer != "M7":
                failures.append(f"{label} is on {layer}, not on the M7 straps")
                off += 1
                continue
            hits = [end for end in ends
                    if abs(x - end["x"]) * 2 <= end["width"] and end["low"] <= y <= end["high"]
                    and abs(y - end["y"]) <= reach]
            own = [end for end in hits if end["net"] == net]
            for end in own:
                end["fed"] += 1
            if own:
                continue
            off += 1
            if not any(end["net"] == net for end in ends):
                if net not in NETS or straps.get(net):
                    failures.append(f"{label} is on no end of a {net} strap: no M7 strap of {net} "
                                    f"meets a die edge")
                continue
            if hits:
                failures.append(f"{label} is on the end of a {hits[0]['net']} strap, not of a {net} strap")
                continue
            nearest = min((end for end in ends if end["net"] == net),
                          key=lambda end: (x - end["x"]) ** 2 + (y - end["y"]) ** 2)
            failures.append(f"{label} is on no end of a {net} strap: the nearest, the {nearest['side']} end "
                            f"of the strap at x {nearest['x'] / units:.3f}, is {(x - nearest['x']) / units:+.3f} um "
                            f"away in x and {(y - nearest['y']) / units:+.3f} um in y")

    unfed = 0
    for end in ends:
        if end["net"] in NETS and not end["fed"]:
            unfed += 1
            failures.append(f"{end['net']} strap at x {end['x'] / units:.3f} has no feed point at its "
                            f"{end['side']} end (y {end['y'] / units:.3f})")

    # SUMMARY
    for net in NETS:
        given = sources.get(net, [])
        print(f"check_feed_points: {net}: {len(straps.get(net, []))} M7 straps in the layout, "
              f"{len(given) if isinstance(given, list) else 1} feed points")
    for failure in failures:
        print(f"check_feed_points: {failure}")
    total = sum(1 for end in ends if end["net"] in NETS)
    if failures:
        print(f"check_feed_points: FAIL, {len(failures)} {'failure' if len(failures) == 1 else 'failures'}: "
              f"{off} of {points} feed points off their net's strap ends, {unfed} of {total} strap ends "
              f"unfed ({feed_path} against {def_path})")
        sys.exit(1)
    print(f"check_feed_points: PASS, all {points} feed points lie at the ends of M7 straps of their net, "
          f"and all {total} strap ends of VDD and VSS are fed ({feed_path} against {def_path})")


if __name__ == "__main__":
    main()
