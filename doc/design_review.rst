Design review
=============

The plan was reviewed against the requirements before design work started,
and again later with a second set of cases. Each fault below was shown with a
concrete failing case, and the plan and the specification now carry the fix.
The last column names the testbench run or the layout run that covers it.

Testbench runs are named by their plusargs (``test=NAME``); layout runs are
recorded under ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The row-counter read-modify-write is three stages deep. Records of one
       counter word at distances 1 and 2, or an A-B-A word pattern that reads
       port A at the edge at which port B writes the word, leave a stale
       count, so the row never becomes must-repair and the log fills.
     - high
     - Forward the words written by the records one and two cycles ahead,
       suppress the port-A read that meets a port-B write of the same word,
       and write the whole word back.
     - ``test=directed`` (quadrant 2) and ``test=random``: same-word records
       at distances 1, 2 and 3, A-B-A over three rows, a march-style row
       failure; case file ``r1_forwarding`` in ``test=cases``
   * - R2
     - Counts leak across a bank boundary when the last record of bank N
       writes its word after the valid bits were cleared, and the column
       counters race the same way.
     - high
     - A generation bit travels with each record and limits forwarding to one
       bank; the valid bits and column counters clear at the write stage of
       the closing record.
     - ``test=directed`` (quadrant 1): back-to-back banks whose first record
       hits the word and column of the previous bank's last record, closed by
       ``last`` and by the bank number; case file ``r2_bank_boundary``
   * - R3
     - A dropped record lost its last flag, so a bank whose last record falls
       in a must-repair line never closed.
     - high
     - Dropping stops only logging and counting; the flags and the bank
       number always reach the bank control.
     - ``test=directed`` (quadrant 2): last record in a must-repair row and
       column, bare end marker on a must-repair line; case file
       ``r3_dropped_last``
   * - R4
     - Results carried no bank number, so a result that arrives while the
       next bank streams was filed under the wrong bank.
     - high
     - The bank number travels with the log and opens every result; the
       collector and the status table address by it.
     - ``test=directed`` (quadrant 3), ``test=overrun`` and ``test=workload``:
       every bank checked in the store and the status table while the next
       bank streams
   * - R5
     - The abort did not fall when a bank was closed by a bank-number change,
       and stayed high into the next bank after a last record.
     - high
     - The abort belongs to the open bank and falls at a fixed 9-cycle
       latency after the closing record; the controller ignores it for 9
       cycles after a last record.
     - ``test=abort``: abort then last record, abort then bank change, next
       bank started at once and after the fall; case file ``r5_abort_close``
   * - R6
     - With ``T_r`` below ``S_c`` a must-repair row escaped the reduction;
       with ``T_r`` = 15 a 4-bit counter never exceeds it.
     - high
     - The reduction starts from the streaming must-repair lists; ``T_r`` is
       legal from ``S_c`` to 14 and ``T_c`` from ``S_r`` to 14, and other
       writes get SLVERR.
     - ``test=registers``: out-of-range writes; ``test=directed`` (quadrant 0)
       and case file ``r6_thresholds``: thresholds at both ends with row and
       column failures
   * - R7
     - The König covers were labelled the wrong way round, and checking only
       the two extremes rejects banks that a cover between them repairs (five
       isolated fails with 4 and 4 spares).
     - medium
     - Labels corrected; the required analysis is kept, the interface states
       its limit, and the model counts the banks that it rejects and the
       optimum repairs.
     - model self-test against the exhaustive optimum; ``test=directed``
       (quadrant 0); case file ``r7_isolated``
   * - R8
     - The AXI master got neither ``axi_clk`` nor its phase, so outputs missed
       its edge on half of power-ups.
     - high
     - ``axi_clk_en`` gives the phase of the 58.75 MHz clock, and the clock
       gate in ``u_clkrst`` passes the ``clk`` pulse after each strobe.
     - every run, with both divider phases (``phase=0`` and ``phase=1``) and
       an assertion that ``axi_clk_en`` alternates
   * - R9
     - A registered engine reset or a synchronizer without bypass shifts scan
       data onto the reset nets in shift mode.
     - high
     - Shift mode sets ``scan_en`` and ``test_mode``; ``test_mode`` bypasses
       both synchronizers; the engine's ``rst_n`` goes straight to its reset
       pins.
     - scan shift simulation through every chain of both routed levels
       (``make scan-engine scan-top``, see "Scan shift and four-state
       simulations"), with ``rst_n`` and ``s_axi_aresetn`` held inactive
       and every chain shifting its full length
   * - R10
     - The first engine outline could not hold the plan's structures.
     - critical
     - The matching is held as pointer arrays, and the outline is derived
       from the first synthesis at 52% utilization.
     - first synthesis counts in the synthesis run record; engine placement
       utilization in ``runs/``; the engine's sign-off run (die 1319.04 x
       1455.30 um, 56.8% after routing)
   * - R11
     - At the horizontal channel's east mouth all four engines' top-side
       signals would cross 95 usable tracks.
     - critical
     - Quadrant-side pins on the engine's west face and top-side pins on its
       east face; only ``u_eng0`` and ``u_eng1`` use the horizontal channel;
       the top side has 33 signals. After the first global route of the top,
       quadrant 3's stream stages are held in the vertical channel beside
       their engine, since the placer had pulled them into the horizontal
       channel towards the bank sequencer.
     - run record "First global route of the top" (167 nets on 128 usable
       tracks east of the crossing, overflow) and run record "Top routed on
       40 um channels" (88 nets there, no track short, detailed route with
       no violation).
   * - R12
     - An AXI write to the configuration during an analysis changed the
       previous bank's result.
     - medium
     - The configuration is taken at the bank's first record and travels with
       its log.
     - ``test=directed`` (quadrant 3): a configuration write during an
       analysis changes only the next bank
   * - R13
     - A bank that ends while the previous one is analyzed can miss the
       2,000-cycle bound, and a third bank inside one analysis has no log.
     - medium
     - The interface gives the shortest bank for which the bound holds and
       the overrun status for a bank with no free log.
     - ``test=overrun``: banks shorter than the analysis before them, three
       and four banks inside one analysis

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A stuck cell that fails in five BIST steps sends five records of one
       cell. Counting records, five such cells take five columns past a
       threshold of 4 and abort a bank that four rows repair.
     - high
     - Counts are over distinct cells. A duplicate table of the cells logged
       in the open bank (120 entries, the largest log limit) drops repeats,
       and covers the two records in flight ahead of each record.
     - ``test=directed`` (quadrant 0); case file ``s1_repeated_cells``
   * - S2
     - An abort raised by the last record of a bank, or in its last cycles,
       was read by the controller as an abort of the next bank.
     - high
     - The abort has a fixed 9-cycle latency and belongs to the open bank;
       the controller ignores it for 9 cycles after each last record.
     - ``test=abort`` (quadrant 2)
   * - S3
     - With a bit-masked write of one counter, a word first touched by bank B
       kept bank A's counts in its other three counters; a one-bit generation
       with no clearing let bank C read bank A's counts.
     - high
     - Whole words are read, forwarded and written; a word's valid bit is
       cleared for every word when a bank closes, and an invalid word reads
       as zero.
     - ``test=directed`` (quadrant 1); case file ``s3_stale_counts``
   * - S4
     - Asynchronous assertion of one reset changed registers that the other
       domain samples at an arbitrary time, so a bank could start with a mix
       of old and new configuration.
     - high
     - Both resets are synchronized on assertion as well as release, so every
       register of a domain changes at one timed clock edge.
     - ``test=resets``: each reset alone in mid-traffic and as a bank opens,
       at its minimum length, in each cycle of a clock-crossing transfer
   * - S5
     - Raising ``S_c`` could leave ``T_r`` below its legal minimum, and the
       RTL, model and software could disagree on which write is refused.
     - medium
     - ``S_r``, ``S_c``, ``T_r`` and ``T_c`` share one register, and each
       write is checked as the complete set that it would leave, after the
       byte strobes.
     - ``test=registers``

