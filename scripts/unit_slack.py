#!/usr/bin/env python3
# Run from the project's root: python3 scripts/unit_slack.py REPORTS/4_cts_endpoints.rpt [--depth 2]

import argparse
import re
import sys

ROW = re.compile(r"^(\S+)(?:\s+\([^)]*\))?\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)(?:\s+\((?:MET|VIOLATED)\))?\s*$")
HEADER = re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$")
GROUP = re.compile(r"^max_delay/setup group (\S+)$")


def unit_of(endpoint, depth):
    name = endpoint.rsplit("/", 1)[0] if "/" in endpoint else endpoint
    parts = name.replace("\\", "").split(".")
    if len(parts) == 1:
        return "(ports and top cells)"
    parts = [re.sub(r"\[\d+\]$", "[*]", part) for part in parts[:-1]]
    return ".".join(parts[:depth])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy that name a unit")
    args = parser.parse_args()

    units = {}
    rows = 0
    group = None
    with open(args.report) as stream:
        for line in stream:
            line = line.rstrip("\n")
            if GROUP.match(line):
                group = GROUP.match(line).group(1)
                continue
            if HEADER.match(line) or re.match(r"^\s+Required\s+Actual$", line):
                continue
            if not line.strip() or line.startswith("-"):
                continue
            if group is None:
                sys.exit(f"unit_slack: endpoint before any path group in {args.report}: {line}")
            match = ROW.match(line.strip())
            if not match:
                sys.exit(f"unit_slack: unparsed line in {args.report}: {line.rstrip()}")
            rows += 1
            slack = float(match.group(4))
            unit = units.setdefault((group, unit_of(match.group(1), args.depth)), [slack, 0, 0, match.group(1)])
            unit[2] += 1
            if slack < unit[0]:
                unit[0], unit[3] = slack, match.group(1)
            if slack < 0:
                unit[1] += 1
    if rows == 0:
        sys.exit(f"unit_slack: no endpoint rows in {args.report}")

    print(f"{'group':14s} {'unit':32s} {'worst':>8s} {'failing':>8s} {'listed':>7s}  worst endpoint")
    for (group, name), (slack, failing, listed, endpoint) in sorted(units.items(), key=lambda item: item[1][0]):
        print(f"{group:14s} {name:32s} {slack:8.3f} {failing:8d} {listed:7d}  {endpoint}")


if __name__ == "__main__":
    main()
