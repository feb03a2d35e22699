#!/usr/bin/env python3
import argparse
import sys
from collections import Counter
from dataclasses import dataclass, field

# STATUS CODES
NOT_TESTED = 0
CLEAN = 1
REPAIRED = 2
UNREPAIRABLE = 3
ABORTED = 4
OVERRUN = 5
IN_TEST = 6

STATUS_NAMES = {
    NOT_TESTED: "not tested",
    CLEAN: "clean",
    REPAIRED: "repaired",
    UNREPAIRABLE: "unrepairable",
    ABORTED: "aborted",
    OVERRUN: "overrun",
    IN_TEST: "in test",
}

# SIZES
QUADRANTS = 4
BANKS = 32
ROWS = 1024
COLUMNS = 256
MAX_SPARES = 4
MAX_THRESHOLD = 14
MATRIX_N = 24
TAG_ENTRIES = 64
FUSE_LINE_LIMIT = 511
CRC_POLYNOMIAL = 0x07          # x^8 + x^2 + x + 1

# CASE FILE KINDS
KIND_CONFIG = 0x1
KIND_RECORD = 0x2
KIND_STORE = 0x3
KIND_STATUS = 0x4
KIND_FUSE = 0x5
KIND_END = 0xF


# CONFIGURATION

@dataclass(frozen=True)
class Config:
    spare_rows: int = 4
    spare_cols: int = 4
    thr_rows: int = 4
    thr_cols: int = 4

    @classmethod
    def from_qcfg(cls, value):
        return cls(
            spare_rows=value & 0x7,
            spare_cols=(value >> 4) & 0x7,
            thr_rows=(value >> 8) & 0xF,
            thr_cols=(value >> 12) & 0xF,
        )

    def qcfg(self):
        return self.spare_rows | self.spare_cols << 4 | self.thr_rows << 8 | self.thr_cols << 12

    def is_legal(self):
        return (
            0 <= self.spare_rows <= MAX_SPARES
            and 0 <= self.spare_cols <= MAX_SPARES
            and self.spare_cols <= self.thr_rows <= MAX_THRESHOLD
            and self.spare_rows <= self.thr_cols <= MAX_THRESHOLD
        )

    @property
    def log_limit(self):
        return self.spare_rows * (self.thr_rows + 1) + self.spare_cols * (self.thr_cols + 1)


# FAIL RECORDS

@dataclass(frozen=True)
class Record:
    bank: int
    row: int = 0
    col: int = 0
    step: int = 0
    fail: bool = True
    last: bool = False

    @classmethod
    def from_word(cls, word):
        return cls(
            bank=(word >> 29) & 0x1F,
            row=(word >> 19) & 0x3FF,
            col=(word >> 11) & 0xFF,
            step=(word >> 2) & 0x1FF,
            fail=bool((word >> 1) & 1),
            last=bool(word & 1),
        )

    def word(self):
        return (
            self.bank << 29
            | self.row << 19
            | self.col << 11
            | self.step << 2
            | int(self.fail) << 1
            | int(self.last)
        )


# STREAMING

@dataclass
class Bank:
    number: int
    config: Config
    logged: list = field(default_factory=list)
    logged_cells: set = field(default_factory=set)
    dropped: list = field(default_factory=list)
    duplicates: int = 0
    row_count: Counter = field(default_factory=Counter)
    col_count: Counter = field(default_factory=Counter)
    mr_rows: list = field(default_factory=list)
    mr_cols: list = field(default_factory=list)
    seen: set = field(default_factory=set)          # every distinct failing cell
    abort_reason: str = ""
    cells_at_abort: frozenset = frozenset()         # failing cells up to the aborting record

    @property
    def aborted(self):
        return bool(self.abort_reason)

    def take_fail(self, row, col):
        cell = (row, col)
        self.seen.add(cell)
        if self.aborted:
            return
        config = self.config

        if self.row_count[row] > config.thr_rows or self.col_count[col] > config.thr_cols:
            self.dropped.append(cell)
            return
        if cell in self.logged_cells:
            self.duplicates += 1
            return

        # abort check before logging
        row_must_repair = self.row_count[row] + 1 > config.thr_rows
        col_must_repair = self.col_count[col] + 1 > config.thr_cols
        if len(self.logged) >= config.log_limit:
            self.abort_reason = "log limit"
        elif len(self.mr_rows) + row_must_repair > config.spare_rows:
            self.abort_reason = "must-repair rows"
        elif len(self.mr_cols) + col_must_repair > config.spare_cols:
            self.abort_reason = "must-repair columns"
        if self.aborted:
            self.cells_at_abort = frozenset(self.seen)
            return

        self.logged.append(cell)
        self.logged_cells.add(cell)
        self.row_count[row] += 1
        self.col_count[col] += 1
        if row_must_repair:
            self.mr_rows.append(row)
        if col_must_repair:
            self.mr_cols.append(col)


