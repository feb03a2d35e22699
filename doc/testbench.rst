Limestone-BIRA testbench
========================

The top-level testbench ``bira_tb`` checks ``bira_top`` at its ports against
the interface page. In the project's own simulator runs, one check inside
the engines, the column counter check, is bound into the design as well
(section Column counter check); the sign-off command's runs of the bench do
not hold it. It places the design once as ``dut``,
drives the four fail streams as the quadrants' BIST controllers would, runs an
AXI4-Lite master on its own clock at half the rate of ``clk`` and plays the
fuse programmer. A scoreboard model, written from the interface page,
predicts every abort level, bank status, store word and fuse word.

The bench of release 1.1 was held unchanged for release 2.0. Release 2.1
adds the cases of section Release 2.1 cases to the ``fuse`` run, lets the
bench model end a bank with the result of a waiting test (section Result
checks) and adds the formatter collision check. Release 2.4 adds the owed
overrun case, the held log case and the overrun storm to the ``overrun``
run, and the result latency check (section Result latency check). Release
2.5 adds the third bank case and the late overrun case to the ``overrun``
run (section Owed overrun results).

Files
-----

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``tb/bira_tb.sv``
     - bench top: clocks, resets, pins, monitors, AXI master, stream drivers, result checks
   * - ``tb/bira_tb_tests.svh``
     - the runs, included into ``bira_tb``
   * - ``tb/bira_tb_pkg.sv``
     - record and register helpers, CRC-8, the analysis, the scoreboard model and the random generator
   * - ``tb/bira_front_check.sv``
     - the column counter check, bound into every engine's front end in the project's own runs (section Column counter check)
   * - ``tb/bira_fmt_check.sv``
     - the formatter collision check, bound into the formatter in the project's own runs (section Release 2.1 cases)
   * - ``tb/sg13g2_slgcp_1.sv``
     - bench model of the kit's clock-gate cell
   * - ``tb/bira_tb.f``
     - file list for our own runs, with the kit's cell and SRAM models

Structure
---------

We keep the bench at the ports. Every record that the design takes is fed to
the model at the edge that samples it, so the model sees exactly the traffic
that the design sees, including what a reactive BIST controller sent after an
abort. The model then gives, for each quadrant and cycle, the abort state
after that cycle's record, and for each closed bank its status and repair.

The model follows the interface page step by step:

- a bank opens with its first record and closes with ``last`` or with a record
  of another bank number, and records in the two cycles after ``rst_n`` rises
  are ignored;
- a fail is dropped when its row or column is past its threshold, a repeated
  cell is a duplicate, and counts are over distinct cells;
- the abort rises for the record that would pass the log limit or give more
  must-repair lines of one kind than spares, and that record is not logged;
- the analysis runs must-repair reduction to a fixed point, compaction to
  ``MATRIX_N`` = 24, a maximum matching by augmenting paths, then the
  row-heavy cover and, failing that, the column-heavy cover;
- the store words, the fuse line words, the end word and their CRC-8 follow
  the field tables of the interface page;
- the fuse image leaves out the banks that a collision case puts in test at
  their turn, and the end word carries the incomplete flag when the case
  stores results during the run, since the model has no formatter timing.

The configuration that the model gives a bank is the last ``QCFG<q>`` value
that the bench wrote with an OKAY response. The bench keeps every such write
at least 10 cycles away from a bank opening on that quadrant, except in the
cases that test the edge itself: banks opened at every spacing around a
``QCFG<q>`` write in the directed run and around an AXI reset in the resets
run.

Result checks
~~~~~~~~~~~~~

A polling process reads ``BANKSTAT`` for the oldest closed bank of each
quadrant until its status is no longer in test, checks the status, and then
reads and checks the bank's four ``STORE`` words. A ``BANKSTAT`` word holds
eight banks of one quadrant, so the same read also shows when a later bank of
that word reaches its final status, and that bank's own poll must then find
the same code. A bank with another test of its number in flight, or after
one, can show that test's code and is left to its own poll. The analysis
latency is taken from the edge that sampled the bank's closing record to the
cycle in which the first read showing its final status returns, so it is an
upper bound of the store write. Every polled bank is held to 2,000 cycles,
including a bank that closed while an earlier one was still analyzed and so
waited for it. A test that a later test of the same bank supersedes is not
timed, and neither are the banks of the counter sweep and the busy resets,
which are not polled (below). At the end of a run the whole bank table is
read and compared, and most runs start the formatter and compare the fuse
image.

The analysis time is also held from below. Every reduction pass reads each
logged fail through the log's one port, and the passes follow one another,
so a bank of N logged fails that needs P passes cannot show its final status
before P x N cycles after its close. The bench model counts the passes of
each bank, including the pass that finds a tag table past 64 entries or more
must-repair lines than spares, and every status poll that shows a final
status earlier fails the bank. An engine analyzes one bank at a time, so in
the back-to-back cases of the directed run (banks 25 and 0, banks 7 and 8)
the second bank must close while the first one's passes still read its log,
and it may not show its final status before both banks' P x N cycles have
passed since the first bank's close. The specification gives the passes and
what each one reads, but not the cycles that a pass adds to its reads or the
cycles of the matching and covers, so no tighter bound is checked, above or
below, than these and the 2,000 cycles.

A bank may only open while a log is known to be free. The drivers therefore
wait before a new bank until every bank before the previous one has shown its
final status. Runs that want an overrun say so to the model for the banks
concerned, and any other bank that opens with two logs possibly taken is an
error in the bench.

A later test of a bank overwrites an earlier one's status and words, so
the polls compare only the last test of a bank, once its quadrant's engine
is idle. The interface page (section Whole banks) sends a bank's results in
the order of its tests, so a bank whose last test is overrun must end with
the overrun result, also when that test found an earlier test of the bank
waiting in the other log. The bench model keeps the waiting test with the
overrun one, which the case of section An overrun test after a waiting test
uses. From release 2.1 to 2.3 the page left that order free and the bench
accepted either result.

The counter sweep and the busy resets send too many banks to poll one by
one. For these the model writes each bank's expected status into its bank
table as the bank closes, the drivers wait for ``STATUS`` to show every
engine idle before the next pair of banks, and the whole table is compared
at the end. The sweep's banks are built so that a counter fault moves the
abort level, which is checked in every cycle.

Checks in every cycle
~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Check
   * - ``q<q>_abort``
     - equals the model's abort state after the record sampled 9 edges earlier, and 0 for 9 edges after a ``rst_n`` reset acted
   * - ``fuse_valid``, ``fuse_data``, ``fuse_addr``
     - low while ``rst_n`` is in effect, held while ``fuse_ready`` is low, never high without a started image, each word equal to the expected one at the expected address (in the collision cases, each word at the expected address and the image compared after the run)
   * - ``s_axi_*``
     - ready and valid low while ``s_axi_aresetn`` is in effect, ``awready`` equal to ``wready``, responses held until taken, no response without a request
   * - ``axi_clk_en``
     - alternates

Clocks and pins
~~~~~~~~~~~~~~~

``clk`` takes its period from ``+period_ns``. The divider's start phase is the
run option ``+phase``, and ``axi_clk_en`` is high in the ``clk`` cycle before
each rising edge of the master's clock. Both start phases are run (R8).

Inputs reach the pins 1 ns after the clock edge, and outputs are sampled at
the falling edge of ``clk``. The AXI master starts a transfer at the edge of
its clock where the previous one completed, so back-to-back reads leave no
idle cycle. We do this because Verilator evaluates the gated
AXI clock after the bench's nonblocking updates of the same edge, so a drive
at the edge itself reaches the AXI slave a cycle early.

Large tables and counters
-------------------------

A fault in one entry of a large table, or in one of many counters, only shows
when a bank reaches that entry. The tables runs therefore fill each table of
every engine, with random addresses and order drawn from ``+seed``:

- **Duplicate table.** 120 distinct cells at thresholds 14 fill the log to
  its limit, with repeats one to three records apart. Every cell is then
  sent again, and one new cell must raise the abort. A missed or false
  duplicate moves the abort by at least one record.
- **Tag tables.** Up to four rows and four columns of 9 to 13 fails each
  are must-repair only in the reduction. The other cells of these lines lie
  in lines of one cell up to as many cells as there are spares, which the
  repair must leave out. With mostly single cells the row and column tables
  fill up to 57 entries. Further banks have exactly the spares in
  reduction-only lines, or one line more, and two banks per quadrant put a
  group bank (below) behind one or two such lines of each kind, so that the
  first pass sees up to 40 tags that the second must not reuse.
- **Matrix, matching and covers.** Row groups, column groups and single cells
  are sized so that the maximum matching equals the remaining spares or
  passes them by one, with random spares from 1 to 4. Two banks per quadrant
  fill 20 or 21 rows or columns of the matrix, some banks add a staircase
  that needs augmenting paths of three edges or more. Half of the banks keep
  their cells within 48 addresses and half keep their group lines within 8,
  so that the sorting compares close values.
