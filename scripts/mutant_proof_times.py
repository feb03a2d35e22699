#!/usr/bin/env python3
"""Report the equivalence proofs that a sign-off run made for one mutant.

Reads the run folder that the sign-off command left (mutants/mutants.csv and
mutants/proofs/), finds the mutant whose change text holds the given text, and
prints, for each proof log of that mutant, the command's CPU limit, its first
proof stage, the last time the prover printed and its last result line.

This is a record of the run, not a check: the verdict stays the sign-off
command's. It exits 1 when the folder, the table, the mutant or its proof logs
are missing, so a run that left nothing to report is not read as a report.

    scripts/mutant_proof_times.py build/signoff/bira_engine \
        'u_front.g_column[254].counter_q is never reset'
"""

import csv
import re
import sys
from pathlib import Path

RESULT_WORDS = ("Property proved", "Property DISPROVED", "UNSATISFIABLE", "SATISFIABLE",
                "UNDECIDED", "Networks are equivalent", "Networks are NOT EQUIVALENT",
                "Networks are not equivalent")
TIME = re.compile(r"([0-9]+\.[0-9]+) sec")


def describe(log: Path) -> str:
    cmd_file = log.with_name(log.name + ".cmd")
    cmd = cmd_file.read_text() if cmd_file.exists() else ""
    limit = re.search(r"--cpu=([0-9]+)", cmd)
    stage = re.search(r"-c '([^']*)'", cmd)
    first = stage.group(1).split(";")[-1].strip() if stage else "?"
    text = log.read_text(errors="replace")
    times = TIME.findall(text)
    results = [line.strip() for line in text.splitlines()
               if any(word in line for word in RESULT_WORDS)]
    last_time = f"{float(times[-1]):.2f} s" if times else "none printed"
    result = results[-1] if results else "no result line (stopped at the limit or ended)"
    return (f"{log.name}: CPU limit {limit.group(1) + ' s' if limit else '?'}, "
            f"last stage '{first}', last time {last_time}; {result}")


def main() -> int:
    if len(sys.argv) != 3:
        print(__doc__)
        return 2
    run = Path(sys.argv[1])
    text = sys.argv[2]
    table = run / "mutants" / "mutants.csv"
    if not table.exists():
        print(f"mutant proof times: {table} is missing")
        return 1
    with table.open(newline="") as handle:
        rows = [row for row in csv.DictReader(handle) if text in row.get("change", "")]
    if not rows:
        print(f"mutant proof times: no mutant in {table} changes '{text}'")
        return 1
    status = 0
    for row in rows:
        number = row["number"]
        print(f"mutant {number} ({row['draw']}): {row['verdict']}; {row['change']}")
        logs = sorted((run / "mutants" / "proofs").glob(f"*{number}.log")) + \
            sorted((run / "mutants" / "proofs").glob(f"*{number}_*.log"))
        logs = [log for log in logs if re.fullmatch(rf"[a-z_]*{number}(_[a-z]+)?\.log", log.name)]
        if not logs:
            print(f"  no proof log for mutant {number} in {run / 'mutants' / 'proofs'}")
            status = 1
        for log in logs:
            print("  " + describe(log))
    return status


if __name__ == "__main__":
    sys.exit(main())