@dataclass
class Result:
    bank: int
    status: int
    rows: tuple = ()
    cols: tuple = ()
    reason: str = ""
    passes: int = 0                                 # reduction passes, each over the whole log
    matching: int = 0
    search_steps: int = 0                           # levels and flips of every augmenting-path search

    def store_words(self):
        row_enables = (1 << len(self.rows)) - 1
        col_enables = (1 << len(self.cols)) - 1
        rows = list(self.rows) + [0] * (4 - len(self.rows))
        cols = list(self.cols) + [0] * (4 - len(self.cols))
        return [
            self.status | self.bank << 3 | row_enables << 8 | col_enables << 12,
            rows[0] | rows[1] << 16,
            rows[2] | rows[3] << 16,
            cols[0] | cols[1] << 8 | cols[2] << 16 | cols[3] << 24,
        ]


class Quadrant:
    def __init__(self, number, config=None, matrix_n=MATRIX_N):
        self.number = number
        self.config = config or Config()
        self.matrix_n = matrix_n
        self.open_bank = None
        self.closed = []                            # (Bank, Result) in closing order

    def take(self, record):
        if self.open_bank is not None and record.bank != self.open_bank.number:
            self.close()
        if self.open_bank is None:
            self.open_bank = Bank(record.bank, self.config)
        if record.fail:
            self.open_bank.take_fail(record.row, record.col)
        if record.last:
            self.close()

    def close(self):
        bank = self.open_bank
        self.open_bank = None
        self.closed.append((bank, analyze(bank, self.matrix_n)))


# ANALYSIS

def analyze(bank, matrix_n=MATRIX_N):
    config = bank.config
    if bank.aborted:
        return Result(bank.number, ABORTED, reason=bank.abort_reason)
    if not bank.logged:
        return Result(bank.number, CLEAN)

    # must-repair reduction
    mr_rows = set(bank.mr_rows)
    mr_cols = set(bank.mr_cols)
    free_rows = config.spare_rows - len(mr_rows)
    free_cols = config.spare_cols - len(mr_cols)
    passes = 0
    while True:
        survivors = [(r, c) for r, c in bank.logged if r not in mr_rows and c not in mr_cols]
        row_fails = Counter(r for r, _ in survivors)
        col_fails = Counter(c for _, c in survivors)
        passes += 1
        if len(row_fails) > TAG_ENTRIES or len(col_fails) > TAG_ENTRIES:
            return Result(bank.number, UNREPAIRABLE, reason="tag overflow", passes=passes)

        new_rows = {r for r, count in row_fails.items() if count > free_cols}
        new_cols = {c for c, count in col_fails.items() if count > free_rows}
        if not new_rows and not new_cols:
            break
        mr_rows |= new_rows
        mr_cols |= new_cols
        free_rows -= len(new_rows)
        free_cols -= len(new_cols)
        if free_rows < 0 or free_cols < 0:
            return Result(bank.number, UNREPAIRABLE, reason="reduction", passes=passes)

    # compaction
    rows = list(dict.fromkeys(r for r, _ in survivors))
    cols = list(dict.fromkeys(c for _, c in survivors))
    if len(rows) > matrix_n or len(cols) > matrix_n:
        return Result(bank.number, UNREPAIRABLE, reason="compaction", passes=passes)
    row_index = {r: i for i, r in enumerate(rows)}
    col_index = {c: i for i, c in enumerate(cols)}
    adjacency = [set() for _ in rows]
    for r, c in survivors:
        adjacency[row_index[r]].add(col_index[c])

    # matching
    steps = []
    row_match, col_match = maximum_matching(adjacency, len(cols), steps=steps)
    matched = sum(mate is not None for mate in row_match)
    if matched > free_rows + free_cols:
        return Result(bank.number, UNREPAIRABLE, reason="matching", passes=passes, matching=matched,
                      search_steps=sum(steps))

    # covers, row-heavy first
    for cover_rows, cover_cols in koenig_covers(adjacency, row_match, col_match):
        if len(cover_rows) <= free_rows and len(cover_cols) <= free_cols:
            return Result(
                bank.number,
                REPAIRED,
                rows=tuple(sorted(mr_rows | {rows[i] for i in cover_rows})),
                cols=tuple(sorted(mr_cols | {cols[i] for i in cover_cols})),
                passes=passes,
                matching=matched,
                search_steps=sum(steps),
            )
    return Result(bank.number, UNREPAIRABLE, reason="cover", passes=passes, matching=matched, search_steps=sum(steps))


