import itertools
import random
import sys
from collections import Counter
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import bira_model as model  # noqa: E402
import make_cases  # noqa: E402
from bira_model import ABORTED, CLEAN, REPAIRED, UNREPAIRABLE, Config, Quadrant, Record  # noqa: E402

CASE_FOLDER = ROOT / "tests" / "cases"
RANDOM_BANKS = 5000
RANDOM_GRAPHS = 400
SEED = 1789


# HELPERS

def run(config, records, matrix_n=model.MATRIX_N):
    quadrant = Quadrant(0, config, matrix_n)
    for record in records:
        quadrant.take(record)
    if quadrant.open_bank is not None:
        quadrant.close()
    return quadrant.closed


def fail_records(cells, bank=0, step=1):
    return [Record(bank, row, col, step) for row, col in cells]


def one_bank(config, cells, matrix_n=model.MATRIX_N):
    closed = run(config, fail_records(cells), matrix_n)
    assert len(closed) == 1
    bank, result = closed[0]
    optimum, problems = model.check_result(bank, result)
    assert not problems
    return bank, result, optimum


def isolated(count):
    return [(3 + 37 * k, 5 + 11 * k) for k in range(count)]


def bytewise_crc8(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


# DIRECTED BANKS

def test_row_failure():
    bank, result, _ = one_bank(Config(), [(100, col) for col in range(256)])
    assert (result.status, result.rows, result.cols) == (REPAIRED, (100,), ())
    assert bank.mr_rows == [100]
    assert len(bank.logged) == 5
    assert len(bank.dropped) == 251


def test_column_failure():
    bank, result, _ = one_bank(Config(), [(row, 7) for row in range(1024)])
    assert (result.status, result.rows, result.cols) == (REPAIRED, (), (7,))
    assert bank.mr_cols == [7]


def test_cross():
    cells = [(row, col) for row in range(1024) for col in range(256) if row == 100 or col == 7]
    bank, result, _ = one_bank(Config(), cells)
    assert (result.status, result.rows, result.cols) == (REPAIRED, (100,), (7,))


def test_five_isolated_fails_rejected_but_repairable():
    _, result, optimum = one_bank(Config(), isolated(5))
    assert (result.status, result.reason) == (UNREPAIRABLE, "cover")
    rows, cols = optimum
    assert len(rows) + len(cols) == 5
    assert sorted((len(rows), len(cols))) == [1, 4]


def test_stuck_cell_in_five_steps_counts_once():
    records = [Record(0, 300, 17, step) for step in range(1, 6)]
    bank, result = run(Config(), records)[0]
    assert (result.status, result.rows, result.cols) == (REPAIRED, (300,), ())
    assert len(bank.logged) == 1
    assert bank.duplicates == 4
    assert bank.mr_rows == [] and bank.mr_cols == []


def test_threshold_at_spare_columns():
    config = Config(spare_rows=4, spare_cols=2, thr_rows=2, thr_cols=4)
    cells = [(50, col) for col in range(2)] + [(60, col) for col in range(100, 103)]
    bank, result, _ = one_bank(config, cells)
    assert bank.mr_rows == [60]
    assert result.rows == (50, 60)


def test_threshold_fourteen():
    config = Config(4, 4, 14, 14)
    cells = [(511, col) for col in range(256)] + [(600, col) for col in range(14)]
    bank, result, _ = one_bank(config, cells)
    assert bank.mr_rows == [511]
    assert bank.row_count[511] == 15
    assert (result.status, result.rows, result.passes) == (REPAIRED, (511, 600), 2)


def test_log_limit_abort():
    cells = isolated(42)
    bank, result, _ = one_bank(Config(), cells)
    assert (result.status, result.reason) == (ABORTED, "log limit")
    assert len(bank.logged) == 40
    assert len(bank.cells_at_abort) == 41
    assert result.store_words() == [ABORTED, 0, 0, 0]


def test_must_repair_abort():
    rows = [(row, col) for row in (10, 20, 30, 40, 50) for col in range(row, row + 5)]
    _, result, _ = one_bank(Config(), rows)
    assert (result.status, result.reason) == (ABORTED, "must-repair rows")
    cols = [(row, col) for col in (10, 20, 30, 40, 50) for row in range(col, col + 5)]
    _, result, _ = one_bank(Config(), cols)
    assert (result.status, result.reason) == (ABORTED, "must-repair columns")


def test_last_record_in_must_repair_row():
    records = fail_records([(7, col) for col in range(10)], bank=3)
    records.append(Record(3, 7, 200, 1, fail=True, last=True))
    records.append(Record(3, 100, 50, 2, fail=True, last=True))
    closed = run(Config(), records)
    assert [(bank.number, result.rows) for bank, result in closed] == [(3, (7,)), (3, (100,))]
    assert (7, 200) in closed[0][0].dropped


def test_last_record_in_must_repair_row_and_column():
    cells = [(7, col) for col in range(10)] + [(row, 200) for row in range(20, 26)]
    records = fail_records(cells, bank=5) + [Record(5, 7, 200, 1, last=True), Record(5, 101, 51, 1, last=True)]
    closed = run(Config(), records)
    assert [result.rows for _, result in closed] == [(7,), (101,)]
    assert closed[0][1].cols == (200,)


def test_bare_end_marker_on_must_repair_line():
    records = fail_records([(300, col) for col in range(10)], bank=20)
    records.append(Record(20, 300, 5, 0, fail=False, last=True))
    quadrant = Quadrant(0, Config())
    for record in records:
        quadrant.take(record)
    assert quadrant.open_bank is None
    assert quadrant.closed[0][1].rows == (300,)


def test_bank_change_closes_bank():
    quadrant = Quadrant(0, Config())
    for record in fail_records([(1, 1), (2, 2)], bank=3):
        quadrant.take(record)
    assert quadrant.closed == []
    quadrant.take(Record(4, 9, 9, 1))
    assert [bank.number for bank, _ in quadrant.closed] == [3]
    assert quadrant.closed[0][1].rows == (1, 2)
    assert quadrant.open_bank.number == 4
    assert quadrant.open_bank.logged == [(9, 9)]


def test_record_without_fail_only_opens():
    quadrant = Quadrant(0, Config())
    quadrant.take(Record(6, 5, 5, 0, fail=False))
    assert quadrant.open_bank.number == 6 and quadrant.open_bank.logged == []
    quadrant.take(Record(6, 0, 0, 0, fail=False, last=True))
    assert quadrant.closed[0][1].status == CLEAN
    assert quadrant.closed[0][1].store_words() == [CLEAN | 6 << 3, 0, 0, 0]


def test_reduction_passes_to_fixed_point():
    cells = [(1, col) for col in range(6)] + [(row, 10) for row in range(20, 24)]
    _, result, _ = one_bank(Config(4, 4, 14, 14), cells)
    assert (result.rows, result.cols, result.passes) == ((1,), (10,), 3)


def test_reduction_unrepairable():
    cells = [(1, col) for col in range(3)] + [(2, col) for col in range(3, 6)]
    _, result, _ = one_bank(Config(1, 1, 14, 14), cells)
    assert (result.status, result.reason) == (UNREPAIRABLE, "reduction")


def test_compaction_limit():
    _, result, _ = one_bank(Config(4, 4, 14, 14), isolated(40))
    assert (result.status, result.reason) == (UNREPAIRABLE, "compaction")
    _, result, _ = one_bank(Config(4, 4, 14, 14), isolated(40), matrix_n=40)
    assert (result.status, result.reason) == (UNREPAIRABLE, "matching")


def test_matching_limit():
    _, result, optimum = one_bank(Config(4, 4, 14, 14), isolated(9))
    assert (result.status, result.reason, optimum) == (UNREPAIRABLE, "matching", None)


def test_tag_table_overflow():
    _, result, optimum = one_bank(Config(4, 4, 14, 14), isolated(70))
    assert (result.status, result.reason, optimum) == (UNREPAIRABLE, "tag overflow", None)


def test_row_heavy_cover_wins_tie():
    block = [(1, 1), (1, 2), (2, 1), (2, 2)]
    _, result, _ = one_bank(Config(2, 2, 2, 2), block)
    assert (result.rows, result.cols, result.passes) == ((1, 2), (), 1)


def test_column_heavy_cover_when_rows_do_not_fit():
    cells = [(1, 1), (1, 2), (3, 3), (4, 4), (5, 5), (6, 6)]
    _, result, _ = one_bank(Config(), cells)
    assert (result.rows, result.cols) == ((1,), (3, 4, 5, 6))


def test_repair_in_ascending_order():
    cells = [(900, col) for col in range(5)] + [(20, col) for col in range(10, 15)] + [(7, 250)]
    _, result, _ = one_bank(Config(), cells)
    assert result.rows == (7, 20, 900)


# WORDS AND FORMATS

def test_configuration_register():
    assert Config.from_qcfg(0x4444) == Config()
    assert Config(3, 2, 7, 9).qcfg() == 0x9723
    assert Config(4, 4, 4, 4).is_legal()
    assert Config(4, 0, 0, 14).is_legal()
    assert not Config(4, 4, 3, 4).is_legal()
    assert not Config(4, 4, 15, 4).is_legal()
    assert not Config(5, 4, 4, 5).is_legal()
    assert Config(4, 4, 4, 4).log_limit == 40
    assert Config(4, 4, 14, 14).log_limit == 120


def test_record_word():
    record = Record(bank=21, row=1000, col=200, step=300, fail=True, last=False)
    word = record.word()
    assert word == 21 << 29 | 1000 << 19 | 200 << 11 | 300 << 2 | 2
    assert Record.from_word(word) == record


def test_store_words():
    result = model.Result(bank=5, status=REPAIRED, rows=(3, 40), cols=(7,))
    assert result.store_words() == [0x132A, 0x00280003, 0, 7]
    result = model.Result(bank=31, status=REPAIRED, rows=(1, 2, 3, 1023), cols=(4, 5, 6, 255))
    assert result.store_words() == [0xFFFA, 0x00020001, 0x03FF0003, 0xFF060504]
    assert model.Result(bank=9, status=UNREPAIRABLE).store_words() == [0x4B, 0, 0, 0]


def test_crc8():
    assert model.crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4
    rng = random.Random(SEED)
    for _ in range(200):
        upper = rng.getrandbits(24)
        assert model.crc8(upper) == bytewise_crc8(upper.to_bytes(3, "big"))
        word = model.with_crc(upper << 8)
        assert model.crc8(word, 32) == 0


def test_fuse_image():
    store = {
        (1, 2): model.Result(2, REPAIRED, rows=(3,), cols=(7,)).store_words(),
        (1, 3): model.Result(3, UNREPAIRABLE).store_words(),
        (0, 9): model.Result(9, CLEAN).store_words(),
    }
    image, overflow = model.fuse_image(store)
    row_word = 2 << 30 | 1 << 28 | 2 << 23 | 3 << 13
    col_word = 3 << 30 | 1 << 28 | 2 << 23 | 7 << 13
    end_word = 1 << 30 | 2 << 8
    expected = [word | bytewise_crc8((word >> 8).to_bytes(3, "big")) for word in (row_word, col_word, end_word)]
    assert image == expected
    assert not overflow


def test_fuse_image_limit():
    store = {}
    for q in range(model.QUADRANTS):
        for bank in range(model.BANKS):
            store[q, bank] = model.Result(bank, REPAIRED, rows=(1, 2, 3, 4), cols=(5, 6, 7, 8)).store_words()
    image, overflow = model.fuse_image(store)
    assert overflow
    assert len(image) == 512
    assert (image[-1] >> 8) & 0x3FF == 511
    assert image[-1] >> 30 == 1
    assert image[510] >> 30 == 3 and (image[510] >> 28) & 3 == 1 and (image[510] >> 23) & 31 == 31


# KOENIG COVERS

def kuhn_matching(adjacency, col_total, rng):
    row_match = [None] * len(adjacency)
    col_match = [None] * col_total

    def augment(row, visited):
        neighbours = list(adjacency[row])
        rng.shuffle(neighbours)
        for col in neighbours:
            if col in visited:
                continue
            visited.add(col)
            if col_match[col] is None or augment(col_match[col], visited):
                row_match[row] = col
                col_match[col] = row
                return True
        return False

    rows = list(range(len(adjacency)))
    rng.shuffle(rows)
    for row in rows:
        augment(row, set())
    return row_match, col_match


def minimum_covers(adjacency, col_total):
    edges = [(r, c) for r, neighbours in enumerate(adjacency) for c in neighbours]
    vertices = [("r", r) for r in range(len(adjacency))] + [("c", c) for c in range(col_total)]
    for size in range(len(vertices) + 1):
        found = []
        for chosen in itertools.combinations(vertices, size):
            chosen = set(chosen)
            if all(("r", r) in chosen or ("c", c) in chosen for r, c in edges):
                found.append(chosen)
        if found:
            return found
    return []


def random_graph(rng, largest):
    row_total = rng.randint(1, largest)
    col_total = rng.randint(1, largest)
    density = rng.uniform(0.1, 0.7)
    adjacency = [{c for c in range(col_total) if rng.random() < density} for _ in range(row_total)]
    for r in range(row_total):
        if not adjacency[r]:
            adjacency[r].add(rng.randrange(col_total))
    used = set().union(*adjacency)
    index = {c: k for k, c in enumerate(sorted(used))}
    return [{index[c] for c in neighbours} for neighbours in adjacency], len(used)


def test_covers_do_not_depend_on_matching():
    rng = random.Random(SEED)
    for _ in range(RANDOM_GRAPHS):
        adjacency, col_total = random_graph(rng, 12)
        reference = model.koenig_covers(adjacency, *model.maximum_matching(adjacency, col_total))
        for _ in range(3):
            row_order = rng.sample(range(len(adjacency)), len(adjacency))
            col_order = rng.sample(range(col_total), col_total)
            matching = model.maximum_matching(adjacency, col_total, row_order, col_order)
            assert model.koenig_covers(adjacency, *matching) == reference
        assert model.koenig_covers(adjacency, *kuhn_matching(adjacency, col_total, rng)) == reference


def test_covers_are_the_extreme_minimum_covers():
    rng = random.Random(SEED + 1)
    for _ in range(150):
        adjacency, col_total = random_graph(rng, 5)
        row_heavy, col_heavy = model.koenig_covers(adjacency, *model.maximum_matching(adjacency, col_total))
        covers = minimum_covers(adjacency, col_total)
        as_sets = [
            ({v for kind, v in cover if kind == "r"}, {v for kind, v in cover if kind == "c"}) for cover in covers
        ]
        most_rows = max(len(rows) for rows, _ in as_sets)
        most_cols = max(len(cols) for _, cols in as_sets)
        assert [cover for cover in as_sets if len(cover[0]) == most_rows] == [row_heavy]
        assert [cover for cover in as_sets if len(cover[1]) == most_cols] == [col_heavy]


# RANDOM BANKS AGAINST THE OPTIMUM

def test_random_banks_against_optimum():
    rng = random.Random(SEED)
    statuses = Counter()
    reasons = Counter()
    rejected = 0
    for _ in range(RANDOM_BANKS):
        config = make_cases.random_config(rng, smallest_spare=0)
        cells = make_cases.random_cells(rng, config)
        records = [Record(0, row, col, rng.randrange(512)) for row, col in cells]
        records.append(Record(0, 0, 0, 0, fail=False, last=True))
        (bank, result), = run(config, records)

        optimum, problems = model.check_result(bank, result)
        assert not problems, (config, cells, result)
        for matrix_n in (24, 40):
            (_, other), = run(config, records, matrix_n)
            assert (other.status, other.rows, other.cols) == (result.status, result.rows, result.cols)

        statuses[model.STATUS_NAMES[result.status]] += 1
        if result.status in (UNREPAIRABLE, ABORTED):
            reasons[result.reason] += 1
        rejected += result.status == UNREPAIRABLE and optimum is not None

    print(f"\nrandom banks {RANDOM_BANKS}: {dict(statuses)}")
    print(f"rejections by step: {dict(reasons)}")
    print(f"rejected by the required analysis but repairable: {rejected}")
    assert rejected > 0
    assert all(statuses[name] > 0 for name in ("clean", "repaired", "unrepairable", "aborted"))


# GENERATED CASES

def test_generated_cases_are_current(tmp_path):
    make_cases.main(["--out", str(tmp_path)])
    fresh = {path.name: path.read_bytes() for path in tmp_path.glob("*.mem")}
    stored = {path.name: path.read_bytes() for path in CASE_FOLDER.glob("*.mem")}
    assert fresh, "no case generated"
    assert sorted(stored) == sorted(fresh)
    assert [name for name in fresh if stored[name] != fresh[name]] == []
    assert sum(len(data) for data in stored.values()) < 1_000_000


def logged_entries(case):
    streams = {q: [record for _, record in stream] for q, stream in case.streams.items()}
    outcome = model.replay(case.configs, streams)
    return outcome, {
        quadrant.number: [make_cases.bank_load(bank, result) for bank, result in quadrant.closed]
        for quadrant in outcome.quadrants
    }


@pytest.mark.parametrize("name", [make().name for make in make_cases.CASES])
def test_generated_case_replays(name):
    path = CASE_FOLDER / f"{name}.mem"
    assert path.read_text().startswith("// Generated by model/make_cases.py. Do not edit.")
    case = model.read_case(path)
    outcome, entries = logged_entries(case)
    assert model.expected_words(outcome) == case.expected
    for q, stream in case.streams.items():
        assert make_cases.spacing_problems(stream, entries[q]) == []


def test_spacing_check_finds_an_early_bank():
    case = model.read_case(CASE_FOLDER / "fuse_limit.mem")
    _, entries = logged_entries(case)
    stream = case.streams[0]
    assert make_cases.spacing_problems(stream, entries[0]) == []

    openings = [index for index in range(1, len(stream)) if stream[index - 1][1].last]
    gap, record = stream[openings[1]]
    early = stream[: openings[1]] + [(gap - 1, record)] + stream[openings[1] + 1 :]
    problems = make_cases.spacing_problems(early, entries[0])
    assert problems and problems[0].startswith("bank 2 opens")


# ENGINE SCHEDULE AND FAULT SEARCH

# Bank 31 of the testbench's analysis cases, in log order
BENCH_BANK_31 = list(zip(
    [700, 701, 702, 703, 702, 704, 704, 705, 703, 702, 703, 705, 703, 702, 701, 706, 706, 705, 706, 706, 705, 704],
    [100, 101, 102, 103, 104, 100, 101, 105, 106, 107, 108, 109, 110, 111, 112, 113, 114, 115, 116, 117, 118, 119],
))


def limit_bank(rng, col_total):
    # Surviving fails of a reduction at its fixed point with four and four
    # spares: at most four fails in any row or column.
    while True:
        cells = set()
        row_count = Counter()
        col_count = Counter()
        for col in rng.sample(range(256), col_total):
            for row in rng.sample(range(40), rng.randint(1, 3)):
                if row_count[row] < 4 and col_count[col] < 4:
                    cells.add((row, col))
                    row_count[row] += 1
                    col_count[col] += 1
        order = sorted(cells)
        rng.shuffle(order)
        adjacency, total = model.tag_matrix(order)
        if total == col_total and len(adjacency) <= model.MATRIX_N:
            return adjacency, total


def test_engine_schedule_agrees_with_the_model():
    rng = random.Random(SEED)
    for _ in range(RANDOM_GRAPHS):
        config = Config(rng.randint(1, 4), rng.randint(1, 4), 14, 14)
        cells = {(rng.randint(0, 20), rng.randint(0, 20)) for _ in range(rng.randint(1, 30))}
        bank, result, _ = one_bank(config, cells)
        # only banks whose first pass already leaves the matrix
        if result.passes != 1 or result.reason not in ("", "cover", "matching"):
            continue
        adjacency, col_total = model.tag_matrix(bank.logged)
        found = model.engine_covers(adjacency, col_total, config.spare_rows, config.spare_cols)
        assert (found is not None) == (result.status == REPAIRED), bank.logged
        if found is not None:
            assert len(found[0]) + len(found[1]) == result.matching


def test_bench_bank_needs_the_parent_of_column_tag_19():
    closed = run(Config(4, 4, 14, 14), fail_records(BENCH_BANK_31, bank=31))
    assert closed[0][1].status == UNREPAIRABLE
    adjacency, col_total = model.tag_matrix(BENCH_BANK_31)
    assert col_total == 20 and 19 in adjacency[4]
    assert model.engine_covers(adjacency, col_total, 4, 4) is None
    assert model.engine_covers(adjacency, col_total, 4, 4, parent_skip=(4, 19)) is not None


def test_search_finds_a_bank_for_the_parent_fault():
    order = model.find_fault_bank(random.Random(SEED), 20000, parent_skip=(4, 19))
    assert order is not None
    adjacency, col_total = model.tag_matrix(order)
    assert model.engine_covers(adjacency, col_total, 4, 4, parent_skip=(4, 19)) is not None


# A cover that fits the spares covers at most 4 x 4 + 4 = 20 columns, and
# these faults act only on column tags from 20 up, so with that many columns
# no fault may let a cover fit.
@pytest.mark.parametrize("fault", [{"reach_skip": 20}, {"reach_skip": 23}, {"matrix_skip": (3, 21)},
                                   {"parent_skip": (4, 21)}])
def test_faults_past_twenty_columns_change_no_status(fault):
    rng = random.Random(SEED)
    for _ in range(RANDOM_GRAPHS):
        adjacency, col_total = limit_bank(rng, rng.randint(22, 24))
        assert model.engine_covers(adjacency, col_total, 4, 4) is None
        assert model.engine_covers(adjacency, col_total, 4, 4, **fault) is None
