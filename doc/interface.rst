Limestone-BIRA interface
========================

Limestone-BIRA takes the fail records of four BIST controllers, one per
quadrant of the SRAM test die, and finds a repair for every tested bank with
the bank's spare rows and columns. Results are kept in a solution store that
software reads over AXI4-Lite, and a formatter turns them into a fuse image
for the fuse programmer. Everything on this page is seen at the ports of
``bira_top`` and is enough to verify the block from.

All ports are synchronous to ``clk`` except the AXI4-Lite slave, which runs on
``axi_clk``. A cycle is one period of ``clk`` unless stated. The specification
allows ``clk`` up to 117.5 MHz (8.51 ns), and release 2.0 is a speed grade at
125 MHz (8.00 ns).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - main clock, 125 MHz in release 2.0
   * - ``rst_n``
     - in
     - 1
     - clk
     - reset of the clk domain, active low
   * - ``q<q>_fail_valid``
     - in
     - 1
     - clk
     - a fail record of quadrant q (0 to 3) is on ``q<q>_fail_data``
   * - ``q<q>_fail_data``
     - in
     - 34
     - clk
     - the fail record
   * - ``q<q>_abort``
     - out
     - 1
     - clk
     - the open bank of quadrant q cannot be repaired
   * - ``axi_clk_en``
     - in
     - 1
     - clk
     - high in the clk cycle before each rising edge of the AXI clock
   * - ``s_axi_*``
     - in/out
     -
     - axi_clk
     - AXI4-Lite slave, 12-bit address, 32-bit data
   * - ``s_axi_aresetn``
     - in
     - 1
     - axi_clk
     - reset of the axi_clk domain, active low
   * - ``fuse_valid``
     - out
     - 1
     - clk
     - a fuse word is on ``fuse_data`` and ``fuse_addr``
   * - ``fuse_ready``
     - in
     - 1
     - clk
     - the fuse programmer takes the word
   * - ``fuse_data``
     - out
     - 32
     - clk
     - fuse word
   * - ``fuse_addr``
     - out
     - 9
     - clk
     - fuse word address
   * - ``scan_en``
     - in
     - 1
     - clk
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - clk
     - 1 in scan modes: bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 8
     - clk
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - clk
     - scan chain outputs

In functional mode ``scan_en`` and ``test_mode`` must be 0.

AXI clock
---------

The AXI4-Lite clock is ``clk`` divided by two, made inside the block by a
clock gate that passes the ``clk`` pulse after each cycle in which
``axi_clk_en`` is high. The chip's clock divider drives ``axi_clk_en`` high in
every second ``clk`` cycle, in the cycle before each rising edge of its
clock at half the rate of ``clk`` (62.5 MHz in release 2.0), so that
``axi_clk`` rises with the AXI master's clock.
``axi_clk_en`` must alternate: a cycle high, a cycle low. Every ``s_axi_*``
port is sampled and driven on the rising edge of ``axi_clk``.

Fail records
------------

Each quadrant has a valid-only stream with no back-pressure. A record is taken
in every cycle in which ``q<q>_fail_valid`` is high.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 33:29
     - bank
     - bank number, 0 to 31
   * - 28:19
     - row
     - row address, 0 to 1023
   * - 18:11
     - column
     - column address, 0 to 255
   * - 10:2
     - step
     - BIST step, logged for diagnosis and not analyzed
   * - 1
     - fail
     - the record carries a failing cell at row and column
   * - 0
     - last
     - the last record of the bank

- A bank opens with its first record. It closes with a record whose ``last``
  bit is 1, or when a record arrives with another bank number, which then
  opens the new bank. A record with ``last`` = 1 and ``fail`` = 0 is a bare end
  marker.
- A record with ``fail`` = 0 and ``last`` = 0 carries nothing and only opens a
  bank if none is open. Such a record with another bank number closes the
  open bank and opens its own, like any record.
- Records arriving while ``rst_n`` is low or within two cycles of its release
  are ignored.

Analysis
--------

