#!/usr/bin/env python3
import re
import sys

SEGMENT_POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def main():
    if len(sys.argv) != 7:
        sys.exit("usage: keepout_wires.py DEF LEFT BOTTOM RIGHT TOP SPARED_LAYER (microns)")
    path, spared = sys.argv[1], sys.argv[6]
    left, bottom, right, top = (float(value) for value in sys.argv[2:6])
    units = None
    in_nets = False
    hits = {}
    statement = []
    with open(path) as stream:
        for line in stream:
            if units is None:
                match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    units = float(match.group(1))
            if re.match(r"^NETS \d+", line):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            statement.append(line)
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            for part in re.split(r"\+ ROUTED|\+ FIXED|\+ COVER|\bNEW\b", text)[1:]:
                words = part.split()
                if not words:
                    continue
                layer = words[0]
                points = []
                last = [None, None]
                for x, y in SEGMENT_POINT.findall(part):
                    last = [last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)]
                    points.append(tuple(last))
                for (x1, y1), (x2, y2) in zip(points, points[1:] or points):
                    xs = sorted((x1 / units, x2 / units))
                    ys = sorted((y1 / units, y2 / units))
                    if layer != spared and xs[1] > left + 0.01 and ys[1] > bottom + 0.01 \
                            and xs[0] < right - 0.01 and ys[0] < top - 0.01:
                        hits[layer] = hits.get(layer, 0) + 1
    if units is None or not in_nets:
        sys.exit(f"keepout_wires: no UNITS or NETS section in {path}")
    for layer, count in sorted(hits.items()):
        print(f"{layer} {count}")


if __name__ == "__main__":
    main()
