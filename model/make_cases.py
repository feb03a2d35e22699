#!/usr/bin/env python3
import argparse
import dataclasses
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import bira_model as model
from bira_model import COLUMNS, QUADRANTS, ROWS, Config, Record

GAP_MAX = 0xFFFF
SEED = 20240611
DEFAULT_OUT = Path(__file__).resolve().parent.parent / "tests" / "cases"


# RECORD HELPERS

def fails(bank, cells, step=1, gap=0):
    return [(gap, Record(bank, row, col, step)) for row, col in cells]


def row_failure(bank, row, cols, step=1, gap=0):
    return fails(bank, [(row, col) for col in cols], step, gap)


def col_failure(bank, col, rows, step=1, gap=0):
    return fails(bank, [(row, col) for row in rows], step, gap)


def marker(bank, row=0, col=0, gap=0):
    return [(gap, Record(bank, row, col, 0, fail=False, last=True))]


def with_last(items):
    gap, record = items[-1]
    return items[:-1] + [(gap, dataclasses.replace(record, last=True))]


def isolated(count, first_row=3, first_col=5, row_step=37, col_step=11):
    return [((first_row + k * row_step) % ROWS, (first_col + k * col_step) % COLUMNS) for k in range(count)]


# ANALYSIS TIMELINE
# Upper bounds in cycles of one quadrant's stream. A bank may open once the
# bank two before it has released its log and the testbench has read its
# final status, so at most one earlier bank holds a log and none is overrun.

PIPELINE = 5                   # port to bank control
START_DELAY = 10
PASS_OVERHEAD = 13
RELEASE_DELAY = 20
SEARCH_OVERHEAD = 4            # start, pick and end of one augmenting-path search
RESULT_DELAY = 150             # covers, result beats and the shared collector
LOG_MARGIN = 50
STATUS_READ = 300              # one testbench poll round, a BANKSTAT and four STORE reads for each quadrant


def bank_load(bank, result):
    return len(bank.logged), result.passes, result.matching, result.search_steps


class Timeline:
    def __init__(self):
        self.release = []
        self.result = []
        self.read = []

    # A pass reads every logged entry, and an empty bank still takes one pass.
    def close(self, time, load):
        entries, passes, matching, search_steps = load
        start = time + PIPELINE + START_DELAY
        if self.result:
            start = max(start, self.result[-1])
        release = start + max(passes, 1) * (entries + PASS_OVERHEAD) + RELEASE_DELAY
        result = release + search_steps + (matching + 1) * SEARCH_OVERHEAD + RESULT_DELAY
        read = result + STATUS_READ
        if self.read:
            read = max(read, self.read[-1] + STATUS_READ)
        self.release.append(release)
        self.result.append(result)
        self.read.append(read)

    def ready(self, index):
        if index < 2:
            return 0
        return max(self.release[index - 2] + LOG_MARGIN, self.read[index - 2])


def spacing_problems(stream, entries):
    times = model.bank_times(stream)
    if len(times) != len(entries):
        return [f"{len(times)} banks in the stream, {len(entries)} expected"]
    problems = []
    timeline = Timeline()
    for index, ((opened, closed), load) in enumerate(zip(times, entries)):
        if opened < timeline.ready(index):
            problems.append(f"bank {index} opens at {opened}, before {timeline.ready(index)}")
        if closed is None:
            problems.append(f"bank {index} is left open")
            break
        timeline.close(closed, load)
    return problems


# CASE WRITER