Counts are over distinct cells: a record whose row and column repeat a cell
already logged in this bank is a duplicate, and it changes no counter and is
not logged. The BIST step is not part of the cell, so a stuck cell that fails
in several steps counts once.

For each record with ``fail`` = 1 of an open bank, in order of arrival:

1. The record is dropped if its row has more logged fails than the row
   threshold ``T_r``, or its column more than the column threshold ``T_c``.
2. Otherwise, if it is not a duplicate, it is logged, and the row's and the
   column's counts each grow by one. A line whose count now exceeds its
   threshold becomes a must-repair line of the bank.

Dropping only stops logging and counting. The ``last`` bit and the bank number
of a dropped or duplicate record act as for any other record.

When the bank closes, the engine of its quadrant analyzes it:

1. **Must-repair reduction.** The remaining spares are the spares less the
   must-repair lines found while streaming. The surviving fails are the logged
   fails in no must-repair line. In each pass, every row with more surviving
   fails than the remaining spare columns, and every column with more than the
   remaining spare rows, becomes must-repair, all of them together. Passes
   repeat until one adds nothing. More must-repair rows than spare rows, or
   columns than spare columns, makes the bank unrepairable.
2. **Compaction.** More than ``MATRIX_N`` (24) distinct rows or columns among
   the surviving fails makes the bank unrepairable.
3. **Matching.** A maximum matching of the surviving fails, as edges between
   their rows and columns, is found. A matching larger than the remaining
   spares together makes the bank unrepairable.
4. **Covers.** From the maximum matching, two minimum vertex covers are formed:
   the row-heavy one (every row not reachable by an alternating path from an
   unmatched row, and every column that is reachable) and the column-heavy one
   (every column not reachable from an unmatched column, and every row that
   is). The row-heavy cover is chosen if its rows fit the remaining spare rows
   and its columns the remaining spare columns; otherwise the column-heavy one
   if it fits; otherwise the bank is unrepairable.

The repair is the must-repair lines together with the chosen cover. Both
covers are the same for every maximum matching, so the repair is fully
determined by the logged fails.

Note that this analysis can reject a bank that a minimum cover between the two
extremes would repair. With 4 spare rows and 4 spare columns, five isolated
fails (five rows, five columns, one fail each) give a row-heavy cover of five
rows and a column-heavy one of five columns, so the bank is reported
unrepairable although four rows and one column repair it.

Abort
-----

``q<q>_abort`` is a level that belongs to the open bank of quadrant q. It rises
for the record that gives the bank more must-repair lines of one kind than
spares of that kind, or that would take the number of logged fails past the
log limit

    ``S_r x (T_r + 1) + S_c x (T_c + 1)``

which is the most that a repairable bank can log. No record of the bank after
it is logged.

The abort line has a fixed latency of 9 cycles from the port, in every
quadrant: the value of ``q<q>_abort`` that is sampled at the ninth rising edge
of ``clk`` after the edge that samples a record shows the state of that
quadrant after that record. The state is high once a record of the open bank
has raised it, and it is low once the bank is closed, by its last record or
by a record of another bank number. A last record that meets the abort
condition leaves the line low, and the bank is reported aborted.

The BIST controller must follow two rules:

- An abort that it samples at edge *t* refers to the record that it sent at
  edge *t* - 9. If that record's bank has already ended, the abort is ignored.
  In practice the controller ignores ``q<q>_abort`` for 9 cycles after it
  sends the last record of a bank.
- On an abort that refers to the running bank, it stops testing that bank,
  closes it with a bare end marker, and goes on with the next bank.

The aborted bank is reported with the status aborted and no repair.

Timing of the analysis
----------------------

The analysis latency counts from the edge that samples a bank's last record
at the port to the edge at which the last word of its result is written into
the solution store. It is at most 2,000 cycles for every bank, an overrun bank
included, with all four engines sending results. The two fail logs of an
engine let a bank stream while the previous one is analyzed, and a bank that
ends before that analysis is done waits for it, within the same bound.