# With steps given, each search appends its number of levels plus the
# length of the path that it flips.
def maximum_matching(adjacency, col_total, row_order=None, col_order=None, steps=None):
    row_total = len(adjacency)
    row_order = list(range(row_total)) if row_order is None else list(row_order)
    col_order = list(range(col_total)) if col_order is None else list(col_order)
    col_rank = {c: k for k, c in enumerate(col_order)}
    row_match = [None] * row_total
    col_match = [None] * col_total

    while True:
        # breadth-first search from every unmatched row
        frontier = [r for r in row_order if row_match[r] is None]
        parent = {}
        end = None
        levels = 0
        while frontier and end is None:
            levels += 1
            reached = []
            for r in frontier:
                for c in sorted(adjacency[r], key=col_rank.get):
                    if c not in parent:
                        parent[c] = r
                        reached.append(c)
            free = [c for c in reached if col_match[c] is None]
            if free:
                end = min(free, key=col_rank.get)
            else:
                frontier = [col_match[c] for c in reached]
        if end is None:
            if steps is not None:
                steps.append(levels)
            return row_match, col_match

        # flip the path
        col = end
        while col is not None:
            row = parent[col]
            next_col = row_match[row]
            row_match[row] = col
            col_match[col] = row
            col = next_col
            levels += 1
        if steps is not None:
            steps.append(levels)


def _alternating_reach(adjacency, match, mate):
    start = {v for v in range(len(adjacency)) if match[v] is None}
    near = set(start)
    far = set()
    frontier = list(start)
    while frontier:
        next_frontier = []
        for v in frontier:
            for w in adjacency[v]:
                if w in far:
                    continue
                far.add(w)
                # An unmatched vertex here would be an augmenting path.
                assert mate[w] is not None, "matching is not maximum"
                if mate[w] not in near:
                    near.add(mate[w])
                    next_frontier.append(mate[w])
        frontier = next_frontier
    return near, far


def koenig_covers(adjacency, row_match, col_match):
    row_total = len(adjacency)
    col_total = len(col_match)
    transposed = [set() for _ in range(col_total)]
    for r, neighbours in enumerate(adjacency):
        for c in neighbours:
            transposed[c].add(r)

    rows_reached, cols_reached = _alternating_reach(adjacency, row_match, col_match)
    row_heavy = (set(range(row_total)) - rows_reached, cols_reached)

    cols_reached, rows_reached = _alternating_reach(transposed, col_match, row_match)
    col_heavy = (rows_reached, set(range(col_total)) - cols_reached)

    matched = sum(mate is not None for mate in row_match)
    for cover_rows, cover_cols in (row_heavy, col_heavy):
        assert len(cover_rows) + len(cover_cols) == matched
    return row_heavy, col_heavy


# ENGINE SCHEDULE
# The search as the engine runs it, one level a cycle: every unmatched row is
# in the first frontier, a column's parent is the lowest frontier row that
# reaches it, the lowest free column of a level ends the search, and the
# path is flipped back through the parents. A fault can be set to check
# which banks would show a wrong entry of the engine's tables:
#   parent_skip: (row, col) left out when the parent of col is picked. A
#                column with no parent gets NO_ROW, a row that does not exist.
#   reach_skip:  a column that the column-heavy reach never enters.
#   matrix_skip: (row, col) missing from the matrix altogether.
NO_ROW = 31