class CaseWriter:
    def __init__(self, name, title):
        self.name = name
        self.comments = [title]
        self.configs = {q: Config() for q in range(QUADRANTS)}
        self.plans = {q: [] for q in range(QUADRANTS)}

    def note(self, text):
        self.comments.append(text)

    def configure(self, quadrant, config):
        assert config.is_legal(), config
        self.configs[quadrant] = config

    def bank(self, quadrant, items, joined=False):
        # A joined bank starts in the cycle after the previous bank's last record.
        self.plans[quadrant].append(([item for item in items], joined))

    def schedule(self, quadrant, entries):
        plans = [(list(items), joined) for items, joined in self.plans[quadrant]]
        timeline = Timeline()
        stream = []
        time = -1
        left_open = False

        for index, (items, joined) in enumerate(plans):
            gap, record = items[0]
            if joined:
                gap = 0
            else:
                gap = max(gap, timeline.ready(index) - time - 1)
            items[0] = (gap, record)
            first = time + 1 + gap
            assert first >= timeline.ready(index), f"{self.name}: q{quadrant} bank {index} joined too early"
            if left_open:
                timeline.close(first, entries[index - 1])

            # Pad after the first record, so the last record still meets a joined bank.
            following = plans[index + 1] if index + 1 < len(plans) else None
            if following is not None and following[1]:
                assert len(items) > 1, f"{self.name}: a bank before a joined one needs two records"
                last = first + sum(1 + gap for gap, _ in items[1:])
                shortfall = timeline.ready(index + 1) - last - 1
                if shortfall > 0:
                    gap, record = items[1]
                    items[1] = (gap + shortfall, record)

            for gap, record in items:
                time += 1 + gap
            stream.extend(items)
            left_open = not items[-1][1].last
            if not left_open:
                timeline.close(time, entries[index])
        return stream

    def build(self):
        records = {q: [record for items, _ in self.plans[q] for _, record in items] for q in range(QUADRANTS)}
        for stream in records.values():
            assert all(record.bank < model.BANKS and record.row < ROWS and record.col < COLUMNS for record in stream)
        outcome = model.replay(self.configs, records)
        assert all(quadrant.open_bank is None for quadrant in outcome.quadrants), f"{self.name}: bank left open"
        streams = {}
        for quadrant in outcome.quadrants:
            q = quadrant.number
            assert len(quadrant.closed) == len(self.plans[q]), f"{self.name}: q{q} banks merged"
            entries = [bank_load(bank, result) for bank, result in quadrant.closed]
            streams[q] = self.schedule(q, entries)
            assert all(0 <= gap <= GAP_MAX for gap, _ in streams[q])
            assert not spacing_problems(streams[q], entries), f"{self.name}: q{q} spacing"
        return streams, outcome

    def write(self, folder):
        streams, outcome = self.build()
        rejected = 0
        for q, bank, result in outcome.results():
            optimum, problems = model.check_result(bank, result)
            assert not problems, f"{self.name}: q{q} bank {bank.number}: {problems}"
            rejected += result.status == model.UNREPAIRABLE and optimum is not None

        lines = ["// Generated by model/make_cases.py. Do not edit."]
        lines += [f"// {text}" for text in self.comments]
        lines += [f"{model.config_word(q, self.configs[q]):016x}" for q in range(QUADRANTS)]
        for q in range(QUADRANTS):
            lines += [f"{model.record_word(q, gap, record):016x}" for gap, record in streams[q]]
        lines += [f"{word:016x}" for word in model.expected_words(outcome)]
        lines.append(f"{model.KIND_END << 60:016x}")
        path = folder / f"{self.name}.mem"
        path.write_text("\n".join(lines) + "\n")

        statuses = [result.status for _, _, result in outcome.results()]
        return {
            "name": self.name,
            "records": sum(len(stream) for stream in streams.values()),
            "banks": len(statuses),
            "repaired": statuses.count(model.REPAIRED),
            "unrepairable": statuses.count(model.UNREPAIRABLE),
            "aborted": statuses.count(model.ABORTED),
            "rejected": rejected,
            "fuse": len(outcome.fuse) - 1,
            "bytes": path.stat().st_size,
        }


# R1 ROW-COUNTER READ-MODIFY-WRITE