A log stays taken by the bank under analysis until the bank's must-repair
passes end. A bank that opens while both logs are taken, or while one bank
is analyzed (until the last beat of its result) and another waits, is
overrun: its records are ignored and it is reported with the status overrun
and no repair. So no bank waits behind more than one other.

Bank status
-----------

.. list-table::
   :header-rows: 1

   * - Code
     - Status
     - Meaning
   * - 0
     - not tested
     - no record of the bank since reset
   * - 1
     - clean
     - closed with no logged fail and no must-repair line
   * - 2
     - repaired
     - a repair is in the solution store
   * - 3
     - unrepairable
     - the analysis found no repair within the spares
   * - 4
     - aborted
     - the abort was raised for the bank
   * - 5
     - overrun
     - the bank opened while both fail logs were taken
   * - 6
     - in test
     - the bank is open or waits for its result

A bank tested again overwrites its earlier status and result. Each test
writes in test when it opens and its code when its result is stored, so while
a retest is open or waits for its result, the status can show the earlier
test's code. A test whose result has not been sent when a later test of the
same bank opens in a log, or ends overrun, can have no result of its own: the
later test's result stands for both (section Whole banks). The status and
store words of a bank are final 64 cycles after ``STATUS`` shows its
quadrant's engine idle with no test of that bank open.

Solution store
--------------

The store holds four 32-bit words for each quadrant and bank, at word address
``{q[1:0], bank[4:0], word[1:0]}``. All four words are written for every
result, with zeros in fields that are not used.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
   * - 0
     - 2:0
     - status (clean, repaired, unrepairable, aborted or overrun)
   * - 0
     - 7:3
     - bank number
   * - 0
     - 11:8
     - row enables, one for each of rows 0 to 3
   * - 0
     - 15:12
     - column enables, one for each of columns 0 to 3
   * - 1
     - 9:0, 25:16
     - rows 0 and 1
   * - 2
     - 9:0, 25:16
     - rows 2 and 3
   * - 3
     - 7:0, 15:8, 23:16, 31:24
     - columns 0 to 3

The repair rows are listed in ascending address order from entry 0, and so
are the columns. Entries after the last are zero and their enables are 0.
Other bits are 0. Only a repaired bank has enables set.

Fuse image
----------

Software starts the formatter through ``FUSE_CTRL``. It reads the store in
address order and writes one fuse word for each repaired line of each bank
whose entry in the bank status table is repaired, rows before columns, in the
store's order. The status table, not the store, decides, because a reset
clears the table and leaves the store as it was. After the
last line it writes one end word. Words go to the programmer at ``fuse_addr``
0, 1, 2 and on.

A line word:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:30
     - 2 for a row, 3 for a column
   * - 29:28
     - quadrant
   * - 27:23
     - bank
   * - 22:13
     - row address, or column address in 20:13 with 22:21 zero
   * - 12:8
     - 0
   * - 7:0
     - check code

The end word has 1 in bits 31:30, the incomplete flag (section Whole banks)
in bit 29, the number of line words in bits 17:8, the check code in bits 7:0
and zeros elsewhere.

The check code is the CRC-8 with generator x^8 + x^2 + x + 1 over bits 31:8
of the word, most significant bit first, with a start value of 0.

Software should start the formatter only when ``STATUS`` shows every engine
idle and every ``QSTATE<q>`` shows no bank open. A run that overlaps test
activity still keeps every bank of the image whole, and it marks the image
as incomplete (section Whole banks).

The image holds at most 511 line words. If there are more, the formatter stops
after 511, sends the end word with a count of 511 and sets the overflow flag.

The fuse port follows valid/ready: a word is transferred in a cycle in which
``fuse_valid`` and ``fuse_ready`` are both high. While ``fuse_valid`` is high
and ``fuse_ready`` low, ``fuse_data`` and ``fuse_addr`` hold.

Whole banks
~~~~~~~~~~~

A result's four store words are written in the cycles b+2, b+5, b+7 and b+11,
where b is the cycle of its first beat at the collector. From the first of
these writes to the last the collector flags a write window with the
result's quadrant and bank. The formatter visits each bank once in address
order, reads its status in one cycle (s) and then, for a repaired bank, loads
its four words from s+1 until the fourth word's data returns, two cycles
after its read. Line words are formed only after a load without a collision.