def engine_covers(adjacency, col_total, free_rows, free_cols, parent_skip=None, reach_skip=None, matrix_skip=None):
    rows = range(len(adjacency))
    edges = [set(adjacency[r]) - ({matrix_skip[1]} if matrix_skip and matrix_skip[0] == r else set()) for r in rows]
    row_mate = [None] * len(edges)
    col_mate = [None] * col_total
    matched = 0

    # matching, one augmenting path per search
    while True:
        frontier = {r for r in rows if row_mate[r] is None}
        reached_rows = set(frontier)
        visited = set()
        parent = {}
        free = set()
        while frontier:
            new = {c for r in frontier for c in edges[r]} - visited
            for c in new:
                hits = [r for r in frontier if c in edges[r] and (r, c) != parent_skip]
                parent[c] = min(hits) if hits else NO_ROW
            visited |= new
            free = {c for c in new if col_mate[c] is None}
            if free:
                break
            frontier = {r for r in rows if row_mate[r] is not None and row_mate[r] in new}
            reached_rows |= frontier
        if not free:
            break
        col = min(free)
        while col is not None:
            row = parent[col]
            col_mate[col] = row
            if row == NO_ROW:
                break
            col, row_mate[row] = row_mate[row], col
        matched += 1
        if matched > free_rows + free_cols:
            return None

    # column-heavy reach from the unmatched columns
    frontier = {c for c in range(col_total) if col_mate[c] is None}
    reached_cols = set(frontier)
    visited_rows = set()
    while frontier:
        new_rows = {r for r in rows if edges[r] & frontier} - visited_rows
        visited_rows |= new_rows
        frontier = {c for c in range(col_total) if col_mate[c] in new_rows and c != reach_skip}
        reached_cols |= frontier

    covers = (
        (set(rows) - reached_rows, visited),
        (visited_rows, set(range(col_total)) - reached_cols),
    )
    for cover_rows, cover_cols in covers:
        if len(cover_rows) <= free_rows and len(cover_cols) <= free_cols:
            return tuple(sorted(cover_rows)), tuple(sorted(cover_cols))
    return None


def tag_matrix(cells):
    # Tags follow the first appearance of each row and column.
    row_tags = {}
    col_tags = {}
    for row, col in cells:
        row_tags.setdefault(row, len(row_tags))
        col_tags.setdefault(col, len(col_tags))
    adjacency = [set() for _ in row_tags]
    for row, col in cells:
        adjacency[row_tags[row]].add(col_tags[col])
    return adjacency, len(col_tags)


# Banks at the limit of four spare rows and four spare columns: four rows of
# four fails in columns of their own, and four columns whose fails lie in
# other rows. A bank is returned, as cells in log order, when the given
# fault changes what the engine reports.
def find_fault_bank(rng, trials, **fault):
    for _ in range(trials):
        rows = rng.sample(range(ROWS), 4 + 12)
        cols = rng.sample(range(COLUMNS), 20)
        cells = {(rows[k], col) for k in range(4) for col in cols[4 + 4 * k: 8 + 4 * k]}
        others = rows[4: 4 + rng.randint(1, 12)]
        for col in cols[:4]:
            cells |= {(rng.choice(others), col) for _ in range(rng.randint(1, 4))}
        if max(Counter(row for row, _ in cells).values()) > 4 or max(Counter(col for _, col in cells).values()) > 4:
            continue
        order = sorted(cells)
        rng.shuffle(order)
        adjacency, col_total = tag_matrix(order)
        if engine_covers(adjacency, col_total, 4, 4) != engine_covers(adjacency, col_total, 4, 4, **fault):
            return order
    return None


# EXHAUSTIVE OPTIMUM