def case_same_word():
    case = CaseWriter("r1_forwarding", "R1: same-word records at distances 1, 2 and 3, rows of one word, march row failure")
    case.note("q0 one row at distances 1, 2, 3; q1 rows of two and three words in turn")
    case.note("q2 rows of one word in turn; q3 march-style row failures")
    all_cols = range(COLUMNS)

    case.bank(0, with_last(row_failure(0, 8, all_cols)))
    case.bank(0, with_last(row_failure(1, 100, range(64), gap=1)))
    case.bank(0, with_last(row_failure(2, 201, range(64), gap=2)))

    case.bank(1, with_last(fails(0, [(row, col) for col in range(64) for row in (8, 20)])))
    case.bank(1, with_last(fails(1, [(row, col) for col in range(64) for row in (8, 20, 40)])))

    case.bank(2, with_last(fails(0, [(row, col) for col in range(64) for row in (8, 9)])))
    case.bank(2, with_last(fails(1, [(row, col) for col in range(64) for row in (8, 9, 10, 11)])))
    case.bank(2, with_last(fails(2, [(row, col) for col in range(64) for row in (12, 13)], gap=1)))

    # march elements with a read every second cycle, plus one stuck cell
    march = row_failure(0, 8, all_cols, step=1, gap=1)
    march += fails(0, [(500, 77)], step=1, gap=40)
    march += fails(0, [(500, 77)], step=2, gap=40)
    march += row_failure(0, 8, reversed(all_cols), step=2, gap=1)
    march += row_failure(0, 8, all_cols, step=3, gap=3)
    case.bank(3, march + marker(0))
    march = row_failure(1, 12, all_cols, step=1, gap=1) + row_failure(1, 13, all_cols, step=1, gap=1)
    march += row_failure(1, 13, reversed(all_cols), step=2, gap=1)
    march += row_failure(1, 12, reversed(all_cols), step=2, gap=1)
    case.bank(3, march + marker(1))
    return case


# R2 COUNTS ACROSS A BANK BOUNDARY

def boundary_pair(case, quadrant, bank_a, bank_b, follower, first, closed_by_last):
    # Rows 5 and 6 and column 10 end at count 4, and the last record is (5, 10).
    items = row_failure(bank_a, 5, (20, 21, 22)) + row_failure(bank_a, 6, (40, 41, 42, 43))
    items += col_failure(bank_a, 10, (8, 12, 16)) + fails(bank_a, [(5, 10)])
    case.bank(quadrant, with_last(items) if closed_by_last else items)

    row, col = first
    if follower == "row":
        cells = [(row, col), (9, col), (13, col)]
    elif follower == "word":
        cells = [(row, col), (5, 60), (6, 60), (7, 60)]
    else:
        cells = [(row, col), (row, 30), (row, 31)]
    case.bank(quadrant, fails(bank_b, cells) + marker(bank_b), joined=True)


def case_bank_boundary():
    case = CaseWriter("r2_bank_boundary", "R2: first record of a bank on the word and column of the previous bank's last record")
    case.note("previous bank leaves rows 5 and 6 and column 10 at count 4, then the next bank starts at once")
    case.note("q0 row counts, q1 column counts, q2 same bank number again, q3 bank change and other rows of the word")
    boundary_pair(case, 0, 0, 1, "row", (5, 10), closed_by_last=True)
    boundary_pair(case, 0, 2, 3, "row", (6, 10), closed_by_last=False)
    boundary_pair(case, 1, 0, 1, "column", (5, 10), closed_by_last=True)
    boundary_pair(case, 1, 2, 3, "column", (5, 10), closed_by_last=False)
    boundary_pair(case, 2, 4, 4, "row", (5, 10), closed_by_last=True)
    boundary_pair(case, 2, 5, 5, "column", (5, 10), closed_by_last=True)
    boundary_pair(case, 3, 10, 11, "column", (6, 10), closed_by_last=False)
    boundary_pair(case, 3, 12, 13, "word", (4, 10), closed_by_last=False)
    return case


# R3 LAST FLAG OF A DROPPED RECORD

