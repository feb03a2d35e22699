Reference model
===============

The reference model replays the fail records of the four quadrants and gives,
for every bank, the status and repair that the block must report. From these
it builds the solution store words, the bank status table and the fuse image,
so the testbench can compare everything that software reads. It is written in
Python 3.11 with the standard library only, in ``model/bira_model.py``, and it
follows the Limestone-BIRA interface (sections Fail records, Analysis, Abort,
Bank status, Solution store and Fuse image) with the same algorithm and
tie-breaks as the engine.

What the model covers
---------------------

We model one quadrant as a stream of records and one bank at a time:

- Bank open and close by the first record, a ``last`` record, a bare end
  marker or a record of another bank number. Every record applies the bank
  number rule, including one with ``fail`` = 0. A bare end marker with no open
  bank opens and closes a clean bank.
- Counting over distinct cells, so a repeated cell changes no count, and the
  drop rule against ``T_r`` and ``T_c``.
- The streaming must-repair lists and both abort causes. The aborting record
  and every later record of the bank are not logged.
- Must-repair reduction with simultaneous marking in each pass, to a fixed
  point. A tag table past 64 entries and a compaction past ``MATRIX_N``
  (default 24) make the bank unrepairable.
- A maximum matching by breadth-first augmenting paths from all unmatched rows,
  then the row-heavy and column-heavy König covers, with the row-heavy cover
  chosen when both fit.
- Repair lines in ascending order, the four store words, the status codes and
  the fuse words with their CRC-8, including the 511-word limit.

The model takes no timing. It never reports overrun, and the abort is a
property of the bank rather than a level with a latency. The BIST step is
carried through but not analyzed. The AXI register checks (SLVERR on an
illegal ``QCFG`` set) and reset behaviour are outside the model.

The formatter takes only banks whose entry in the bank status table is
repaired, and a reset clears that table, so banks that were not tested in a
run never reach the fuse image, whatever the store holds. The model forms
the image at rest, with no bank in test and no result stored during the
run, so its end word has the incomplete flag clear.

Exhaustive optimum
------------------

Every bank result is checked against an exhaustive search for the smallest
repair with the bank's full spares. The search takes the first fail that is
not yet covered and tries its row, then its column, which any repair must do.
It covers the logged, dropped and repeated fails alike. For an aborted bank it
uses the fails up to the aborting record.

The check fails a bank result when:

- a reported repair leaves a fail uncovered, exceeds the spares, is not in
  ascending order, or is larger than the optimum
- an aborted bank, or a bank rejected by reduction, tag overflow, compaction
  or matching, has a repair
- a clean bank has a fail

A bank that only the cover choice rejects while the optimum repairs it is not
an error. We count those banks, because the required analysis accepts this
loss.

Each result also carries the number of reduction passes, the size of the
maximum matching and the steps of its searches. The testbench uses the same
pass count for a lower bound of the analysis time, and the case generator
below uses all three for its spacing.

Engine schedule and fault search
--------------------------------

``engine_covers`` runs the matching and the column-heavy reach as the engine
schedules them, one level a cycle. Every unmatched row is in the first
frontier, a column's parent is the lowest frontier row that reaches it, the
lowest free column of a level ends the search, and the path is flipped back
through the parents. It returns the chosen cover, or nothing for an
unrepairable matrix. A fault can be set to learn which banks would show a
wrong entry of one of the engine's tables:

- ``parent_skip``, an edge that the parent pick of its column leaves out.
  A column with no parent is flipped to a row that does not exist, as in the
  engine.
- ``reach_skip``, a column that the column-heavy reach never enters.
- ``matrix_skip``, an edge that is missing from the matrix.

``find_fault_bank`` draws banks at the limit of 4 spare rows and 4 spare
columns (four rows of four fails in columns of their own, and four columns
whose fails lie in other rows) in random log order, and returns the first
bank, as cells in log order, for which the fault changes what the engine
reports. For the parent of column tag 19 without row tag 4 it found banks in
which that pointer lets the cover of four rows and four columns fit, while
the fault-free engine rejects the bank at the cover choice. One of them is
bank 31 of the testbench's analysis cases.

Self-test
---------

``python3 -m pytest tests/model`` runs the directed banks, the word formats,
the cover checks, the random banks, the engine schedule and a replay of
every case file. It takes about 6 s on one core and is seeded throughout.

The engine schedule is checked against the model on 187 random banks whose
first pass leaves the matrix, for the status and the size of the cover. It
must need the faulty parent pointer for bank 31 of the testbench, and the
search must find such a bank. On 400 banks of 22 to 24 surviving columns,
with no row or column over four fails, no fault on column tags 20 to 23 lets
a cover fit. The same check on bank 31, which has 20 columns, fails for the
parent fault.

The cover checks run 400 random matrices up to 12 by 12 with three other
search orders and a depth-first matching, and the covers never changed. On
150 matrices up to 5 by 5 we listed every minimum cover by brute force. The
row-heavy cover was always the only one with the most rows, and the
column-heavy cover the only one with the most columns.

The random run takes 5,000 banks with random legal configurations (spares 0
to 4, thresholds from their lower bound to 14) and a mix of isolated fails,
clusters, row and column failures, repeated cells and floods. Every result
passed the optimum check, and every ``MATRIX_N`` from 24 to 40 gave the same
result.

.. list-table::
   :header-rows: 1

   * - Outcome
     - Banks
   * - clean
     - 308
   * - repaired
     - 2,607
   * - aborted at the log limit
     - 1,143
   * - aborted on must-repair rows or columns
     - 235
   * - unrepairable in reduction
     - 206
   * - unrepairable on tag overflow
     - 7
   * - unrepairable in compaction
     - 22
   * - unrepairable in matching
     - 200
   * - unrepairable in the cover choice
     - 272
   * - of these, repaired by the optimum
     - 267