- A collision is a cycle of the status read (reading repaired) or of the load
  in which the write window names the bank. The formatter drops what it has
  read, waits until the window has closed, and reads the bank again from its
  status, at the earliest in cycle b+13. The status table holds the new
  result's code from cycle b+12. No bank in the image therefore holds words
  of two results. A store write to the bank while its lines are formed or
  sent is not a collision, because the words were already taken.
- A bank whose status reads in test at its turn, including the status read
  of a reread, is left out and sets ``FUSE_STATUS`` bit 3 (incomplete).
- Incomplete is also set by test activity during the run: a cycle from the
  first status read to the cycle before the end word is loaded in which any
  bank is open (``QSTATE``), any engine is busy (``STATUS``) or a result's
  last word is written. The flag is cleared by a start and is final when the end word
  is loaded. The end word carries it in bit 29, under the check code, so the
  fuse programmer can refuse an incomplete image.

With the flag clear, no bank was open, no engine was busy and no result was
stored during the run, so the image is that of the status table and the
store at its end, and it holds every bank whose status read repaired. With
the flag set, each bank in the image still holds the lines of exactly one of
its results, either the one in the store at the start or one stored during
the run. After an overflow stop later banks are not visited, so the flag
says nothing about them and the image is cut short in any case.

Each collision is caused by a different result of the same bank. A visit has
at most two. After a collision the reread can meet only a result whose first
beat comes by b+17, and results of one bank come only from its quadrant's
engine, one at a time. Two analyzed or aborted results of one engine are at
least 19 cycles apart at their first beats, so the second collision can only
come from an overrun result, and after it the status reads overrun and the
visit ends.

An engine sends the results of one bank in the order of its tests, and its
analysis results in the order in which their banks closed; an aborted bank's
result counts as an analysis result. Overrun results go out whenever the
engine sends nothing else, so they can come ahead of the result of a bank
that closed before them, but never ahead of an earlier test of their own
bank:

- An overrun test that ends while an earlier test of its bank waits in a
  log, or is analyzed and the first beat of its result is not yet sent,
  takes over that test's result, which is sent with the status overrun and
  no repair. With two such tests, it takes over the later one.
- A bank that opens in a log cancels an overrun result of its own bank that
  is still owed.
- While overrun results are owed, an engine begins to form an analysis
  result no sooner than 384 cycles after it began the previous one, and
  sends owed overrun results meanwhile; with none owed, it begins at once.
  The first beat follows within a few cycles of the beginning. Owed
  overrun results go out in round-robin order of their bank numbers, and
  two overrun tests of one bank whose result is still owed give a single
  result.

A bank's final status is therefore always that of its last test.

A collision adds at most 20 cycles to the formatter's run, and each result
written during the run takes the store port for 4 more. With ``fuse_ready``
held high, a run in which R results are stored therefore takes at most
24 x R cycles longer than a run over the same banks with the same lines and
no result stored.

AXI4-Lite registers
-------------------

The slave takes one write and one read at a time. A write needs both its
address and its data; the slave raises ``s_axi_awready`` and ``s_axi_wready``
together in the cycle in which it takes them. Reads and writes are
independent. A write and a read that are taken in the same cycle are done
write first, so a read of the same address returns the new value. Unmapped
addresses read as 0 and give OKAY; writes to read-only or unmapped addresses
are ignored and give OKAY. Byte strobes apply to every writable register; a
write with no strobe set changes nothing.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4249_5241
   * - 0x004
     - ``STATUS``
     - RO
     - [3:0] engine q busy (analyzing, holding a closed bank or owing a result)
   * - 0x008
     - ``FUSE_CTRL``
     - RW
     - [0] start: writing 1 starts the formatter; reads 0
   * - 0x00C
     - ``FUSE_STATUS``
     - RO
     - [0] busy, [1] done, [2] overflow, [3] incomplete, [24:16] line words
       of the last image whose end word was transferred, kept until the next
       end word
   * - 0x010 + 4q
     - ``QCFG<q>``
     - RW
     - [2:0] ``S_r``, [6:4] ``S_c``, [11:8] ``T_r``, [15:12] ``T_c``. Other
       bits are ignored and read as 0.
   * - 0x020 + 4q
     - ``QSTATE<q>``
     - RO
     - [4:0] last bank opened, [8] a bank is open
   * - 0x080 + 4i
     - ``BANKSTAT<i>``
     - RO
     - status of banks 8i to 8i+7 of the bank index ``{q, bank}``, 4 bits
       each, bank 8i in [3:0]
   * - 0x800 + 4a
     - ``STORE<a>``
     - RO
     - solution store word a (0 to 511)