def case_dropped_last():
    case = CaseWriter("r3_dropped_last", "R3: last record or bare end marker inside a must-repair line")
    case.note("q0 and q2 test the bank again at once, q1 and q3 end the stream with the bank")

    case.bank(0, with_last(row_failure(3, 7, range(10)) + fails(3, [(7, 200)])))
    case.bank(0, with_last(fails(3, [(100, 50)])), joined=True)
    items = row_failure(5, 7, range(10)) + col_failure(5, 200, range(20, 26))
    case.bank(0, with_last(items + fails(5, [(7, 200)])))
    case.bank(0, fails(5, [(101, 51)]) + marker(5), joined=True)

    case.bank(1, with_last(fails(8, [(64, 64), (65, 65)])))
    case.bank(1, with_last(col_failure(9, 33, range(10)) + fails(9, [(600, 33)])))

    case.bank(2, row_failure(20, 300, range(10)) + marker(20, 300, 5))
    case.bank(2, with_last(fails(20, [(400, 60)])), joined=True)

    items = col_failure(31, 80, range(10)) + row_failure(31, 301, range(100, 110))
    case.bank(3, with_last(fails(30, [(2, 2)])))
    case.bank(3, items + marker(31, 301, 80))
    return case


# R5 ABORT AND BANK CLOSE

def case_abort_close():
    case = CaseWriter("r5_abort_close", "R5: aborted banks closed by a last record, a bare end marker or a bank change")
    case.note("q0 abort then last record, q1 abort then bank change, q2 abort then end marker, q3 abort on the last record")
    case.note("the next bank starts at once unless it follows a bare end marker on q2")
    case.configure(3, Config(2, 2, 2, 2))
    five_rows = [(row, col) for row in (10, 20, 30, 40, 50) for col in range(row, row + 5)]
    five_cols = [(row, col) for col in (10, 20, 30, 40, 50) for row in range(col, col + 5)]
    cross = row_failure(0, 0, range(8)) + col_failure(0, 0, range(1, 8))

    items = fails(0, isolated(41)) + fails(0, isolated(5, first_row=900))
    case.bank(0, with_last(items))
    case.bank(0, with_last([(0, dataclasses.replace(r, bank=1)) for _, r in cross]), joined=True)
    case.bank(0, with_last(fails(2, five_rows)))
    case.bank(0, with_last(fails(3, [(1, 1), (2, 2)])), joined=True)

    case.bank(1, fails(0, five_rows) + fails(0, isolated(3)))
    case.bank(1, with_last(fails(1, [(7, 7)])), joined=True)
    case.bank(1, fails(2, five_cols))
    case.bank(1, with_last(fails(3, [(8, 9), (8, 10)])), joined=True)

    case.bank(2, fails(0, isolated(45)) + marker(0))
    case.bank(2, with_last(fails(1, [(3, 3)])))
    case.bank(2, with_last(fails(2, five_cols)))
    case.bank(2, with_last(fails(2, [(44, 45)])), joined=True)

    case.bank(3, with_last(fails(5, isolated(13))))
    case.bank(3, with_last(fails(6, [(1, 2), (1, 3), (1, 4)])), joined=True)
    case.bank(3, fails(7, [(row, col) for row in (10, 20, 30) for col in range(row, row + 3)]) + marker(7))
    return case


# R6 THRESHOLD EXTREMES

def threshold_banks(case, quadrant, config):
    # row 600 and column 70 stop at the threshold, row 610 and column 80 pass it
    thr_rows = config.thr_rows
    thr_cols = config.thr_cols
    case.bank(quadrant, with_last(row_failure(0, 511, range(COLUMNS))))
    case.bank(quadrant, with_last(col_failure(1, 200, range(40, 104))))
    cross = [(row, col) for row in range(32) for col in range(64) if row == 17 or col == 45]
    case.bank(quadrant, with_last(fails(2, cross)))
    cells = [(600, col) for col in range(thr_rows)] + [(610, col) for col in range(100, 101 + thr_rows)]
    case.bank(quadrant, with_last(fails(3, cells)))
    cells = [(row, 70) for row in range(700, 700 + thr_cols)] + [(row, 80) for row in range(800, 801 + thr_cols)]
    case.bank(quadrant, with_last(fails(4, cells)))