So 267 of the 2,874 banks that the optimum repairs (9.3%) are rejected by the
required analysis, and all of them at the cover choice. The share depends on
the random mix, which is weighted toward small clusters and isolated fails.

Case files
----------

``python3 model/make_cases.py`` writes the case files into ``tests/cases``,
and the self-test fails if a stored file differs from a fresh one.
``python3 model/bira_model.py FILE...`` replays case files and compares their
expected words.

Each file holds 64-bit words in hex, one per line, read with ``$readmemh``,
after a few comment lines that say what the file covers. The kind is in bits
63:60.

.. list-table::
   :header-rows: 1

   * - Kind
     - Fields
     - Meaning
   * - 0x1
     - [57:56] quadrant, [15:0] ``QCFG`` value
     - configuration, written over AXI before any record
   * - 0x2
     - [57:56] quadrant, [55:40] gap, [33:0] record
     - fail record sent after ``gap`` idle cycles of its quadrant
   * - 0x3
     - [57:56] quadrant, [52:48] bank, [45:44] word, [31:0] value
     - expected ``STORE`` word
   * - 0x4
     - [57:56] quadrant, [52:48] bank, [2:0] code
     - expected ``BANKSTAT`` status of a bank tested in the file
   * - 0x5
     - [48:40] fuse address, [31:0] word
     - expected fuse word, in order
   * - 0xF
     -
     - end of file

Each quadrant's records are sent in file order, all four streams starting
together after the configuration. The expected words are read once every bank
is done. No bank may be overrun, so that the result does not depend on timing.
For every bank of a quadrant the generator keeps upper bounds, in cycles of
the stream, on when the engine is done with it:

- The bank closes 5 cycles after its closing record, and its analysis starts
  10 cycles later, or when the previous analysis has sent its result if that
  is later.
- The log is released p x (n + 13) + 20 cycles after the start, where n is
  the number of logged fails and p the model's number of reduction passes
  (at least one), because every pass reads all n entries.
- The result is in the store s + 4 x (m + 1) + 150 cycles after the release,
  where m is the size of the maximum matching and s the levels and flipped
  edges of all its searches in the model. The 150 cycles cover the covers,
  the result beats and the shared collector.
- The testbench has read the final status 300 cycles after the result, or
  300 cycles after its read of the previous bank if that is later. This
  covers one round of its polls over the four quadrants, each a ``BANKSTAT``
  read and the four ``STORE`` reads of a finished bank.

A bank opens no earlier than 50 cycles after the bank two before it has
released its log, and no earlier than the testbench has read that bank's final
status. The second condition is stricter, and it is needed because the
testbench flags any bank that opens while two earlier banks of its quadrant
may still hold a log. A bank marked "at once" starts in the cycle after the
previous bank's last record, and the idle cycles that it needs are placed
after its predecessor's first record. The testbench must not react to the
abort in these runs. The self-test checks these bounds on every stored file.

.. list-table::
   :header-rows: 1

   * - File
     - Covers
     - Banks
     - Repaired
     - Unrepairable
     - Aborted
     - Fuse lines
   * - ``r1_forwarding``
     - one counter word at distances 1, 2 and 3, rows of one word in turn,
       march-style row failures
     - 10
     - 10
     - 0
     - 0
     - 20
   * - ``r2_bank_boundary``
     - next bank at once on the word and column of the previous last record
     - 16
     - 16
     - 0
     - 0
     - 27
   * - ``r3_dropped_last``
     - last record and bare end marker in must-repair lines
     - 10
     - 10
     - 0
     - 0
     - 9
   * - ``r5_abort_close``
     - abort closed by a last record, an end marker or a bank change
     - 15
     - 7
     - 0
     - 8
     - 9
   * - ``r6_thresholds``
     - ``T_r`` = ``S_c`` and ``T_c`` = ``S_r``, thresholds of 14, ``S_c`` = 0
     - 20
     - 17
     - 0
     - 3
     - 26
   * - ``r7_isolated``
     - isolated fails rejected by both covers, column-heavy choice
     - 9
     - 4
     - 5
     - 0
     - 13
   * - ``s1_repeated_cells``
     - one stuck cell in many steps, repeats at distances 1 to 3
     - 9
     - 8
     - 1
     - 0
     - 14
   * - ``s3_stale_counts``
     - row 1 left at count 4, then rows 0 and 1 failed once each, also with a
       bank in between
     - 9
     - 9
     - 0
     - 0
     - 12
   * - ``fuse_limit``
     - 64 banks with 4 rows and 4 columns each, 512 lines cut to 511
     - 64
     - 64
     - 0
     - 0
     - 511
   * - ``random_mixed``
     - 9 random banks on each quadrant, four configurations
     - 36
     - 23
     - 11
     - 0
     - 48

The ten files hold 148 kB. Of the banks in them, 11 are rejected by the
required analysis although the optimum repairs them (4 in ``r7_isolated``, 1
in ``s1_repeated_cells`` and 6 in ``random_mixed``). Banks that a file does not
test have no status word in it, since the testbench's other runs compare the
whole bank status table.

Not covered by case files
~~~~~~~~~~~~~~~~~~~~~~~~~

The case format has no field for the abort level, the overrun status, a
configuration change during a run, an out-of-range ``QCFG`` write, the
``FUSE_STATUS`` overflow flag or a result stored while the formatter runs.
Those are left to directed testbench runs.
