Limestone-BIRA specification
============================

Limestone-BIRA is the built-in redundancy analyzer of the SRAM compiler test
die, in IHP SG13G2 at 117.5 MHz, with a 125 MHz speed grade from release 2.0.
It is built as one hardened engine partition, ``bira_engine``, placed four
times (one per quadrant), and a top level, ``bira_top``, that holds bank
sequencing and status, an AXI4-Lite slave, the result collector with its
solution store, and the fuse-image formatter. What is seen at the ports is
in the interface page; this page gives the structure, pipelines, clocking,
budgets and floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Memories
   * - partition
     - ``bira_engine``
     - ``u_eng0`` to ``u_eng3``
     - ``u_rowcnt`` (2P 256x16), ``u_log0`` and ``u_log1`` (1P 512x32)
   * - top
     - ``bira_top``
     - the assembled block
     - ``u_store`` (1P 512x32), ``u_stage`` (1P 256x32)

The matrix dimension is the engine parameter ``MATRIX_N``, 24 by default and
legal from 24 to 40. The top instantiates the engine without an override.

Every memory sits behind a wrapper whose read data goes straight into a
register at the macro, every clock gate behind ``bira_clock_gate`` and every
synchronizer behind ``bira_sync``.

Clocks and modes
----------------

- ``clk`` is the main clock. The engines and most of the top run on it.
- ``axi_clk`` is ``clk`` gated by ``u_clkrst.u_axi_gate`` with the port strobe
  ``axi_clk_en``. It is a generated clock of twice the ``clk`` period on the
  gate's output and shares the clk root. Paths between the two clocks are
  timed as ordinary synchronous paths.
- Mode ``func`` has ``scan_en`` = 0 and ``test_mode`` = 0. Mode ``shift`` has
  ``scan_en`` = 1 and ``test_mode`` = 1. Every clock gate takes ``scan_en``
  as its test enable, so the axi_clk registers shift on ``clk``.
- The corners are slow_1p08V_125C for setup, typ_1p20V_25C, and
  fast_1p32V_m40C for hold.

Periods and port delays
~~~~~~~~~~~~~~~~~~~~~~~

The specification's limits are the targets of releases 1.0 and 1.1, and they
stay as they are. Release 2.0 is the release 1.1 function closed at 125 MHz.
Its periods are shorter than the limits, which are ceilings, so the grade
meets them.

.. list-table::
   :header-rows: 1

   * - Target
     - Specification (releases 1.0 and 1.1)
     - Release 2.0
   * - ``clk`` in mode ``func``, slow corner (1.08 V, 125 C)
     - 8.51 ns (117.5 MHz)
     - 8.00 ns (125 MHz)
   * - ``axi_clk``, ``clk`` divided by 2
     - 17.02 ns (58.75 MHz)
     - 16.00 ns (62.5 MHz)
   * - ``clk`` in mode ``shift``
     - 40 ns (25 MHz)
     - 40 ns (25 MHz)
   * - clock uncertainty, setup and hold, both modes
     - 0.255 ns and 0.05 ns
     - 0.255 ns and 0.05 ns
   * - on-chip variation, early and late
     - 5%
     - 5%
   * - hold
     - met at the fast corner
     - met at the fast corner
   * - fail streams in, aborts out (absolute)
     - 4.25 ns
     - 4.25 ns
   * - AXI4-Lite in and out, 40% of the ``axi_clk`` period
     - 6.808 ns
     - 6.40 ns
   * - fuse programmer in and out, 35% of the ``clk`` period
     - 2.9785 ns
     - 2.80 ns
   * - ``axi_clk_en``, ``rst_n``, scan controls and chain ends, 40% of the
       ``clk`` period
     - 3.404 ns
     - 3.20 ns
   * - abort latency
     - at most 11 cycles
     - at most 11 cycles
   * - analysis latency
     - at most 2,000 cycles
     - at most 2,000 cycles
   * - fail records taken per cycle, four streams
     - 4
     - 4

In mode ``shift`` every port delay of the top is 40% of the shift period in
both columns. The outline, the 52% start utilization, the pin edges, the
routing layers and the shares of the IR-drop limit are the same for both.

The grade is a later target. The project's own files hold it, not the
specification:

- ``period_ns`` and ``target_ns`` of 8.0 in ``design.json`` and
  ``designs/bira_engine.json``. The sign-off command passes ``period_ns`` to
  every testbench run, so the bench, its gate-level runs and the power
  workload run at 8.00 ns.