- **Counters at high counts.** At a threshold from 7 to 14, four rows in the
  four slots of their counter words pass the threshold, one further fail in
  each is dropped, and a fifth row raises the abort. The same is done with
  columns.
- **Counter sweep.** At thresholds 4, each bank has four rows and four
  columns of five fails, a dropped sixth fail in each, and a new cell that
  passes the log limit of 40. The counters are taken in one fixed order, and
  the two tables runs take alternate rounds of it, 32 banks per quadrant
  each, so that together they reach every column counter and every
  row-counter word of every engine.

While the sweep runs, the bench reads back store words of banks written
earlier, which no later bank may change, and at the end it reads every
``QCFG<q>``, ``FUSE_STATUS`` and ``FUSE_CTRL``, which the traffic must leave
as they were.

Analysis cases
--------------

Random banks seldom reach a fault that shows for one shape of bank only,
such as one tag entry of the matrix or one step of the search. The directed
run therefore ends with the same worked banks on every quadrant, each
checked against the bench model and then against the design. The top's
mutants are drawn in one engine instance each, so every quadrant needs the
cases (section Release 2.1 cases, Bench time).

.. list-table::
   :header-rows: 1

   * - Bank
     - ``S_r``, ``S_c``, ``T_r``, ``T_c``
     - Case
     - Repair
   * - 16
     - 1, 3, 4, 4
     - two isolated cells and a row with two fails, so that the column-heavy cover reaches a second column through a row
     - row 300, columns 40 and 41
   * - 17
     - 3, 4, 14, 14
     - a row-heavy cover of four rows, the last at row tag 11, and a column-heavy cover of the same four rows
     - unrepairable
   * - 18
     - 4, 4, 4, 4
     - the eighth search reaches column tag 10 from row tag 8 alone
     - rows 501, 502, 507 and 508, columns 10 to 13
   * - 19, 20
     - 4, 4, 4, 4
     - column 150 is tag 10 of bank 19 and the first column of bank 20, which then brings eleven more columns
     - rows 600 to 602, then rows 620 to 622 and column 150
   * - 21
     - 4, 4, 4, 4
     - 24 rows on nine columns, where the ninth augmenting path runs from row tag 22 through row tag 23
     - unrepairable
   * - 22 to 24
     - 4, 4, 4, 4
     - four rows and four columns that pass their thresholds in ascending, descending and mixed order, at values next to 1,023, 512 and 255
     - the lines in ascending order
   * - 26, 27
     - 4, 4, 4, 14 and 4, 4, 14, 4
     - four lines must-repair while streaming, then a line across that only the reduction finds
     - rows 900 to 903 and column 77, row 88 and columns 230 to 233
   * - 28, 29
     - 4, 4, 4, 4
     - four lines, each passing its threshold on a fail that follows a fail in another line
     - four rows and four columns
   * - 30
     - 4, 4, 4, 4
     - twenty rows that four rows and four columns repair, and a 21st row with an isolated cell
     - unrepairable
   * - 31
     - 4, 4, 14, 14
     - 20 columns, where column tag 19 is reached from row tag 4 alone and only a cover of four rows and four columns between the two extreme covers would fit (found by the model's fault search)
     - unrepairable
   * - 15
     - 4, 4, 14, 14
     - 37 rows of three fails, then row 200 with five at row tag 37, must-repair in pass 1, and column 60 must-repair in pass 2, so 3 passes over 116 fails before the matrix overflows
     - unrepairable
   * - 14, 13
     - 4, 4, 14, 14
     - the same with 42 rows and row tag 42 (3 passes over 89 fails), then 44 rows of one fail in four columns, whose row tag 42 must count from 1 again
     - unrepairable, then columns 80 to 83
   * - 12, 11
     - 4, 4, 14, 14
     - six columns must-repair in one pass, which leaves a column mark after the fifth pick, then one fail
     - unrepairable, then row 300
   * - 25, 0
     - 4, 4, 14, 14
     - one line per reduction pass, columns and rows in turn, which takes all nine passes over 33 fails, then the same chain from row 600 in bank 0, which closes 33 cycles into the analysis of bank 25 and waits for all of it
     - rows 400 to 403 and columns 200 to 203, then rows 600 to 603 and columns 100 to 103
   * - 7, 8
     - 4, 4, 14, 14
     - the chain of bank 0 with 58 more fails, each alone in its row and column once the first three rows and columns of the chain are repaired, so that the eighth pass finds 59 must-repair columns (eight passes over 91 fails, 63 row tags and 64 column tags in the first pass), twice back to back
     - unrepairable

The overrun run then takes the quadrants one at a time through a bank of 120
fails, bank 25 of the table, which waits, and two overruns. The waiting bank
starts its analysis while the first overrun result is sent. A bank of two
fails follows as soon as the first bank shows its final status, so it closes
in the freed log while the nine passes run, and must wait for them.

Abort and the BIST controller
-----------------------------

A reactive driver follows the controller's rules of the interface page. An
abort sampled at edge *t* refers to the record sent at edge *t* - 9, and it
is ignored unless that record belongs to the running bank. On an abort that
refers to the running bank, the driver sends a bare end marker and goes on
with the next bank in the following cycle. The abort latency is measured from
the edge that samples the raising record to the first edge that samples the
abort high, asserted to be at most 11 and, through the check in every cycle,
exactly 9.

Resets
------

Every run starts with both resets at their minimum length together (4 cycles
of ``clk`` and 4 of ``axi_clk``) from whatever state the design powers up in.
The resets run also covers:

- ``rst_n`` alone in mid-traffic, after which the AXI registers still hold
  their values;
- records in the two cycles after ``rst_n`` rises (ignored) and in the first
  cycle after the reset ends (taken and analyzed), with an AXI read of
  ``BANKSTAT`` at the same time;
- reads of ``STATUS``, ``BANKSTAT``, ``STORE``, ``QSTATE`` and ``FUSE_STATUS``
  and a write of ``FUSE_CTRL`` while ``rst_n`` is in effect (SLVERR and 0);
- ``s_axi_aresetn`` alone in mid-traffic while a bank streams with a
  non-default configuration, and a read of ``QCFG<q>`` in the first AXI cycle
  after the reset ends;
- both resets together in mid-traffic;
- a ``BANKSTAT`` read cut by ``rst_n`` at every cycle of the transfer, and by
  ``s_axi_aresetn`` or both resets at every fourth cycle, with the read
  required to complete (for ``rst_n`` alone) with the old value, 0, or SLVERR
  and 0, and the next read correct;
- ``s_axi_aresetn`` alone at 11 offsets around the first record of a bank,
  whose result must match either the old or the reset configuration;
- ``s_axi_aresetn`` at its minimum length with ``QCFG<q>`` = 0xE440 and a
  five-fail bank on every quadrant whose first record is sampled at each
  edge from E-6 to E+4 (E the edge at which the reset takes effect). A bank
  before E must abort on the old configuration and one from E on be
  repaired with the reset value. A write at the first AXI edge after the
  reset ends is read back;
- ``rst_n`` while every quadrant has a bank in analysis and another open, and
  the formatter holds a word for a stalled programmer, followed by reads of
  ``STATUS``, ``FUSE_STATUS``, ``FUSE_CTRL``, every ``QSTATE`` and the bank
  table, which must all read as after reset, and by no fuse word;
- the same reset followed at once by records on all four quadrants, two
  ignored and then a bank from the first cycle that is taken;
- a ``STATUS`` read issued while ``rst_n`` is in effect, with every engine
  busy as the reset began, and the reset lengthened one cycle at a time so
  that the read is answered in each of the first cycles after it ends. The
  read must return SLVERR or 0. The reset begins 6 to 69 cycles after the
  banks close, in steps of 9, so that it falls at different points of the
  analysis, and a bank on every quadrant follows the last one, with its
  status and store words checked.

After each of these resets every output is checked in every cycle where the
interface page fixes it (the abort lines, ``fuse_valid`` and the AXI ready
and valid signals). The interface page fixes no value for ``fuse_data``,
``fuse_addr``, ``s_axi_rdata`` and the responses while their valid is low,
and the design keeps the data registers without a reset, so they are not
judged then.

Runs
----

Each run is one plusargs entry. ``+seed`` selects the stimulus of the
bench's own generator, so both simulators draw the same traffic.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Covers
   * - ``+test=registers +phase=0``
     - reset values, unmapped and read-only addresses, QCFG ranges and partial strobes with SLVERR, a strobe-less write, address ahead of data, write and read of one address in one cycle
   * - ``+test=directed +phase=1``
     - worked bank cases on all four quadrants at once, then the analysis cases above on every quadrant, then banks opened at every edge from H-5 to H+8 around a ``QCFG<q>`` write (H its handshake), in both directions between 0xE440 and 0x4444, on every quadrant
   * - ``+test=abort +phase=0``
     - abort by must-repair lines and by the log limit on every quadrant, the controller's rules, abort then last record, abort then another bank
   * - ``+test=overrun +phase=1``
     - three and four banks inside one analysis, a short bank that waits, an overrun on every quadrant after
       earlier results, ``STATUS`` busy during analysis and idle after it, a bank in the freed log while the
       waiting bank is analyzed, the order case (three overrun banks close while bank 1 is analyzed and
       bank 2 waits; bank 2's result must follow bank 1's, and a retest of one of the overrun banks in the
       freed log must end repaired), the held log case, the third bank case, the owed overrun case, the
       late overrun case, the owed wrap case, the owed order rounds, the second log case and the overrun
       storm (section Owed overrun results)
   * - ``+test=resets +phase=0``
     - the reset cases above
   * - ``+test=random +seed=1 +phase=1``, ``+test=random +seed=2 +phase=0``
     - 16 random banks per quadrant with gaps, random legal and illegal configuration writes, ``QSTATE`` reads, fuse image
   * - ``+test=fuse +phase=1``
     - 68 banks with 8 repaired lines each, an overflowing image, a stalled programmer, a start while busy, a second image at full speed with later banks in test, then the collision cases and the Release 2.1 cases below
   * - ``+test=workload +phase=0``
     - three banks of 2,100 records per quadrant, one record per cycle on all four streams, every result checked
   * - ``+test=tables +seed=3 +phase=1``, ``+test=tables +seed=4 +phase=0``
     - the large tables and counters above, store words and registers held through traffic
   * - ``+test=cases``
     - replay of the case files generated from the reference model

Review cases
------------

.. list-table::
   :header-rows: 1

   * - Fault
     - Case
     - Run
   * - R1
     - rows of one counter word at distances 1, 2 and 3, A-B-A over three rows, a march-style failure of two rows with columns fastest
     - directed (quadrant 2), random (kind 7)
   * - R2
     - a bank whose first record hits the word and column of the previous bank's last record, closed by ``last`` and by the bank number
     - directed (quadrant 1)
   * - R3
     - last record inside a must-repair row and column, bare end marker on a must-repair row
     - directed (quadrant 2)
   * - R4
     - a result that arrives while the next bank streams, checked per bank
     - directed (quadrant 3), overrun, workload
   * - R5
     - abort then last record, abort then another bank, next bank at once and after the fall
     - abort
   * - R6
     - ``T_r`` = ``S_c`` with a row failure, ``T_c`` = ``S_r`` with a column failure, both thresholds at 14, writes out of range
     - directed (quadrant 0), registers
   * - R7
     - five isolated fails with 4 and 4 spares, reported unrepairable
     - directed (quadrant 0)
   * - R8
     - both start phases of the divider, ``axi_clk_en`` alternation in every cycle
     - every run
   * - R9
     - scan shift through every chain, not covered here
     - layout-level scan shift simulation
   * - R10, R11
     - outline and channel congestion, not covered here
     - synthesis and placement runs
   * - R12
     - a configuration write during an analysis changes only the next bank
     - directed (quadrant 3)
   * - R13
     - banks shorter than the analysis before them, three and four banks inside one analysis
     - overrun
   * - Second review 1
     - five stuck cells in five BIST steps, repaired by rows 0 to 3
     - directed (quadrant 0)
   * - Second review 2
     - the abort of a finished bank, including one raised by its last record, does not stop the next bank
     - abort (quadrant 2)
   * - Second review 3
     - row 1 left at count 4, then a bank that fails row 0 and row 1 once each
     - directed (quadrant 1)
   * - Second review 4
     - ``s_axi_aresetn`` alone as a bank opens, and ``rst_n`` alone with the AXI registers kept
     - resets
   * - Second review 5
     - ``S_c`` = 2 and ``T_r`` = 2, then ``S_c`` = 4 alone refused with SLVERR
     - registers

Case files
----------

The replay run reads the files listed in ``case_files`` in
``tb/bira_tb_tests.svh``. It writes each file's configuration words over AXI,
sends each quadrant's records with their gaps, and polls every bank as the
other runs do, which reads its four ``STORE`` words against the bench model.
Once every bank shows its final status it compares ``BANKSTAT``, one read for
each word, with the file, holds the bench model's status and store words to
the file, and compares the fuse image, sent to a programmer that is always
ready, with the file's fuse words. The run does not react to aborts.
With no file listed, or a file that cannot be read, the run fails.
``+case=PATH`` replays one file instead of the list.

Mutation check
--------------

We run the sign-off's mutant check at both levels with
``signoff run signoff/bira_engine.toml -j 6 --only lock,design,bench,coverage,mutants``
and the same for ``signoff/bira_top.toml``, each with its own ``--out``
folder. The survivors are listed in the output folder's
``mutants/mutants.csv``, and ``mutants/runs/NUMBER.log.cmd`` repeats the last
run of one mutant. The draw follows the text of each expression, so the
zero-extended pointer tables of the matching and the cover moved part of it.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - engine
     - 26 of 30 (86.7%), was 25
     - 19 of 20, was 17
   * - top
     - 26 of 30 (86.7%), was 23
     - 17 of 20, as before

These are the scores of the whole sign-off runs of both levels in the
``make signoff`` run from a clean checkout of commit 7c05882 (runs/signoff.csv,
run record "Mutant score and testbench time at closure"), on the RTL with the
zero-extended pointer tables. A clean-copy function run of the top on the
same commit gave the same survivors. Against the earlier draw, 5 of the top's 30
mutants and 3 of the engine's 30 are new. The parent pointer of column tag 19
and the count of row tag 37, which survived the earlier draw, are drawn again
and caught.

Every analysis case but banks 16, 19 and 22 to 24 was seen to fail on a
drawn mutant:

- bank 17 on the row-heavy row count that leaves out tag 11;
- bank 18 on a parent pointer that ignores row tag 8 for column tag 10;
- bank 20 on a column tag entry that hits while unused;
- bank 21 on a parent pointer of column tag 7 that swaps rows 22 and 23,
  whose augmenting path then never ends;
- bank 25 on a repair row that the reduction marks valid for every column
  it appends;
- banks 26 and 29 on a fourth repair row overwritten by a later column
  append;
- banks 27 and 28 on streaming must-repair columns written on the wrong
  records;
- bank 30 on a matrix row that is never written;
- bank 31 on the parent pointer of column tag 19 that leaves out row tag 4,
  which reports the bank repaired (status 2 against 3);
- bank 15 on a row tag 37 count whose low bit is inverted, which misses the
  row and shows the final status 171 cycles after the close, before 3 passes
  over 116 fails;
- bank 14 on a row tag 42 count that restarts at 1 on every fail, the same
  way (234 to 238 cycles, before 3 passes over 89 fails);
- bank 11 on a column mark-valid flag that follows the mark instead of the
  pick, which appends column 0 to its repair;
- bank 9 on bit 5 of the second log's address stuck at 1, which loses its
  first entries and row 901;
- the bank in the freed log on ``ana_busy`` falling when an overrun result
  ends while an analysis runs.

The survivors below change no status or store word. For each we say whether
that rests on a proof, on the model's search or on reasoning about the RTL.
Several proofs use one count: after the reduction every surviving row has at
most ``S_c`` remaining fails and every column at most ``S_r``, so a cover
within the spares reaches at most 4 x 4 + 4 = 20 columns. Every cover that
the engine reports is a cover of the matrix it holds, even with a wrong
matching, because the reach marks every line next to a reached line.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Why no test shows it
     - Basis
   * - ``analysis_bank`` without reset (engine)
     - loaded at ``ana_start`` before its only use in beat 0, and the reset clears every stage that leads to a result
     - reasoning
   * - the row-counter read register without reset (engine)
     - loaded at every edge, and read only with the S3 word-valid flag, which the reset clears
     - reasoning
   * - a column-counter clock gate on the inverted clock (engine)
     - the counter takes the same value half a cycle early, and in that half cycle its only reader, the S2 column read, takes the bypassed count or 0
     - reasoning
   * - matrix row 3 at column tag 21 (engine)
     - with tag 21 there are 22 columns, and with the entry lost at least 21 still hold a fail, so no cover can fit either way
     - proof, and the model's search on 400 banks of 22 to 24 columns
   * - the reduction's column-excess flag (top)
     - the excess column stays and the next pass finds more rows than spares, so only one pass is added. The specification bounds the analysis time only by 2,000 cycles, which even the longest case (excess in the ninth pass) keeps near 1,400
     - reasoning
   * - ``cfg_spare_rows_q`` without reset (top)
     - reloaded in every cycle and read only at a bank's first record, which comes at least two cycles after the reset
     - reasoning
   * - the insertion compare of the fourth column (top)
     - it needs the fourth column's enable, so it acts only on a fifth column, which no result has
     - proof
   * - the matching limit one augmentation later (top)
     - a cover has at least as many lines as the matching, so a matching of ``S_r`` + ``S_c`` + 1 lines has no cover within the spares and the status is the same; only one search is added
     - proof

With the release 2.1 cases, the whole sign-off runs of both levels in the
``make signoff`` run of ca10d38 gave the same scores and the same
survivors as the release 2.0 runs: engine 0, 3, 8 and 11 over all modules
and 111 in control logic, top 5, 10, 23 and 28 over all modules and 92,
99 and 107 in control logic. No survivor died with the new cases, so the
reasoning and proofs above stand as written. At the top each mutant is
drawn in one engine instance (``u_eng0`` to ``u_eng3``), so a case that
runs on one quadrant only reaches the mutants of that engine (section
Release 2.1 cases, Bench time).

In the earlier draw, column tag 23 of the column-heavy reach (engine) and
the partner bit of column tag 20 in that reach (top) survived as well. Both
need 21 columns or more, and the column-heavy cover stays a cover of the
matrix, so no cover can fit (proof, and the same model search).

The control survivors are the engine's ``stat_busy`` without reset (reloaded
at the first edge after the reset, before any ``STATUS`` read samples it),
and at the top ``pass_clear`` and the front end's ``logged1`` without reset
(both reloaded one edge after the reset ends, and read only with flags that
the reset clears) and an extra write of a parent pointer with its own value.
These rest on reasoning.