def case_thresholds():
    case = CaseWriter("r6_thresholds", "R6: thresholds at both ends of the legal range with row and column failures")
    configs = [Config(4, 4, 4, 4), Config(4, 4, 14, 14), Config(2, 3, 3, 2), Config(4, 0, 0, 14)]
    for quadrant, config in enumerate(configs):
        case.configure(quadrant, config)
        case.note(
            f"q{quadrant} S_r {config.spare_rows} S_c {config.spare_cols}"
            f" T_r {config.thr_rows} T_c {config.thr_cols}"
        )
        threshold_banks(case, quadrant, config)
    return case


# R7 ISOLATED FAILS

def case_isolated():
    case = CaseWriter("r7_isolated", "R7: isolated fails that the two extreme covers reject while a mixed repair exists")
    case.note("q0 4+4 spares, q1 1 spare row and 4 spare columns, q2 2+2, q3 4+4 with the column-heavy cover chosen")
    case.configure(1, Config(1, 4, 4, 4))
    case.configure(2, Config(2, 2, 2, 2))

    case.bank(0, with_last(fails(0, isolated(5))))
    case.bank(0, with_last(fails(1, isolated(4))))
    case.bank(0, with_last(fails(2, isolated(8))))
    case.bank(0, with_last(fails(3, isolated(9))))

    case.bank(1, with_last(fails(0, isolated(2))))
    case.bank(1, with_last(fails(1, isolated(5))))

    case.bank(2, with_last(fails(0, isolated(3))))
    case.bank(2, with_last(fails(1, isolated(2))))

    cells = [(1, 1), (1, 2), (3, 3), (4, 4), (5, 5), (6, 6)]
    case.bank(3, with_last(fails(0, cells)))
    return case


# S1 REPEATED FAILS OF ONE CELL

def stuck_cells(bank, cells, steps, gap=0):
    return [(gap, Record(bank, row, col, step)) for step in range(1, steps + 1) for row, col in cells]


def case_repeated_cell():
    case = CaseWriter("s1_repeated_cells", "S1: repeated fails of one stuck cell across BIST steps count once")
    case.note("q0 T 4 with five steps, q1 T 14 with fifteen steps, q2 repeats at distances 1 to 3, q3 1+1 spares")
    case.configure(1, Config(4, 4, 14, 14))
    case.configure(3, Config(1, 1, 1, 1))
    four = [(300, 17), (310, 27), (320, 37), (330, 47)]

    case.bank(0, with_last(stuck_cells(0, [(300, 17)], 5)))
    case.bank(0, with_last(stuck_cells(1, four, 5)))
    case.bank(0, with_last(stuck_cells(2, [(40, 41)], 5) + row_failure(2, 40, range(100, 106))))

    case.bank(1, with_last(stuck_cells(0, [(300, 17)], 15)))
    case.bank(1, with_last(stuck_cells(1, four, 15)))

    items = stuck_cells(0, [(77, 7)], 5, gap=0) + stuck_cells(0, [(77, 7)], 5, gap=1)
    items += stuck_cells(0, [(77, 7)], 5, gap=2)
    case.bank(2, with_last(items))
    case.bank(2, with_last(stuck_cells(1, [(77, 7), (77, 9)], 5)))

    case.bank(3, with_last(stuck_cells(0, [(500, 5)], 5)))
    case.bank(3, with_last(stuck_cells(1, [(500, 5), (600, 6)], 5)))
    return case


# S3 COUNTS FROM EARLIER BANKS