- The ``clk`` period of 8.0 in ``constraints/bira_engine.sdc`` and
  ``constraints/bira_top.sdc``, from which every delay that is a share of the
  period follows.
- A goal ``period_ns`` of at most 8.0 in ``signoff/bira_engine.toml`` and
  ``signoff/bira_top.toml``.

A block signed off at 8.00 ns also meets the limits at 8.51 ns. Every port
delay that is a share of the period leaves more time inside the block at the
slower clock, the absolute ones are the same, and hold does not depend on the
period. The engine's port budgets are derived at both periods in *Engine port
budgets*.

Resets
------

Both resets are synchronized on assertion and on release. ``rst_n`` passes a
``bira_sync`` on ``clk`` and ``s_axi_aresetn`` one on ``axi_clk``; their
outputs drive the asynchronous reset pins of their domains, timed by recovery
and removal. Because assertion is synchronous too, a reset of one domain
changes all of that domain's registers at one edge of the shared clock, and
the other domain samples either the old or the reset values, never a mix.
The ``QCFG<q>`` registers have no reset pin. Their clock gates are open while
the slave is in reset, so all four load the reset value one ``axi_clk`` cycle
after the rest of the slave clears, at the same distance as a write's value
from its handshake.
With ``test_mode`` = 1 the synchronizers are bypassed and the reset port
drives the domain directly, so the tester holds both resets inactive during
shift.

The engines get the clk-domain reset on their ``rst_n`` input, which goes
straight to their reset pins and is the one engine input that is not
registered.

Engine
------

The engine takes one fail record per cycle from its quadrant, logs the fails
of the open bank into one of two fail logs, and analyzes a closed bank from
the other log while the next bank streams.

Engine ports
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Face (R0)
     - Meaning
   * - ``fail_valid``, ``fail_data``
     - in
     - 1, 34
     - west, south end
     - fail record, as at the top's port
   * - ``abort``
     - out
     - 1
     - west, south end
     - abort state after the record taken four edges earlier
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - east, north end
     - clock and clk-domain reset
   * - ``cfg_spare_rows``, ``cfg_spare_cols``
     - in
     - 3, 3
     - east, north end
     - ``S_r`` and ``S_c`` of the quadrant, sampled at every edge. A bank
       takes the values sampled at the second edge after the edge that
       samples its first record at ``fail_data``
   * - ``cfg_thr_rows``, ``cfg_thr_cols``
     - in
     - 4, 4
     - east, north end
     - ``T_r`` and ``T_c`` of the quadrant, taken at the same edge as
       ``S_r`` and ``S_c``
   * - ``res_valid``, ``res_ready``, ``res_data``
     - out, in, out
     - 1, 1, 8
     - east, north end
     - result beats. While ``res_valid`` is high and ``res_ready`` low,
       ``res_data`` holds.
   * - ``stat_busy``
     - out
     - 1
     - east, north end
     - a closed bank waits or is analyzed, or an overrun result is owed or
       sent, registered like ``abort``: high from the fourth edge after the
       edge that takes the closing record, low from the edge after the one
       that takes a result's last beat when no other bank waits and no
       overrun result is owed
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - east, north end
     - scan controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2, 2
     - east, north end
     - scan chains

Every input except ``rst_n`` goes first into a register, and every output
comes from a register, so the budgets are wire budgets.

A result is 11 beats on ``res_data``, each transferred in a cycle with
``res_valid`` and ``res_ready`` high. ``res_valid`` stays high from the first
beat to the last.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - [2:0] status, [7:3] bank
   * - 1
     - [3:0] row enables, [7:4] column enables
   * - 2 to 6
     - the 40-bit field {row 3, row 2, row 1, row 0}, least significant byte
       first
   * - 7 to 10
     - columns 0 to 3

Rows and columns are in ascending order, as in the solution store.

Front end
~~~~~~~~~

``u_front`` takes a record in every cycle. The record's stages count from the
edge ``e`` at which the engine's input register takes it:

- S1 (cycle after ``e``): port A of ``u_rowcnt`` reads the counter word
  ``row[9:2]``, and the row and column are compared with the duplicate table.
- S2 (edge ``e+2``): the word is in the register at the macro.
- S3 (cycle ending at ``e+3``): the row count is taken from the word or from
  a write still in flight, the column count from its flops, and the record is
  dropped, found a duplicate, or logged. At edge ``e+3`` port B writes the
  whole word back if the fail is accepted (since release 2.2; every fail
  record wrote it before), the column counter, the duplicate table and the
  fail log are written, and the abort state is updated.