Mutants with the release 2.2 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.2 changes two engine files (run record "Release 2.2"). The bench is
unchanged. The whole engine run in ``make signoff`` of a0bebbc gave the
same scores as release 2.1 over all modules (26 of 30) and 18 of 20 in
control logic (19 in 2.1, bar 14). The top gave 26 of 30 and 17 of 20 with
the same survivors as release 2.1 (5, 10, 23, 28; 92, 99, 107). In both
release runs of the top on a0bebbc, mutant 18 (the store's read enable
held high during writes) was left undecided and counted as a survivor (25
of 30), where release 2.1's runs and the two other 2.2 runs set it aside;
the store read check now stands in for that analysis (section Store read
check, run record "Release 2.2"). Against release 2.1's engine mutants, by
their text:

- New in the draw: the group select of the duplicate table's write data
  stuck at 1 (``count[6:3] == 4'(group)`` in ``bira_dedup``). The command
  set it aside by its rule, without a proof: every group then sees the
  written cell at every write, which only a written entry loads. The
  2.1 mutant on the entry enable (``count == 7'(index)`` stuck at 1, caught
  by ``test=tables,seed=4``) is no longer drawn.
- ``analysis_bank`` without reset, a survivor in 2.1, was proved equivalent
  in the ``make signoff`` run of a0bebbc, set aside in the function check
  of the working build before it, and a survivor again in the release run
  of the same commit, whose engine survivors over all modules were then
  release 2.1's four (0, 3, 9 and 11) and did not include 33. The verdict
  moves with the proof's time, and its argument above stands either way.
- New survivor over all modules, a replacement draw (33, drawn in the
  runs where mutant 0 was replaced):
  ``u_compact.col_lowest[57]`` stuck at 1. The mark pick then also reads
  column tag 57 into the picked column and clears mark bit 57. Tag 57 is
  zero from the reset until a bank uses 58 column tags, and a zero tag adds
  nothing to the read, so the mutant can show only after a bank with 58
  distinct columns in compaction (a tag is written only when every lower
  tag is in use). Its survival shows that no bench run reaches a mark pick
  after such a bank. Basis: reasoning.
- New survivor in control logic (109): ``u_result.sending_analysis``
  without reset. Release 2.1's run proved it equivalent in 0.13 s; all
  three 2.2 runs left the proof undecided at the command's limit (16 s of
  PDR in the working build's run), so it counts as a survivor, not a
  ``tool:`` row. Its argument: the flag is loaded at the first result's start, which
  comes long after the reset, and the reset clears the state that starts a
  result. Basis: reasoning, and the 2.1 proof on a design whose
  ``bira_result`` is the same file.
- Also changed verdict: ``g_row_tag[25].count`` without reset (control),
  set aside in 2.1, proved equivalent now.

No mutant of the row counter memory's write enable was drawn.

Mutants with the release 2.3 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.3 changes the engine's overrun masks and the top's configuration
path, and adds bench cases (run record "Release 2.3"). In ``make signoff`` of
2f50ff7 the engine gave 26 of 30 and 18 of 20 with the survivors of 2.2's
release run (0, 3, 9 and 11; 109 and 111), and mutant 26 was proved. The
top gave 25 of 30 and 17 of 20. Its survivors over all modules are 5, 10,
24 and 28, whose arguments are those of the table above (24 is the
insertion compare of the result, on bit 1 of ``col_value``), and mutant 18,
which the command left undecided as in both 2.2 release runs. Two draws
fall in the logic around the changes, and both were caught: engine mutant 6 (a constant
bit of ``ovr_set``, by the abort run) and top mutant 21 (``q3_spare_cols[0]``
stuck at 1, by the first random run).

Mutants with the release 2.4 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.4 changes the engine's overrun results and log release (run
record "Release 2.4"). In ``make signoff`` of ef98d2d the engine gave 26 of
30 and 18 of 20 and proved the column counter mutant; its survivors are 0,
3, 9 and 11 over all modules, the arguments of the table above, and in
control logic 109 (``u_ctrl.stat_busy`` without reset: a registered copy of
a busy term that is itself reset, so it is right from the first edge after
the reset, before any read of ``STATUS`` returns) and 111
(``u_ctrl.last_closed`` without reset: it is read only when both logs wait,
and each of those two banks wrote it as it closed). Basis: reasoning.

