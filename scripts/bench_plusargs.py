#!/usr/bin/env python3
"""Print the testbench runs of a design file, one line each: the run's
plusargs followed by +period_ns of the first clock, as the sign-off command
gives them. Exits 1 if the file names no run.

    scripts/bench_plusargs.py designs/bira_engine.json
"""

import json
import sys

design = json.load(open(sys.argv[1]))
runs = design["bench"]["plusargs"]
period = design["clocks"][0]["period_ns"]
if not runs:
    print(f"{sys.argv[1]}: no testbench run", file=sys.stderr)
    sys.exit(1)
for run in runs:
    print(f"{run} +period_ns={period}")