- The abort output register takes the abort state at ``e+4``.

The row counters are four 4-bit counters to a word of ``u_rowcnt``. Each word
has a valid flop; a word that is not valid reads as zero, and the whole word
is written back and marked valid, so a counter of an earlier bank never
returns. A dropped or duplicate fail would write back the word that it read,
so it writes nothing and leaves the valid flop as it is: the word then reads
the same either way. The forwarding below still takes every fail record,
because the forwarded word is then that same word. All valid
flops and all 256 column counters clear at the S3 edge of the record that
opens a bank. A count grows only while it is at most its threshold, and
thresholds stop at 14, so the counters need no saturation. A write at ``e+3`` is forwarded to the records one and two
cycles behind. The record two behind would read port A at the edge at which
port B writes its word, which the macro leaves undefined, so that read is
suppressed and the forwarded word is used.

The duplicate table holds the row and column of every fail logged in the open
bank, up to 120 entries, which is the largest log limit. Each group of eight
entries sees the written row and column only while one of its entries is
written, and zeros otherwise (release 2.2), so the entries' inputs hold
still between writes. Because an entry is
written at S3 and compared at S1, the two records ahead are compared at S3 as
well.

Every record carries a flag that marks it as the first of a bank. Forwarding
of counter words and duplicate-table entries never passes such a record, so
it stays within one bank. A record that opens a bank, by its bank number or
after a last record, sees all counts as zero and an empty table. The table
is emptied by resetting its entry count, not its entries. The configuration
is taken at the S3 edge of the bank's first record.

Must-repair rows and columns found while streaming are kept in lists of four
entries with a count. A fifth line of one kind, or one more than the spares,
raises the abort as it is found.

Fail logs and bank control
~~~~~~~~~~~~~~~~~~~~~~~~~~

``u_log`` holds ``u_log0`` and ``u_log1``. A log entry is [9:0] row,
[17:10] column and [26:18] BIST step. ``u_ctrl`` keeps for each log whether it
is free, filling, waiting or analyzed, and for the open bank its number, the
configuration taken at its first record, the logged count and the must-repair
lists. A bank that opens with no free log is overrun, and its records are
ignored. When it closes, it takes over the result of the latest earlier test
of its bank number that waits in a log, or that is analyzed while
``ana_fixed`` is low: a flag of that log, or of the analysis, makes
``u_result`` send that result with the status overrun and no repair.
Otherwise a bit for its bank number is set in the owed mask. A bank that
opens in a log clears its bit. ``u_result`` reports the owed banks in
round-robin order of their numbers and clears each one it sends. When both
logs wait, the bank that closed first is analyzed first. An aborted bank is
handed to the analysis like any other, which reports it aborted without
analyzing it.

The analyzed log is freed when the must-repair passes end
(``ana_log_release``). A bank takes a free log only while at most one bank is
ahead of it: while a bank is analyzed (from ``ana_start`` until the last beat
of its result is taken) and another waits in a log, a bank that opens is
overrun, even though the analyzed bank's log is free. So a bank waits for the
rest of at most one analysis besides its own, or, when it opens with no
analysis running and a bank waiting, for that bank's whole analysis.

Analysis interface
~~~~~~~~~~~~~~~~~~

``u_ctrl`` starts the analysis of a waiting bank when the analysis is idle.

.. list-table::
   :header-rows: 1

   * - Signal
     - Dir (from ctrl)
     - Width
     - Meaning
   * - ``ana_start``
     - out
     - 1
     - one-cycle pulse; the fields below are valid with it
   * - ``ana_bank``
     - out
     - 5
     - bank number
   * - ``ana_aborted``
     - out
     - 1
     - the bank was aborted; report it without analysis
   * - ``ana_count``
     - out
     - 7
     - logged entries, 0 to 120, at log addresses 0 to count - 1
   * - ``ana_spare_rows``, ``ana_spare_cols``
     - out
     - 3, 3
     - spares taken at the bank's first record
   * - ``ana_mr_row_en``, ``ana_mr_rows``
     - out
     - 4, 40
     - streaming must-repair rows, entry k in bits 10k+9:10k
   * - ``ana_mr_col_en``, ``ana_mr_cols``
     - out
     - 4, 32
     - streaming must-repair columns, entry k in bits 8k+7:8k
   * - ``ana_busy``
     - in
     - 1
     - from ``ana_start`` until the analysis result's last beat is taken,
       and while an overrun result is sent
   * - ``ana_fixed``
     - in
     - 1
     - the analysis result's first beat is formed or being sent; it can no
       longer be taken over
   * - ``ana_overrun``
     - out
     - 1
     - the analysis result is taken over by an overrun test of its bank
   * - ``ana_log_release``
     - in
     - 1
     - one-cycle pulse once the analysis reads the log no more
   * - ``log_rd_en``, ``log_rd_addr``
     - in
     - 1, 9
     - read of the log under analysis
   * - ``log_rd_data``
     - out
     - 32
     - entry, valid two cycles after ``log_rd_en``
   * - ``ovr_valid``, ``ovr_bank``
     - out
     - 1, 5
     - an owed bank: the first at or after the number that follows the last
       one sent
   * - ``ovr_taken``
     - in
     - 1
     - ``u_result`` reported it; clear its bit