The top gave 24 of 30 and 17 of 20 in that run. Over all modules the
survivors were 5, 10 and 24 (the table above), 18 (the store mutant, left
undecided; the store read check stands in), 6 and 29:

- 6: in ``u_eng2``'s round-robin pick, the search's state after bank 22
  stuck at "not found", so bank 23, when owed, takes the pick ahead of the
  round robin. The owed wrap case did not see it; the owed order rounds
  (5e65edb) store banks 23 and 3 below the pointer, and a copy of the RTL
  with the change fails round 2 on ``bank 23's overrun result was stored
  ahead of bank 3's``. In the top's function checks of 5e65edb it was
  caught, and the top gave 26 of 30 (mutant 18 set aside there).
- 29: ``match_size + 4'd1`` read as ``match_size + 4'd0`` in ``u_eng1``'s
  matching stop. The search then goes on one augmentation longer, until
  the matching exceeds the spares by two, or ends at a maximum matching
  whose covers cannot fit the spares; either way the bank is unrepairable,
  so only the analysis time changes, within its bound. Basis: reasoning.

In control logic the survivors were 92 (``u_reduce.pass_clear`` without
reset), 99 (the formatter's load of a repaired bank) and 107
(``u_front.logged1`` without reset), as in release 2.3's run. Mutant 105 of
the 1c93b84 run (the held log's ``release_due`` set instead of cleared) is
caught by the second log case.

Mutants with the release 2.5 RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.5 changes the engine's result unit and bank control (run record
"Release 2.5"). In ``make signoff`` of f24fee0 the engine gave 26 of 30 and
18 of 20; the command set the column counter mutant (25) aside by rule,
without proof, and its survivors are 0, 3, 8 and 11 over all modules (the
table above) and in control logic 109 and 112 (``stat_busy`` and
``last_closed`` without reset, argued under release 2.4). The top gave 25
of 30 and 17 of 20: survivors 5, 10, 24 and 29 (the table above and the
release 2.4 notes), and the store mutant 18, left undecided again (the
store read check stands in), so its item reads OPEN under its ``tool:``
row; in control logic 92, 100 (the formatter's load of a repaired bank, 99
in the earlier draws) and 107. The round-robin mutant 6 of the 2.4 run is
caught by the owed order rounds. Two control draws fell in the new logic
and were caught: engine 110 (bit 0 of ``spacing_left`` stuck at 1 in its
decrement, by the ``overrun`` run) and top 96 (``ana_running`` inverted in
``u_eng3``, by the ``abort`` run). The function checks of 730ed4e gave the
same scores and survivors.

Owed overrun results
--------------------

Eight cases of the ``overrun`` run hold the order and latency of overrun
results (interface page, sections Timing of the analysis and Whole banks).
The owed overrun case and the storm fail on the release 2.3 RTL, the held
log case too, as noted; the owed wrap and second log cases and the owed
order rounds hold parts of the 2.4 design that 2.3 did not have; the third
bank case and the late overrun case fail on the release 2.4 RTL. Figures
below are from ``make column-check`` on a clean checkout of 730ed4e unless
another run is named.

- Owed overrun case. The same 84 records go to all four quadrants in the
  same cycles at ``QCFG`` 0xEE44, with ``fuse_ready`` high and no AXI traffic
  other than ``BANKSTAT`` reads: bank 0 with 53 fails, whose reduction adds
  one line per pass until the bank is unrepairable (rows 100, 200, 300 and
  400 with 14, 4, 3 and 2 fails, columns 10, 20, 30 and 40 with 4, 3, 2 and
  1, and 20 isolated fails), bank 1 with one fail, which waits, and banks 2
  to 31 with one fail each, all overrun while bank 0 is analyzed. The bench
  reads ``BANKSTAT<4q>`` for each quadrant in turn until bank 1 is final
  everywhere, then the other words until every bank is; each bank's
  latency to the first read showing its final status is held to 2,000
  cycles and feeds the figures. Banks 8 to 31 are first read in the second
  round, so their latencies can read later than their stores. Bank 0 read
  final 609 to 645 cycles after its close, bank 1 1,030 to 1,068 and the
  last overrun bank 1,546 to 1,664. On the 2.3 RTL bank 1 read 2,088 to
  2,130 and the run failed on the bound.
- Late overrun case. A one-fail bank 19 first, so that each engine's last
  result is an analysis result, as after reset. Then the same records go to
  all four quadrants in the same cycles at ``QCFG`` 0xEE44, with
  ``fuse_ready`` high and no AXI traffic other than ``BANKSTAT`` reads:
  eight-pass banks 0 and 1 (91 fails each, cycles 1 to 91 and 92 to 182;
  bank 1 waits), overrun banks 2 to 9 (cycles 863 to 870, about 150 cycles
  before bank 0's analysis ends), bank 10 (one fail, cycle 1,333, in bank
  0's freed log behind bank 1) and banks 11 to 18 (cycles 2,013 to 2,020,
  near the end of bank 1's analysis). Banks 11 to 18 may find a log or
  not, so the model takes them as possibly overrun and the case resolves
  each from its status read. Bank 0 is read until final, then bank 1, then
  every bank. Bank 0 read final 913 to 953 cycles after its close, bank 1
  1,700 to 1,740 (the run's FIGURE ``analysis_cycles``) and bank 10 717 to
  827. On the 2.4 RTL bank 1 read 2,244 to 2,280 and the run failed on the
  bound and in the latency check. A probe with a copy of the bench that
  moved banks 2 to 9 by -500 to +60 cycles and banks 11 to 18 by -400 to
  +150 (77 runs of this case alone, not kept) gave the latency check's
  longest analysis as 1,653 to 1,774 cycles.
- Third bank case. All four quadrants at once at ``QCFG`` 0xEE44: bank 1
  (one fail), bank 2 (30 isolated fails, unrepairable) and bank 3 (one
  fail) in the cycle after bank 2's last record. Bank 1's pass ends while
  bank 2 streams, so its log is free, but bank 1 is still analyzed and bank
  2 waits, so bank 3 must be overrun. On the 2.4 RTL bank 3 took the freed
  log and was repaired, and the run failed.
- Held log case. On every quadrant, bank 3 (68 fails, four in each of 17
  rows and columns: one pass, then a matching) and bank 4 (one fail, which
  waits), then bank 5 (one fail) 115 edges after bank 4's record: after bank
  3's pass has ended (about 90 edges after its close) but before its result
  (about 145). Bank 3 is still analyzed and bank 4 waits, so bank 5 must
  be overrun. On the 2.3 RTL bank 5 took the freed log and was repaired.
  The edges follow the design's latencies, taken from a probe run.
- Owed wrap case. On every quadrant bank 10 (120 fails) is analyzed and
  bank 11 waits; overrun bank 19 is sent at once, which moves the round
  robin past it, and overrun bank 5 closes 20 edges later, below the
  pointer. Bank 0 must keep its status from the owed overrun case: a pick
  that fails to wrap sends an overrun result for bank 0, which nobody
  tested. It was added for the top's surviving mutant 6 of ``make signoff``
  of 1c93b84 (``!found`` stuck at 0 in the wrapping pick of ``u_eng2``), and
  a copy of the RTL with that change in every engine fails on it (bank 0 of
  each quadrant read overrun).
- Owed order rounds. In all four quadrants bank 10 (120 fails) is analyzed
  and bank 11 waits; overrun bank 27 is sent at once, and overrun banks 23
  and 3 close while its result is sent, so both are owed below the
  round-robin pointer and bank 3's result must come first. Each round reads
  one quadrant's words of banks 0 to 7 and 16 to 23 in turn, about 13
  cycles a read: bank 23 read overrun before bank 3 read in test fails, and
  bank 3 read overrun with bank 23 in test must be seen once. Reading three
  words a turn, round 0 missed that state once the late overrun case ran
  before it, the two results then coming less than 48 cycles apart.
- Second log case. On each quadrant in turn bank 12 (one fail) takes log 0
  and bank 13 (120 fails) log 1, so bank 13's analysis starts with log 0
  free; bank 14 (one fail) waits in log 0 and bank 15 must be overrun. It
  was added for the top's surviving mutant 105 of the same run (the held
  log's ``release_due`` set instead of cleared when the log is freed, in
  log 1 of ``u_eng2``, which frees that log at the start of its next
  analysis), and a copy of the RTL with that change in ``u_eng2``'s log 1
  alone fails on it (quadrant 2's bank 15 logged and repaired).
- Overrun storm. One-record banks in every cycle on all four quadrants,
  bank numbers in turn, for 1,000 cycles at spares 1 (every logged bank
  repaired): each engine owes results for nearly all 32 bank numbers again
  and again while short analyses ask for the port. Over AXI the bench holds
  each bank to the status of its last test, repaired if it had a log and
  overrun if not; the latency check below times every bank. On 348fbec the
  same storm at spares 0 (every logged bank aborted) gave a longest overrun
  wait of 1,630 cycles against 1,712 at spares 1, and it was then left out
  for the bench time.

Result latency check
~~~~~~~~~~~~~~~~~~~~

``tb/bira_latency_check.sv`` binds a checker into each engine's bank
control, in the project's own simulator runs only (``tb/bira_tb.f``,
``make column-check``), as the column counter check is bound into the
engines. It times every bank that closes: an overrun bank from its close to
the start of the overrun result that reports it (or to a test of its bank
opening in a log, which cancels that result), and a bank in a log from its
close to the last beat of its analysis result. It fails the run when either
passes 1,952 cycles, the 2,000 of the interface page less one result slot
of 48 cycles for the beats and the store, and when a bank stays owed, waits
in a log or stays under analysis longer, so a result that never comes also
fails. It prints each new longest wait from 1,000 cycles up, so the last
such line gives a run's longest; ``BENCH PASS`` must stay the last line for
``make column-check``. In the ``overrun`` run on 730ed4e the longest
overrun wait was 1,724 cycles (engine 1, in the storm; the specification's
bound to the result's start is 37 slots, 1,776 cycles), and the longest
analysis 1,694 cycles (engine 0, bank 1 of the late overrun case). The end
of an analysis is taken before the start of the next, which can come in
the same cycle; until 730ed4e the check took the start first and so lost
the analysis of a bank that started in the cycle after the previous
result's last beat, timing only its wait (review row L3).

It was seen to fail on bad inputs: on the release 2.4 RTL the late
overrun case fails it (``an analysis result has not ended 1952 cycles
after its bank closed``), and on the release 2.3 RTL, with the owed
overrun case left out of a copy of the bench (its own failures stop that
run early), the storm failed it with ``a bank has waited in log 1 for more
than 1952 cycles``, analysis results ending up to 3,163 cycles after their
banks closed, and ``overrun bank 20 owed for more than 1952 cycles``.

The storm ran 3,000 cycles at spares 0 and 1 at first. That took the
engine's bench time in the sign-off command to 39.7 s, against 40 s in the
specification, while 1,000 cycles reach the same longest wait (1,712
cycles) at a third of the run time (``overrun`` run 3.0 s against 6.1 s
here). ``make signoff`` of 1c93b84, with both storms at 1,000 cycles, still
read 39.2 s at the engine and 40.0 s at the top, so the storm at spares 0
was then left out.

Column counter check
--------------------

The mutant that drops the reset of column 254's counter (engine) is
equivalent, and the sign-off command's proof of it finishes in some runs and
not in others (README, section What is closed and what is open). The column
counter check stands in for that proof. ``tb/bira_front_check.sv`` binds a
checker into every instance of ``bira_front``, so a run holds it once for
each of the four engines, for all 256 column counters of each. After each
reset, it fails the run with an assertion when a column counter's value
reaches a fail record's drop decision before the design has written that
counter.

The front end meets this as follows. The reset clears ``bank_open``, so the
first valid record after it opens a bank. At the edge where an opening
record enters S3, ``clear_all`` (``s2_opens``) enables the clock gate of
every column, and ``col_load`` is 0, so all 256 counters are written. While
the opening record is in S2, its column count is forced to 0 rather than
read. Every later record reads ``col_counter[s2_col]`` in S2, after that
edge, unless the record in S3 is accepted in the same column, in which case
the count is forwarded from ``col_next``. A counter's reset value therefore
never reaches ``dropped`` or ``rec_mr_col``, and so never an output.

The checker takes a write from each counter's own gated clock, not from a
copy of its enable, and samples at the edge where S3 takes the S2 count:
the S2 record is a valid fail record, does not open a bank, and its count is
not forwarded. The routed netlists have no ``bira_front`` module, so a bind
there would place nothing.

Where it runs. The sign-off command's bench cannot hold the check: with the
file in the bench's list, its design check failed (CI run of 2e8c7e0 in a
clean clone), with ``fail bench/inside: 1 places where the bench reaches
inside the design: tb/bira_front_check.sv:59 bind bira_front``, since a
bench that it runs may not reach inside the design. So ``tb/bira_tb.f``,
the list of the project's own simulator runs, names the file, and
``make column-check`` runs all twelve runs of the engine's design file on
the RTL in the simulator, with the check, and fails unless each exits 0
with no error line and ``BENCH PASS`` last (about 16 s on an idle host).
It runs in CI and in ``make signoff``. The command's own bench, coverage and
mutant runs do not assert it, and its testbench time is as before.

It was seen to fail on a copy of the RTL in which column 254's clock gate
misses ``clear_all`` (``tests/faults/column_254_misses_clear.patch``, a
deliberate test bug; the design is not changed). In a scratch checkout with
the patch applied, ``make column-check`` failed 8 of its 12 runs, each on
``column 254 counter read for a drop decision before any write since
reset`` (for instance in ``bira_tb.dut.u_eng0.u_front.u_column_check``), and
the sign-off command's bench, with the file then in its list, failed the
same 8 runs on the same assertion. The patch stands as a ``[[fault]]`` of
the engine's sign-off configuration with ``make column-check`` as its
command and that message as what it must print, so every whole engine run
plants it again.

Release 1.1 collision cases
---------------------------

The ``fuse`` run ends with the cases below, which came with release 1.1, so
the bench keeps its twelve runs. They check the rules of the interface page,
section Whole banks, at the ports: the image on the fuse port, the end word,
``FUSE_STATUS`` and the formatter's run time.

After its image checks the run resets the clk domain, which clears the
bank table, so that each image holds only the banks of these cases. There
are three rounds, with a second reset before round 2. A round starts the
records of each quadrant at a fixed edge after a rising edge of the AXI
clock, writes ``FUSE_CTRL`` at edge 160 and collects the image with the
programmer always ready. Polling is held off meanwhile, because its AXI
reads would move the start. Once ``STATUS`` shows every engine idle, and 64
cycles later, the bench reads the table words of the case banks against the
model and runs the formatter again on the same table, the run at rest.

Every case bank is bank 16 of its quadrant. Its first result is four rows
(300 to 303) and column 40, its second three rows (600 to 602) and columns
50 and 60. Both have five lines, and each of the four store words differs
between them, so a bank read partly from each result cannot match either.

.. list-table::
   :header-rows: 1

   * - Case
     - Round, quadrant
     - Records
     - Meets the formatter
     - Expected
   * - first write before the status read
     - 1, q0
     - both results back to back from edge 34
     - the second result's word 0 is written 2 cycles before the status read
     - second result
   * - window opens during the load
     - 1, q1 to q3, and 2, q0
     - the same from edges 92, 151, 210 and 40
     - the window opens on the read of word 0, 1, 2 and 3
     - second result
   * - analyzed, then overrun (E3)
     - 2, q1
     - first result, a bare end marker of bank 15, then one of bank 16, which opens as overrun, from edge 158
     - the analyzed result is stored 3 cycles before the status read, the overrun window opens on the read of word 1
     - bank left out (overrun at the reread), bank 15 in test
   * - retest before the turn (E1)
     - 3, q2
     - first result in round 2 from edge 0, then the second from edge 260 of round 3
     - the bank shows in test 2 cycles before its status read
     - bank left out

Each case is checked as follows:

- Every case bank's lines equal the model's for the status that it has at
  its turn. Otherwise the run names the bank and says whether it holds its
  earlier result or lines of neither result, and then the whole image and
  end word are compared.
- ``FUSE_STATUS`` after the run shows done, the number of lines and
  incomplete set, since results are stored during every round, and the end
  word carries the same flag. A read right after the start of the run at
  rest must show busy with incomplete clear, and after that run incomplete
  stays clear.
- The run time counts from the edge that takes the ``FUSE_CTRL`` write to
  the edge that takes the end word. With C planned collisions and R results
  sent by the round, a round may take at most 20 x C + 4 x R cycles more
  than its run at rest, and at least C more, which shows that the planned
  collisions were met. Round 1 plans four collisions and round 2 two, one
  in each of its case banks: the overrun case meets only the overrun
  result's window. Up to d89a9f2 (release 1.1) round 2 counted three,
  taking the overrun case as two collisions, the most that one visit can
  have, which left its upper bound 20 cycles looser and its lower bound one
  cycle lower than the cases plan. The round with the retest must be at least 6
  cycles shorter than its run at rest, less 4 for its one result, because
  the skipped bank has no load.

The leads follow the design's latencies. The formatter reads the status of
bank 0 at edge 170, and a repaired bank's visit takes 15 cycles. The first
result's first beat reaches the collector 74 edges after its records start
(75 for quadrant 3), the second result's 74 edges after that, and the
overrun result's 15 edges after the analyzed one. They were found in
development runs with a probe that printed the formatter's status reads and
the store writes, which the bench does not hold. The same probe showed every
planned offset on the design under test:

.. list-table::
   :header-rows: 1

   * - Case
     - Store writes of the result, from the status read s
     - Formatter
   * - q0, round 1
     - s-2, s+1, s+3, s+7
     - reread from s+9
   * - q1, round 1
     - s+1, s+4, s+6, s+10
     - reread from s+12
   * - q2, round 1
     - s+2, s+5, s+7, s+11
     - reread from s+13
   * - q3, round 1
     - s+3, s+6, s+8, s+12
     - reread from s+14
   * - q0, round 2
     - s+4, s+7, s+9, s+13
     - reread from s+15
   * - q1, round 2
     - analyzed s-13 to s-4, overrun s+2 to s+11
     - status reads overrun at s+13
   * - q2, round 3
     - none, in test from s-2
     - status reads in test at s

Round 1 took 320 cycles against 272 at rest, round 2 232 against 204 and
round 3 170 against 204.

The leads rest on these latencies. The bench was locked for release 2.0,
which therefore kept every cycle count that a port, a store write or a
status change shows; release 2.1 keeps the layout, and so the latencies.

Up to release 2.0, a visit with two collisions was not built; release 2.1
builds it (section Release 2.1 cases). It needs the bank's overrun test
to open while its analyzed result is sent and after the status read, with
both logs taken, and the bench model cannot tell from the ports when a log
is free. The overrun case keeps bank 16 out of the second log and uses bank
15 there, because with bank 16 in both logs the engine sends the overrun
result first, the bank's final status is the waiting test's, and the bench
model, which takes the last test, would not match.

A later probe run on the sources of d89a9f2 (a module bound into the
formatter for these runs only, printing each reread, the write window of the
case bank and the formatter's state there) confirmed one reread per case
bank: four in round 1, two in round 2, none in round 3. It then tried a
fourth case in round 2, quadrant 3: a first result stored before the run,
then the second result, a bare end marker of bank 15 and one of bank 16
(overrun), with leads from 150 to 270 edges. No lead gave two rereads. Up to
lead 250 the analyzed result was stored before the bank's turn and only the
overrun result's window met the visit; from lead 251 the bank showed in
test at its turn (its overrun test had opened) and was left out. A second
collision therefore needs the status to read repaired while the first
window is open, that is an earlier result landing after the retest has
opened, with three results of one bank timed to a few cycles. Release 2.1
builds it that way, with the overrun test open across the first result.

When the cases were added (4c09338), the bench failed the ``fuse`` run on
the release 1.0 RTL and passed the other eleven. In round 1 bank 16 of
quadrant 0 had five lines of neither result, banks 16 of quadrants 1 to 3
held their earlier result, incomplete was clear and the round was 3 cycles
over its run at rest. In round 2 bank 16 of quadrant 0 held its earlier
result, incomplete was clear and the round was 1 cycle over. In round 3 the
end word and ``FUSE_STATUS`` showed incomplete clear. With the two planned
collisions of round 2 (0098552) the ``fuse`` run on that RTL failed with 14
errors, one more from that round's lower bound.

The cases add 20 us to the ``fuse`` run, which simulates 91 us. In release
1.1 this bench ran on the patched top, beside the release 1.0 top's bench.
At 4c09338 the patched top's sign-off bench gave ``rtl_simulation_s`` of
26.7 s, and the release 1.0 top's, run right after it on the same host with
a load average near 3, 29.2 s, with the ``fuse`` run at 2.49 s against
2.53 s. The difference was within the host's noise, which gave 24.2 s
against 32.8 s and 35.9 s against 27.1 s in two earlier pairs under load
with a first version of the cases (97 us), so the added time is a fraction
of a second. The release run of d89a9f2, alone on the host, read 39.9 s for
this bench and 29.0 s for the release 1.0 top's, with the ``fuse`` run at
4.12 s against 1.75 s and the unchanged ``cases`` run at 9.36 s against
6.09 s, and a run of the bench alone (``--only``) read 36.5 s. The 4 s margin
of the plan review's E5 was therefore not met (run record "Release 1.1").
The function checks of 0098552, with nothing else running, read 30.2 s.

The mutant check of the patched top on this bench, with
``--only lock,design,bench,mutants`` at 4c09338, caught 26 of 30 over all
modules and 17 of 20 in control logic, and the release runs of d89a9f2 and
the function checks of 0098552 gave the same scores. Six survivors were the
engine's and the same as in the table above. The new one was in the
formatter: the repaired test of the status step stuck at 1 in the logic of
``load_issued``, which then clears the load counter on every bank that is
not loaded. The counter is read only in the load, and every way into the
load clears it, so the mutant is equivalent (reasoning, the proof did not
finish in time).

Release 2.1 cases
-----------------

Release 2.1 adds three cases to the ``fuse`` run for behaviours of the fuse
image that the interface page states (section Whole banks) and that no
earlier case showed: an overflow stop with later banks in test, a bank whose
final status is an earlier test's, and a visit with two collisions. The run
count stays at twelve. The RTL, constraints, floorplan and flow are those of
release 2.0.

Overflow stop with later banks in test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The second overflowing image of the ``fuse`` run, at full speed, is now
taken while quadrant 3 is busy. Its 68 banks of 8 lines overflow in bank 12
of quadrant 3. Bank 16 of that quadrant is tested again, its last record 2
edges before the bench issues the ``FUSE_CTRL`` write, so that its analysis
runs as the formatter starts (40 logged fails, so at least 40 cycles), and
bank 20 opens right after it and stays open until 2 edges after the end
word has been taken.
Neither bank is visited. The run checks:

- the image word by word against the bench model: the first 511 lines of
  the table in address order, with each of banks 0 to 12 of quadrant 3
  named if it holds lines of another result;
- the end word: a count of 511 and bit 29 (incomplete) set, at address 511;
- ``FUSE_STATUS``: done, overflow and incomplete, with 511 line words;
- that both later banks read in test in the bench model at the end of the
  run, so that the case is as planned;
- after the bank closes and the engine is idle, both banks' four store
  words, and with the next table check their status.

The interface page sets incomplete for any bank open or engine busy during
the run, so the flag is set although the formatter never reached the banks
in test; it says nothing about which of the later banks were in test. The
first overflowing image of the run, with the programmer stalled, is taken
at rest and still expects incomplete clear.

An overrun test after a waiting test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After the collision rounds the run resets the clk domain and sends three
tests of bank 16 of quadrant 0 back to back:

1. the first repair with eight more fails in rows 300 and 301 (14 logged
   fails, repaired by rows 300 to 303 and column 40);
2. the second repair (rows 600 to 602, columns 50 and 60), which waits in
   the other log;
3. a bare end marker of bank 16, which opens and closes the bank while both
   logs are taken, 8 cycles after the first test's close and so within the
   14 cycles that its first reduction pass reads (section Assumptions): it
   is overrun.

The overrun test closes while the second test waits, so it takes over the
second test's result (interface page, section Whole banks): the store
receives the first repair and then the overrun result, and the bank ends
overrun. The bench reads the bank's status word back to back from the last
record until it reads overrun, then once more 64 cycles after ``STATUS``
shows the engine idle. It checks that the final status is overrun, that no
other status was read after the overrun status, the store words of the
overrun result, the whole status table, and a fuse image at rest with the
programmer always ready, without the bank. The reads of the run on 1691b18
gave in test, repaired, overrun. On the release 2.3 RTL the same reads gave
in test, repaired, overrun, repaired, and the bank ended with the second
repair, which the page then allowed.

Two collisions in one visit
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A fourth collision round, after a reset, has one case bank, bank 16 of
quadrant 0, and three tests of it:

1. the first repair with the eight extra fails, analyzed; its result is
   stored before the run, so the status reads repaired at the bank's turn;
2. the second repair, which waits in the other log and is analyzed after
   the first result; its result has its first beat at b;
3. a record with ``fail`` = 0 and ``last`` = 0 right after the second test,
   which opens the bank again while both logs are taken (overrun), and a
   bare end marker 152 edges after the first record.

The construction follows from the interface page's cycles. The first
collision needs the status read s, or the load after it, to meet the second
result's window, b+2 to b+11, so b may lie from s-11 to s+4. The reread
then reads the status at b+13 at the earliest and finds the second result's
code, repaired, and loads the bank again. The overrun result must then be
the one whose first beat comes by b+17, so the overrun test's last record
must come once the second result's first beat is formed, and before its
last beat: the overrun result then follows the second result at once
(section Whole banks). An overrun test that ends earlier takes over the
second result, as in the case above, and there is only one collision. The
overrun test also opens before the bank's turn, but the first result, stored
later, shows repaired over its in test.

The lead puts b at s-4. Two design latencies that the page does not give
set it: the first record to the first result's first beat, and the start of
the formatter's run to the bank's status read (run cycle 16). A first
development run with the lead at 22 edges put b at s-8; the lead is 26.
A run of the ``fuse`` test with the formatter collision check's trace
(``+fmt_trace``) gave, in cycles of the formatter's run and, before it,
edges from the first record:

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - overrun test opens
     - edge 21
   * - first result's window opens (b0+2)
     - edge 85
   * - overrun test's last record
     - edge 152
   * - second result's window opens (b+2)
     - run cycle 14
   * - status read, repaired: first collision
     - run cycle 16
   * - reread's status read at b+13, repaired
     - run cycle 25
   * - overrun result's window opens (b+17) during the load: second collision
     - run cycle 29
   * - status read at b+28, overrun: the bank is left out
     - run cycle 40

Copies of the bench on 1691b18 with the overrun test's last record at edges
148, 156, 158, 160 and 162 met both collisions in the ``fuse`` run, and
copies with it at 146 and 147 (the second result taken over) or at 164, 166,
168 and 170 (the overrun result too late) met one; the lead of 152 keeps 4
edges to the earlier end and 10 to the later one. b may come from 7 cycles
earlier to 8 later without changing the case. The bench checks that the
bank is left out of the image with no line
of either repair, the status table word with the overrun status,
``FUSE_STATUS`` with incomplete set, and the round time against its run at
rest: at most 20 x 2 + 4 x 3 cycles more, and at least 17. The lower bound
rests on the design's 15 cycles between the analyzed and the overrun
result's first beats: a visit with both collisions ends at b+28 or later
after a first status read at b+11 or earlier, while one that meets only the
overrun result reads the status at b+12 or later. It is not a proof from
the ports alone, since store writes during a run may add up to 4 cycles
each. The round took 160 cycles against 136 at rest.

Formatter collision check
~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/bira_fmt_check.sv`` binds a checker into the formatter, in the
project's own simulator runs only (``tb/bira_tb.f``, ``make
column-check``), as the column counter check is bound into the engines:
the sign-off command's bench may not reach inside the design. It counts the
collisions of each visit, a collision being a cycle in which the status read
(reading repaired) or the load leaves for the reread, and fails the run with
an assertion on the third collision of one visit. At the end of the ``fuse``
run it also fails if no visit met two collisions, so the case above is held
in every such run. ``+fmt_trace`` prints the visits with their collisions,
the status reads of bank 16 and the write windows; that trace gave the
table above.

It was seen to fail on a bad input twice. On a copy of the formatter that
leaves the reread at once, without waiting for the write window to close
(``tests/faults/fmt_reread_early.patch``, a deliberate test bug; the design
is not changed), the ``fuse`` run failed on ``bank 16 (q0) met a collision
for the third time in one visit`` in each collision round. On a copy of the
bench with the overrun test's last record at edge 400, after the second
result, the run failed on ``the fuse run met no visit with two
collisions`` (and on the image, the bank holding the second repair). The
patch stands as a ``[[fault]]`` of the top's sign-off configuration with
``make column-check`` as its command and the first message as what it must
print; the top's run of ``--only lock,design,bench,faults`` on 2b075d8
passed that item (exit 2 with the message).

Bench time
~~~~~~~~~~

The sign-off command sums the wall time of the twelve runs
(``rtl_simulation_s``) and runs six of them at once at the pinned 6 cores;
its budget is 40 s, and review row E5 asks for 4 s of margin, at most 36 s
at each level in a whole ``make signoff`` alone on the host.

Before the release 2.1 cases, the ``make signoff`` run of release 2.0
(113e37a) read 35.6 s at the engine and 30.7 s at the top, and its release
run 36.8 s and 29.1 s. With the cases (2b075d8) the ``fuse`` run simulates
102 us instead of 86 us (12,385 cycles of ``clk``), and
``--only lock,design,bench`` runs, alone on the host, read 35.8 s at the
engine and 36.2 s at the top. The top's bench program, run one run at a time
with nothing else on the host, took 30.6 s for the twelve runs, so running
six at once adds about a sixth to each run's wall time.

In the ``make signoff`` run of release 2.1 from a clean checkout of
ca10d38, alone on the host, the bench read 28.9 s at the engine and 27.3 s
at the top, within the 36 s, with the ``fuse`` run at 99 us, and in the
release run after it 34.2 s and 31.5 s (run record "Release 2.1"). The figure moves by several seconds between runs of the
same bench, for reasons not traced: the top's bench read 30.7 s in release
2.0's ``make signoff`` and 36.3 s in release 1.1's, and of the ``--only``
runs above the engine's shared the host with the top's fault check, while
the top's, at 36.2 s, ran alone.

Before that run, three attempts to shorten the runs were made, and none is
kept:

1. The directed analysis cases, the overrun burst and the freed-log chain on
   quadrant 0 alone, since line and branch coverage count the four engines
   once: the directed run fell from 12,795 to 7,649 cycles and the overrun
   run from 9,373 to 4,581, coverage was unchanged at both levels, and the
   engine's bench read 28.5 s (with another sign-off run on the host). But
   the top's mutant check then caught 23 of 30, below 85%: the top draws
   each mutant in one engine instance, and survivors 6, 22 and 29 sit in
   engines 1 and 3. Reverted (331b253).
2. The store words of a bank read after its status, whenever no status poll
   is due, so that its quadrant's next bank need not wait for four more AXI
   reads: most runs grew (directed 15,071 cycles, resets 17,198, tables
   12,253 and 12,082, cases 30,744), and 4 to 15 banks per run lost their
   store check to a retest of the same bank before the reads. Not kept.
3. The AXI master always ready for read responses instead of 70% of its
   cycles: 2.2% fewer cycles over the twelve runs (118,233 against
   120,891), and no read would then hold a response. Not kept.

What limits the time, should the margin be needed: each checked bank costs five AXI reads of about 16
cycles of ``clk`` through the clock-domain bridge, and a quadrant's next
bank but one waits for them, since a bank may open only while a log is
known to be free; the case files are spaced for the same reads. Per cycle,
a profile of the directed run on the command's simulator build put the
time in the design's evaluation and its clock-edge triggers (2,566 clock
gates in the synthesized design, 633 in each engine), with no bench
function among the top entries, so only fewer cycles would help, and the
cycles that remain carry the checks and the engine instances' stimulus that
the mutant scores need.

Store read check
----------------

``tb/bira_store_check.sv`` is bound into both readers of the result store,
the formatter and the AXI bridge, and into the store's arbiter
(``bira_coll``), in every run of ``make column-check``. Each reader fails
the run when it takes the store's read data at an edge that does not come
two edges after a read granted to it. The arbiter fails the run when a grant
is not a single read of the store. It stands in for the sign-off command's
analysis of the top's mutant that holds the store's read enable high during
writes. That mutant changes the store's read data only after a write, and
the command set it aside in two runs of the release 2.2 design and left it
undecided in a third (README, section What is closed and what is open).

The check was seen to fail on two planted faults. One is a bridge that takes
the read data one edge after its grant
(``tests/faults/bridge_store_early.patch``, also the top's fault
``bridge_takes_store_data_early``, which the command's ``faults`` check
passed). The other is a formatter whose second return flag follows the grant
directly, run by hand in the ``fuse`` run. All twelve runs pass on the
design.

Assumptions
-----------

These points are not fixed by the interface page, and the bench takes them as
follows:

- An analysis reads every logged fail once in each reduction pass, through
  one log port, at most one a cycle, so a bank with N logged fails and P
  passes is still being analyzed P x N cycles after it closes. The overrun
  run relies on this to make its overruns certain, a ``STATUS`` read
  answered within N cycles of the close must show the engine busy, and no
  poll may show the final status within P x N cycles.
- The formatter writes lines for the banks whose status in the bank table is
  repaired. Store words of banks not tested since reset are never read.
- Reserved bits of ``QCFG<q>`` (3, 7 and 31 to 16), which the interface page
  gives as ignored and read as 0, are not judged, and writes that set them
  are judged on the four fields alone.
- The random runs open no overrun bank, so the order of overrun results is
  judged only in the directed overrun and fuse cases.
- A bare end marker with no bank open opens and closes a clean bank.

Figures
-------

From ``make column-check`` on a clean checkout of 730ed4e.

.. list-table::
   :header-rows: 1

   * - Figure
     - Result
     - Limit
   * - ``abort_cycles``
     - 9 in every run with an abort
     - 11
   * - ``analysis_cycles``, every bank
     - 1,740 at most (overrun, late overrun case: bank 1 behind bank 0 with overrun banks late in both analyses), 1,691 in the directed run (bank 8 behind bank 7), 336 at most in the workload
     - 2,000
   * - the same for banks that closed on an idle engine
     - 953 at most (overrun, late overrun case: bank 0)
     - 2,000
   * - the same behind 30 owed overrun results, all four engines sending
     - 1,664 at most (overrun, owed overrun case: last overrun bank; bank 1, which waited, 1,068)
     - 2,000
   * - ``fail_records_per_cycle``
     - 4.00 (25,200 records in 6,300 cycles, no stall)
     - 4

The bench prints both latencies at the end of each run, and
``analysis_cycles`` is the larger. A bank counts as closed on an idle engine
when every earlier bank of its quadrant had shown its final status.

The analysis figure includes the polling delay. A ``BANKSTAT`` or ``STORE``
read takes about 16 cycles of ``clk`` through the clock-domain bridge, and
each checked bank takes five of them, so a bank whose result is stored while
other banks are checked is seen late. A monitor on the collector's store
writes, bound in for one set of the twelve runs and not kept, put the last
store write of banks 7 and 8 at 860 and 1,624 cycles after their last record
and banks 25 and 0 at 452 and 865, 20 to 75 cycles below the figures. In the
random, resets and cases runs, banks polled behind others read up to about
600 cycles late.

Before the collision cases were added, the twelve runs simulated 994 us
together, against 1,233 us before the shorter case spacing, the polls
without store reads at the end of each case, the back-to-back AXI
transfers, the shared counter sweep and the shorter reset traffic.
Sign-off's ``rtl_simulation_s`` gave 24.7 s on an idle machine and 32.4 s
with a load average of 14, against 31.8 s for the earlier bench with a load
average of 4 and the 40-second budget. In the
sign-off run on 7c05882 it gave 38.8 s for the engine, whose run shared the
host with the top's function checks (12 jobs on 15 cores), and 30.8 s for
the top, which ran alone; 1.2 s of margin under load is thin. In the
sign-off run of release 1.0 (eb49f91, alone on the host, 6 cores) it gave
27.0 s for the engine and 28.3 s for the top, and 32.3 s in the engine's
release run. The time goes to the engines' evaluation, so it follows the
simulated cycles. The collision cases then added 20 us to the ``fuse`` run,
and the bench's times with them are given in section Release 1.1 collision
cases.

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated, before
     - Simulated, after
   * - ``cases``
     - 502 us
     - 249 us
   * - ``directed``
     - 90 us
     - 109 us
   * - ``resets``
     - 121 us
     - 101 us
   * - ``tables`` (seeds 3 and 4)
     - 121 and 119 us
     - 91 and 90 us
   * - ``overrun``
     - 85 us
     - 80 us
   * - ``fuse``
     - 72 us
     - 71 us
   * - ``workload``
     - 62 us
     - 61 us
   * - ``random`` (seeds 1 and 2)
     - 58 and 58 us
     - 52 and 52 us
   * - ``registers``
     - 29 us
     - 24 us
   * - ``abort``
     - 16 us
     - 14 us

The kit's cell model, whose latch primitive is evaluated in every active
region, took the earlier nine runs from 20 to 42 seconds, so the budget needs
the bench's model. The other simulator has not been rerun since the tables
runs were added.