def optimum_repair(cells, spare_rows, spare_cols):
    best = None

    # Every repair covers the first uncovered fail by its row or by its column.
    def search(remaining, rows, cols):
        nonlocal best
        needed = len(rows) + len(cols) + (1 if remaining else 0)
        if best is not None and needed >= len(best[0]) + len(best[1]):
            return
        if not remaining:
            best = (rows, cols)
            return
        row, col = remaining[0]
        if len(rows) < spare_rows:
            search([cell for cell in remaining if cell[0] != row], rows + (row,), cols)
        if len(cols) < spare_cols:
            search([cell for cell in remaining if cell[1] != col], rows, cols + (col,))

    search(sorted(set(cells)), (), ())
    if best is None:
        return None
    return tuple(sorted(best[0])), tuple(sorted(best[1]))


def check_result(bank, result):
    config = bank.config
    cells = bank.cells_at_abort if bank.aborted else bank.seen
    optimum = optimum_repair(cells, config.spare_rows, config.spare_cols)
    problems = []

    if result.status == REPAIRED:
        uncovered = [cell for cell in bank.seen if cell[0] not in result.rows and cell[1] not in result.cols]
        if uncovered:
            problems.append(f"repair leaves {len(uncovered)} fails, first {uncovered[0]}")
        if len(result.rows) > config.spare_rows or len(result.cols) > config.spare_cols:
            problems.append("repair exceeds the spares")
        if list(result.rows) != sorted(set(result.rows)) or list(result.cols) != sorted(set(result.cols)):
            problems.append("repair lines not in ascending order")
        if optimum is not None and len(result.rows) + len(result.cols) != len(optimum[0]) + len(optimum[1]):
            problems.append("repair is not minimum")
    elif result.status == CLEAN:
        if bank.seen:
            problems.append("clean bank has fails")
    elif result.status == ABORTED:
        if optimum is not None:
            problems.append("aborted bank is repairable")
    elif result.status == UNREPAIRABLE:
        # Only the choice between the two extreme covers may reject a repairable bank.
        if optimum is not None and result.reason != "cover":
            problems.append(f"rejected by {result.reason} but repairable")
    else:
        problems.append(f"unexpected status {result.status}")
    return optimum, problems


# FUSE IMAGE

def crc8(value, width=24):
    crc = 0
    for position in range(width - 1, -1, -1):
        feedback = ((crc >> 7) ^ (value >> position)) & 1
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def with_crc(word):
    return word | crc8(word >> 8)


def fuse_image(store):
    lines = []
    for quadrant in range(QUADRANTS):
        for bank in range(BANKS):
            words = store.get((quadrant, bank))
            if words is None or words[0] & 0x7 != REPAIRED:
                continue
            row_enables = (words[0] >> 8) & 0xF
            col_enables = (words[0] >> 12) & 0xF
            rows = [words[1] & 0x3FF, (words[1] >> 16) & 0x3FF, words[2] & 0x3FF, (words[2] >> 16) & 0x3FF]
            cols = [(words[3] >> (8 * k)) & 0xFF for k in range(4)]
            header = quadrant << 28 | bank << 23
            for k in range(4):
                if row_enables >> k & 1:
                    lines.append(with_crc(2 << 30 | header | rows[k] << 13))
            for k in range(4):
                if col_enables >> k & 1:
                    lines.append(with_crc(3 << 30 | header | cols[k] << 13))

    overflow = len(lines) > FUSE_LINE_LIMIT
    lines = lines[:FUSE_LINE_LIMIT]
    end = with_crc(1 << 30 | len(lines) << 8)
    return lines + [end], overflow


# REPLAY

@dataclass
class Outcome:
    quadrants: list
    status: dict
    store: dict
    fuse: list
    fuse_overflow: bool

    def results(self):
        for quadrant in self.quadrants:
            for bank, result in quadrant.closed:
                yield quadrant.number, bank, result


def replay(configs, streams, matrix_n=MATRIX_N):
    quadrants = [Quadrant(q, configs.get(q), matrix_n) for q in range(QUADRANTS)]
    for q, records in streams.items():
        for record in records:
            quadrants[q].take(record)

    status = {(q, bank): NOT_TESTED for q in range(QUADRANTS) for bank in range(BANKS)}
    store = {}
    for quadrant in quadrants:
        for bank, result in quadrant.closed:
            status[quadrant.number, bank.number] = result.status
            store[quadrant.number, bank.number] = result.store_words()
        if quadrant.open_bank is not None:
            status[quadrant.number, quadrant.open_bank.number] = IN_TEST

    fuse, overflow = fuse_image(store)
    return Outcome(quadrants, status, store, fuse, overflow)