Analysis units
~~~~~~~~~~~~~~

- ``u_reduce`` runs the must-repair passes. Each pass reads every log entry
  once, skips entries in a must-repair line, and counts the rest by line in
  the tag tables of ``u_compact``. At the end of a pass every row whose count
  exceeds the remaining spare columns, and every column whose count exceeds
  the remaining spare rows, becomes must-repair.
- ``u_compact`` holds a row tag table and a column tag table of 64 entries
  each, with a 3-bit saturating count per entry, and the ``MATRIX_N`` x
  ``MATRIX_N`` fail matrix. The first ``MATRIX_N`` tags of each table index
  the matrix, which every pass fills as it counts. When a pass adds no
  must-repair line, its matrix is the compacted one, unless a table went past
  ``MATRIX_N`` entries, which makes the bank unrepairable. 64 entries suffice
  because a repairable bank's surviving fails lie in at most
  ``S_c + S_r x (T_r + 1)`` = 64 columns and as many rows; a table that
  overflows also proves the bank unrepairable.
- ``u_match`` finds a maximum matching by breadth-first search for augmenting
  paths, one level per cycle, with all unmatched rows as the first frontier.
  A level ANDs the frontier rows with the matrix, ORs per column, masks the
  visited columns, and either finds an unmatched column or moves to the rows
  matched to the new columns. The matching is two pointer arrays, and a
  parent pointer per column lets the path be flipped one edge per cycle. The
  search stops once the matching is larger than the remaining spares.
- ``u_cover`` forms the row-heavy and the column-heavy cover by the same
  level-per-cycle reach, and checks each against the remaining spares. The
  reach from the unmatched rows is the last search of ``u_match``, which
  fails exactly when the matching is maximum, so ``u_cover`` searches only
  from the unmatched columns.
- ``u_result`` merges the must-repair lines and the chosen cover, sorts rows
  and columns in ascending order, and sends the beats. It sends an owed
  overrun result whenever it has nothing else to send, also while an
  analysis runs. It collects a finished analysis at once when no bank is
  owed, and otherwise no sooner than 384 cycles after it collected the
  previous one (``ANALYSIS_SPACING``).

Cycle budgets
~~~~~~~~~~~~~

With spares 4 and 4 and thresholds 14 the log holds at most 120 entries. A
pass over n entries takes n + 13 cycles: the reads, four cycles of drain,
seven of marking and one to decide. A pass after the first runs only when the
one before it marked a line, so there are at most 9 passes. Many passes and
many entries exclude each other, though:

- A line marked in a later pass held, in the pass before, no more uncovered
  fails than the spares of the other kind then left, and each line of the
  other kind marked before covers at most one of its cells. So it holds at
  most 4 logged fails, and a line marked in the first pass or in the front
  end at most 15. Lines that come one per pass hold at most 43 fails.
- A fail off the marked lines is read in every pass. Once three spares or
  fewer are left (from the sixth pass of a bank with one line per pass),
  every other column or every other row holds at most one such fail, or the
  pass marks more lines than there are spares and ends the analysis. The
  64-entry tag tables then allow about 60 of them.

Seven to nine passes thus see at most about 93 entries, and six passes or
fewer can see all 120. The longest reductions are eight passes over 93
entries (848 cycles) and six over 120 (798 cycles). A long reduction leaves
few spares, so the matching that follows is short. With all 8 spares left,
matching takes at most 9 augmentations of at most 2 x 9 levels and 9 flips,
about 250 cycles, after one or two passes. With the covers (about 40
cycles), the result's 11 beats and a few cycles in the collector and store,
a bank's result is in the store within about 900 cycles of its last record.