Closure findings
----------------

These rows come from the closure runs, not from a review of the plan. Each
changed the design, the layout or a budget, and names the run or check that
covers it.

.. list-table::
   :header-rows: 1

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - Hold repaired at global route with 0.15 ns in hand left the top's
       write of ``u_store`` (``u_coll.write_data[25]`` to ``A_DIN[25]``) at
       +0.030 ns after detailed routing and +0.018 ns at sign-off, because the
       estimate put 81 fF on a net that extraction finds at 51 fF.
     - medium
     - Hold is repaired again on the routed database with extracted
       parasitics and 0.1 ns in hand, at both levels.
     - run record "Hold, engine outputs and drop at closure"; sign-off
       ``slack`` at the fast corner
   * - C2
     - The engine's outputs, closed against 20 fF, drove up to 0.11 pF of the
       top's wires and lost up to 0.47 ns of their setup margin in place.
     - medium
     - Each engine output drives a fixed buffer and diode of the top's own
       beside the pin.
     - ``make check-floorplan-top`` (one buffer within 20 um of each
       output); ``make check-budget`` (each load against 20 fF)
   * - C3
     - With a minimum input delay of 0.1 ns on the engine, the top was left
       0.7 ps short of its hold share at ``u_eng1/fail_data[14]``.
     - low
     - The minimum is 0.05 ns, now that the engine repairs hold after
       routing.
     - ``make check-budget``
   * - C4
     - Five pointer reads of the matching and the cover can name entries 24
       to 31 of 24-entry tables, where the RTL reads x, so the engine's
       proofs needed a don't-care.
     - low
     - Each such table reads 0 past its end.
     - ``make eq-engine eq-engine-placed`` without the don't-care; run
       record "Equivalence with every read defined"
   * - C5
     - The lowest row of the horizontal channel had no via on its ground
       rail over the engines' width, and both drop analyses put their worst
       node there (flow 4.52% on 48fde6e, sign-off 0.64%).
     - medium
     - That row is cut over the south engines.
     - sign-off ``ir``; the flow's own drop report