``QCFG<q>`` resets to ``S_r`` = ``S_c`` = 4 and ``T_r`` = ``T_c`` = 4. A write
is checked as the complete set that it would leave, after the byte strobes:
``S_r`` and ``S_c`` from 0 to 4, ``T_r`` from ``S_c`` to 14 and ``T_c`` from
``S_r`` to 14. A set that breaks a range is refused with SLVERR and the
register keeps its value. An engine takes its quadrant's configuration when a
bank opens and keeps it until that bank's result is written, so a write during
a bank or its analysis affects only later banks. A write changes ``QCFG<q>``
at the first rising edge of ``axi_clk`` after its handshake, and a bank whose
first record is sampled at the handshake edge or later runs with the new
value.

A start while the formatter is busy is ignored. A start whose write overlaps
the end of a run may or may not start a new run. ``done`` is cleared by a
start and set when the end word has been transferred. ``overflow`` is cleared
by a start and set as described in section Fuse image. ``incomplete`` is
cleared by a start and set as described in section Whole banks.

Resets
------

Each reset is asserted and released on its own clock through a two-stage
synchronizer, so both edges are timed and every register of a domain changes
at one clock edge. ``QCFG<q>`` is the one exception: it takes its reset value
one ``axi_clk`` cycle after ``s_axi_aresetn`` takes effect, the same delay as
a write's value after its handshake. A bank whose first record is sampled before the reset
takes effect runs with the old configuration, and one sampled at that edge or
later with the reset value. The clocks must run during reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 4 cycles of ``clk``
     - every register of the clk domain: engines, fail logs' state, bank
       status, formatter and fuse port. The
       AXI registers keep their values.
   * - ``s_axi_aresetn``
     - 4 cycles of ``axi_clk``
     - the AXI slave and the registers ``QCFG<q>`` and ``FUSE_CTRL``. Banks in
       test and analysis go on with the configuration that they took.

A domain's reset takes effect at the second rising edge of its clock after the
port falls, and ends at the second rising edge after the port rises. While
``rst_n`` is in effect, no fail record is taken, ``q<q>_abort`` and
``fuse_valid`` are low, and AXI reads of ``STATUS``, ``FUSE_STATUS``,
``QSTATE``, ``BANKSTAT`` and ``STORE`` complete with SLVERR and data 0, as do
writes to ``FUSE_CTRL``. While ``s_axi_aresetn`` is in effect, the slave keeps
its ready and valid outputs low. A ``FUSE_CTRL`` start whose response is cut by
``s_axi_aresetn`` may or may not start the formatter. The solution store's
contents are not cleared by a reset; the bank status table is, so a bank reads
as not tested until it is tested again.

Scan
----

In mode shift, ``scan_en`` = 1 and ``test_mode`` = 1, and the tester clocks
``clk`` at 25 MHz. Every register is on one of the eight chains from
``scan_in[i]`` to ``scan_out[i]``, and every clock gate is open.

Earlier releases
----------------

Release 1.0 had no write window. A bank whose result was written while the
formatter read its words could appear in the image with a mix of old and
new words, and a repaired bank that showed in test at its turn was left out
without a flag. ``FUSE_STATUS`` bit 3 and bit 29 of the end word read as 0.

Release 1.1 has the behaviour of this page. It was made as a functional ECO
of the routed release 1.0 top, with the same ports, memories and clocks.