Every result takes its engine's result port for one slot: 15 cycles when the
engine alone sends to the collector, and up to S = 48 when all four engines
send back to back (11 beats and a pick cycle for each engine). The figures
below take S = 48. Overrun results use the slots that analysis results
leave: an analysis result waits for at most the result in flight, one slot,
and, while banks are owed, until T = 384 cycles (8 S) have passed since the
previous analysis result was collected (``ANALYSIS_SPACING``). An analysis
starts only after the previous analysis result's last beat, so the spacing
delays an analysis result only when its analysis lasted less than T, and
then by less than T less its length; overrun banks that close late in a
long analysis do not delay its result.

A bank W that closes behind another, P, waits as follows. When W opened, P
was either analyzed or waiting with no analysis running (section Fail logs
and bank control), so no third bank is ahead of W:

- the rest of P's analysis, or, if P was waiting, one overrun slot before P
  starts and then all of P's analysis;
- P's result: the slot in flight, any wait for the spacing, and its own
  slot;
- W's own analysis, then the same for W's result.

With both analyses long (about 850 cycles each, eight passes over about 90
entries, which W also takes about 90 cycles to stream), this is at most the
rest of P's 850 cycles after W's close, plus 850, plus four slots: about
1,800 cycles, and the spacing adds nothing. With either analysis shorter
than T, its result waits at most until T after the previous collection,
which came before W opened, so the chain stays within about T + 850 + 4 S,
about 1,450 cycles, and within 2 T + 4 S, about 960, when both are short.
Overrun banks that close at any moment of either analysis add only the slot
in flight at each of the two results, counted above. The late overrun case
of the testbench (two eight-pass banks, overrun banks near the end of each
analysis) comes near this worst case.

An owed overrun result X, from the close of its bank, comes after at most
the result in flight, 31 other owed overrun results (round robin reaches X
before any other bank twice) and A analysis results. Analysis results are
collected at least T apart while X is owed, so A <= 1 + L / T, where L <=
(32 + A) S is X's wait. With T = 8 S this gives A <= 5, so X starts within
37 S = 1,776 cycles of its bank's close and ends within 38 S = 1,824 cycles.
A result taken over by an overrun test is sent as the analysis result of an
earlier bank, within that bank's bound.

The spacing balances the two: a spacing of 6 S would allow seven analysis
results in X's wait (40 S, 1,920 cycles), too close to the bound, while a
longer spacing only delays analyses shorter than it, which are then far
from the bound.

The testbench's back-to-back cases of two eight-pass banks come close to
the bound without owed results, its owed overrun case holds a waiting bank
behind 30 owed overrun results in each engine with all four sending, and its
late overrun case puts overrun banks near the end of two eight-pass
analyses; the testbench notes give their measured latencies (section
Figures).

Top
---

- ``u_clkrst`` holds the axi_clk gate, the two reset synchronizers and their
  test bypass.
- ``u_ingress<q>`` holds the top's fail-stream and abort stages of quadrant
  q. The abort latency is 9 cycles in every quadrant: quadrant 3, whose
  engine is farthest from the south edge, has two input and two output
  stages, and the others one input and three output stages.
- ``u_axi`` is the AXI4-Lite slave and register file on axi_clk. It drives
  the configuration inputs of ``u_eng0`` to ``u_eng2`` directly, and those of
  ``u_eng3`` through one clk register, which matches the second input stage
  of ``u_ingress3``. Every engine thus takes the value that ``QCFG<q>`` holds
  after the second clk edge after the top's port samples a bank's first
  record. It reaches
  clk-domain state (status, bank table, store window, fuse start) through a
  four-phase request and acknowledge, which the clk domain answers with
  SLVERR while it is in reset.
- ``u_seq`` follows each quadrant's stream after its first stage, keeps the
  open bank and the 128-entry bank status table, and writes the status of
  each result that the collector stores.
- ``u_coll`` takes the four engines' result ports in round-robin order, a
  whole result at a time, and writes four words into ``u_store`` at
  ``{quadrant, bank, word}``. The store's one port serves, in this order of
  priority, the collector, the formatter and AXI reads.
- ``u_fmt`` reads the store, builds the fuse words with their CRC-8, stages up
  to 256 words in ``u_stage``, and sends them on the fuse port, then fills
  the next 256.