def case_counts_earlier_bank():
    case = CaseWriter("s3_stale_counts", "S3: row 1 left at count 4 by one bank, then a later bank fails rows 0 and 1 once each")
    case.note("the later bank fails (0, 50) and (1, 50), so its repair is column 50")
    case.note("q0 closed by last and started at once, q1 bank change, q3 row 0 also counted")
    case.note("q2 puts a bank with fails in other words between them, so the third bank has the first one's generation")

    bank_a = with_last(row_failure(0, 1, range(100, 104)))
    case.bank(0, bank_a)
    case.bank(0, with_last(fails(1, [(0, 50), (1, 50)])), joined=True)

    case.bank(1, row_failure(0, 1, range(100, 104)))
    case.bank(1, with_last(fails(1, [(0, 50), (1, 50)])), joined=True)

    case.bank(2, bank_a)
    case.bank(2, with_last(fails(1, [(500, 20), (501, 21)])))
    case.bank(2, with_last(fails(2, [(0, 50), (1, 50)])), joined=True)

    items = row_failure(0, 1, range(100, 104)) + row_failure(0, 0, range(110, 113))
    case.bank(3, with_last(items))
    case.bank(3, with_last(fails(1, [(0, 50), (300, 51), (1, 50)])), joined=True)
    return case


# FUSE IMAGE LIMIT

def case_fuse_limit():
    case = CaseWriter("fuse_limit", "Fuse image past 511 line words: every bank repaired with 4 rows and 4 columns")
    case.note("q0 and q2 test the even banks and q1 and q3 the odd ones, so 512 line words are found and 511 sent")
    case.note("each bank has four single fails, repaired by rows, and four fail pairs on one column each, repaired by columns")
    for quadrant in range(QUADRANTS):
        for bank in range(quadrant % 2, model.BANKS, 2):
            rows = [16 * bank + k for k in range(4)]
            cols = [10 + 8 * quadrant + k for k in range(4)]
            cells = [(row, 200 + k) for k, row in enumerate(rows)]
            cells += [(512 + 16 * bank + 2 * k + side, col) for k, col in enumerate(cols) for side in range(2)]
            case.bank(quadrant, with_last(fails(bank, cells)))
    return case


# RANDOM MIXED BANKS

def random_cells(rng, config):
    spares = config.spare_rows + config.spare_cols
    pattern = rng.choices(
        ["clean", "isolated", "cluster", "row", "column", "cross", "flood", "mixed"],
        weights=[1, 4, 6, 2, 2, 2, 1, 3],
    )[0]
    cells = []

    def add_isolated(count):
        cells.extend((rng.randrange(ROWS), rng.randrange(COLUMNS)) for _ in range(count))

    def add_cluster():
        top = rng.randrange(ROWS - 8)
        left = rng.randrange(COLUMNS - 8)
        height = rng.randint(2, 7)
        width = rng.randint(2, 7)
        density = rng.uniform(0.1, 0.6)
        for row in range(top, top + height):
            cells.extend((row, col) for col in range(left, left + width) if rng.random() < density)

    def add_row():
        row = rng.randrange(ROWS)
        length = rng.randint(1, 3 * config.thr_rows + 3)
        cells.extend((row, col) for col in rng.sample(range(COLUMNS), length))

    def add_column():
        col = rng.randrange(COLUMNS)
        length = rng.randint(1, 3 * config.thr_cols + 3)
        cells.extend((row, col) for row in rng.sample(range(ROWS), length))

    if pattern == "isolated":
        add_isolated(rng.randint(1, spares + 2))
    elif pattern == "cluster":
        add_cluster()
    elif pattern == "row":
        add_row()
    elif pattern == "column":
        add_column()
    elif pattern == "cross":
        add_row()
        add_column()
    elif pattern == "flood":
        add_isolated(rng.randint(max(1, config.log_limit - 3), config.log_limit + 5))
    elif pattern == "mixed":
        for _ in range(rng.randint(2, 4)):
            rng.choice([add_cluster, add_row, add_column, lambda: add_isolated(rng.randint(1, 3))])()

    # repeated cells stand for later BIST steps
    if cells and rng.random() < 0.3:
        cells += rng.choices(cells, k=rng.randint(1, len(cells)))
    order = rng.choice(["shuffle", "rows", "columns"])
    if order == "shuffle":
        rng.shuffle(cells)
    elif order == "rows":
        cells.sort()
    else:
        cells.sort(key=lambda cell: (cell[1], cell[0]))
    return cells