def expected_words(outcome):
    words = []
    for (q, bank), store_words in sorted(outcome.store.items()):
        for index, value in enumerate(store_words):
            words.append(KIND_STORE << 60 | q << 56 | bank << 48 | index << 44 | value)
    for (q, bank), code in sorted(outcome.status.items()):
        if code != NOT_TESTED:
            words.append(KIND_STATUS << 60 | q << 56 | bank << 48 | code)
    for address, value in enumerate(outcome.fuse):
        words.append(KIND_FUSE << 60 | address << 40 | value)
    return words


# CASE FILES

def config_word(quadrant, config):
    return KIND_CONFIG << 60 | quadrant << 56 | config.qcfg()


def record_word(quadrant, gap, record):
    return KIND_RECORD << 60 | quadrant << 56 | gap << 40 | record.word()


@dataclass
class Case:
    configs: dict
    streams: dict                                   # quadrant -> [(gap, Record)]
    expected: list


def read_case(path):
    configs = {}
    streams = {q: [] for q in range(QUADRANTS)}
    expected = []
    ended = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("//"):
                continue
            if ended:
                raise ValueError(f"{path}:{number}: data after the end word")
            word = int(text, 16)
            kind = word >> 60
            quadrant = (word >> 56) & 0x3
            if kind == KIND_CONFIG:
                configs[quadrant] = Config.from_qcfg(word & 0xFFFF)
            elif kind == KIND_RECORD:
                gap = (word >> 40) & 0xFFFF
                streams[quadrant].append((gap, Record.from_word(word & (1 << 34) - 1)))
            elif kind in (KIND_STORE, KIND_STATUS, KIND_FUSE):
                expected.append(word)
            elif kind == KIND_END:
                ended = True
            else:
                raise ValueError(f"{path}:{number}: unknown kind {kind:#x}")
    if not ended:
        raise ValueError(f"{path}: no end word")
    return Case(configs, streams, expected)


def bank_times(stream):
    # A bank closed by a bank change closes with the next bank's first record.
    time = -1
    times = []
    current = None
    for gap, record in stream:
        time += 1 + gap
        if current is not None and record.bank != current:
            times[-1][1] = time
            current = None
        if current is None:
            times.append([time, None])
            current = record.bank
        if record.last:
            times[-1][1] = time
            current = None
    return [tuple(pair) for pair in times]


# COMMAND LINE

def main(argv=None):
    parser = argparse.ArgumentParser(
        description="Replay case files through the reference model and compare their expected words."
    )
    parser.add_argument("cases", nargs="+", help="case files (.mem)")
    parser.add_argument("--matrix-n", type=int, default=MATRIX_N, help="compaction limit")
    parser.add_argument("--banks", action="store_true", help="print every bank result")
    args = parser.parse_args(argv)

    failed = 0
    for path in args.cases:
        case = read_case(path)
        streams = {q: [record for _, record in stream] for q, stream in case.streams.items()}
        outcome = replay(case.configs, streams, args.matrix_n)
        expected = expected_words(outcome)
        mismatches = sum(a != b for a, b in zip(expected, case.expected))
        mismatches += abs(len(expected) - len(case.expected))

        counts = Counter(result.status for _, _, result in outcome.results())
        rejected = 0
        problems = 0
        for q, bank, result in outcome.results():
            optimum, found = check_result(bank, result)
            problems += len(found)
            rejected += result.status == UNREPAIRABLE and optimum is not None
            if args.banks:
                print(
                    f"  q{q} bank {bank.number:2d} {STATUS_NAMES[result.status]:12s}"
                    f" rows {list(result.rows)} cols {list(result.cols)} {result.reason}"
                )
        summary = ", ".join(f"{STATUS_NAMES[code]} {n}" for code, n in sorted(counts.items()))
        print(
            f"{path}: {summary}; {len(outcome.fuse) - 1} fuse lines;"
            f" {rejected} rejected but repairable; {mismatches} mismatches; {problems} model problems"
        )
        failed += mismatches > 0 or problems > 0
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
