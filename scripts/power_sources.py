#!/usr/bin/env python3
"""Feed points of both levels' supply nets, from the top's final DEF.

The top is fed at both ends of every second TopMetal2 strap of each net, on
the die's west and east edges, as a core ring fed from pads would. The
engine is fed where the top's TopMetal2 straps of the same net cross its
TopMetal1 supply pins, taken at u_eng1, which stands unmirrored at the grid's
origin. Each level's points are written as the [power] table of a TOML
file that its sign-off configuration includes.

usage: power_sources.py TOP_DEF ENGINE_DEF TOP_TOML ENGINE_TOML
"""
import re
import sys

NETS = ("VDD", "VSS")
EDGE_INSET = 3.0   # um from the strap's end to the feed point


def fail(message):
    print(f"power_sources: {message}", file=sys.stderr)
    sys.exit(1)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        fail(f"{path}: no UNITS line")
    scale = float(units.group(1))
    special = re.search(r"^SPECIALNETS \d+ ;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not special:
        fail(f"{path}: no SPECIALNETS section")
    stripes = {net: [] for net in NETS}
    for block in re.split(r"^\s*- ", special.group(1), flags=re.M):
        name = block.split(None, 1)[0] if block.strip() else ""
        if name not in NETS:
            continue
        for layer, x1, y1, x2, y2 in re.findall(
                r"(\w+) \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)", block):
            x2 = x1 if x2 == "*" else x2
            y2 = y1 if y2 == "*" else y2
            stripes[name].append((layer, int(x1) / scale, int(y1) / scale, int(x2) / scale, int(y2) / scale))
    components = {}
    for name, master, x, y, orient in re.findall(
            r"^\s*- (\S+) (\S+) \+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+) ;", text, re.M):
        components[name] = (master, int(x) / scale, int(y) / scale, orient)
    return stripes, components


def horizontal(stripes, layer):
    return sorted({(y1, x1, x2) for l, x1, y1, x2, y2 in stripes if l == layer and y1 == y2})


def vertical(stripes, layer):
    return sorted({(x1, min(y1, y2), max(y1, y2)) for l, x1, y1, x2, y2 in stripes if l == layer and x1 == x2})


HEADER = "# Written by scripts/power_sources.py from the final layouts. Do not edit.\n[power]\n"


def toml_points(net, layer, points):
    lines = [f"sources.{net} = ["]
    for x, y in points:
        lines.append(f'  ["{layer}", {x:.2f}, {y:.2f}],')
    lines.append("]")
    return "\n".join(lines)


def main():
    if len(sys.argv) != 5:
        fail("usage: power_sources.py TOP_DEF ENGINE_DEF TOP_TOML ENGINE_TOML")
    top_stripes, components = read_def(sys.argv[1])
    engine_stripes, _ = read_def(sys.argv[2])

    # TOP
    top_tables = []
    for net in NETS:
        straps = horizontal(top_stripes[net], "TopMetal2")
        if len(straps) < 4:
            fail(f"top {net}: {len(straps)} TopMetal2 straps")
        points = []
        for y, x1, x2 in straps[::2]:
            points += [(x1 + EDGE_INSET, y), (x2 - EDGE_INSET, y)]
        top_tables.append(toml_points(net, "TopMetal2", points))

    # ENGINE
    if "u_eng1" not in components:
        fail("top DEF has no u_eng1")
    master, left, bottom, orient = components["u_eng1"]
    if master != "bira_engine" or orient != "N":
        fail(f"u_eng1 is {master} in {orient}, expected bira_engine in N")
    engine_tables = []
    for net in NETS:
        pins = vertical(engine_stripes[net], "TopMetal1")
        if not pins:
            fail(f"engine {net}: no TopMetal1 straps")
        top_height = max(y2 for x, y1, y2 in pins) + bottom
        crossings = [y - bottom for y, x1, x2 in horizontal(top_stripes[net], "TopMetal2")
                     if bottom < y < top_height]
        points = [(x, y) for x, y1, y2 in pins for y in crossings if y1 <= y <= y2]
        if not points:
            fail(f"engine {net}: no crossing with the top's straps")
        engine_tables.append(toml_points(net, "TopMetal1", points))

    for path, tables in ((sys.argv[3], top_tables), (sys.argv[4], engine_tables)):
        with open(path, "w") as out:
            out.write(HEADER + "\n".join(tables) + "\n")
        print(f"power_sources: {path}")


if __name__ == "__main__":
    main()