def random_config(rng, smallest_spare=1):
    spares = [smallest_spare] + list(range(smallest_spare, 5)) + [4, 4]
    spare_rows = rng.choice(spares)
    spare_cols = rng.choice(spares)
    thr_rows = rng.choice([spare_cols, spare_cols, rng.randint(spare_cols, 14)])
    thr_cols = rng.choice([spare_rows, spare_rows, rng.randint(spare_rows, 14)])
    return Config(spare_rows, spare_cols, thr_rows, thr_cols)


def case_random(seed=SEED, banks_per_quadrant=9):
    rng = random.Random(seed)
    case = CaseWriter("random_mixed", f"Random banks on all four quadrants, seed {seed}")
    for quadrant, (spare_rows, spare_cols) in enumerate([(4, 4), (4, 4), (2, 3), (3, 1)]):
        thr_rows = spare_cols if quadrant == 0 else rng.randint(spare_cols, 14)
        thr_cols = spare_rows if quadrant == 0 else rng.randint(spare_rows, 14)
        case.configure(quadrant, Config(spare_rows, spare_cols, thr_rows, thr_cols))
    for quadrant in range(QUADRANTS):
        config = case.configs[quadrant]
        case.note(
            f"q{quadrant} S_r {config.spare_rows} S_c {config.spare_cols}"
            f" T_r {config.thr_rows} T_c {config.thr_cols}, {banks_per_quadrant} banks"
        )
        previous = None
        for index in range(banks_per_quadrant):
            bank = rng.randrange(model.BANKS)
            if previous is not None and previous[1] == "change":
                while bank == previous[0]:
                    bank = rng.randrange(model.BANKS)
            cells = random_cells(rng, config)
            items = [(rng.choice([0, 0, 0, 1, 2]), Record(bank, row, col, rng.randrange(512))) for row, col in cells]

            ending = rng.choice(["last", "marker", "change"])
            if ending == "change" and (len(items) < 2 or index == banks_per_quadrant - 1):
                ending = "marker"
            if ending == "last" and not items:
                ending = "marker"
            if ending == "last":
                items = with_last(items)
            elif ending == "marker":
                items += marker(bank, rng.randrange(ROWS), rng.randrange(COLUMNS))

            joined = previous is not None and previous[2] > 1 and rng.random() < 0.5
            case.bank(quadrant, items, joined)
            previous = (bank, ending, len(items))
    return case


CASES = [
    case_same_word,
    case_bank_boundary,
    case_dropped_last,
    case_abort_close,
    case_thresholds,
    case_isolated,
    case_repeated_cell,
    case_counts_earlier_bank,
    case_fuse_limit,
    case_random,
]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the generated test cases.")
    parser.add_argument("--out", type=Path, default=DEFAULT_OUT, help="output folder")
    args = parser.parse_args(argv)
    args.out.mkdir(parents=True, exist_ok=True)

    print(f"{'case':26s} {'records':>7s} {'banks':>5s} {'rep':>4s} {'unrep':>5s} {'abort':>5s} {'rej':>4s} {'fuse':>5s} {'bytes':>7s}")
    total = 0
    for make in CASES:
        row = make().write(args.out)
        total += row["bytes"]
        print(
            f"{row['name']:26s} {row['records']:7d} {row['banks']:5d} {row['repaired']:4d}"
            f" {row['unrepairable']:5d} {row['aborted']:5d} {row['rejected']:4d} {row['fuse']:5d} {row['bytes']:7d}"
        )
    print(f"total {total} bytes")
    return 0


if __name__ == "__main__":
    sys.exit(main())
