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
     - Every bank is held to the bound, a bank that waits and an overrun
       bank included. The specification's cycle budgets put a waiting bank
       within about 1,800 cycles and an owed overrun result within 1,776
       cycles, with any number of owed overrun results and all four engines
       sending. A bank with no free log is overrun, and the analyzed log
       stays taken while a bank waits.
     - ``test=directed``: two eight-pass banks of 91 fails back to back
       (testbench notes, section Figures); ``test=overrun``:
       banks shorter than the analysis before them, three and four banks
       inside one analysis, the owed overrun case, the held log case and
       the overrun storm; every run's FIGURE ``analysis_cycles`` over
       every bank, and the result latency check in the project's own runs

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

Release 1.1 review
------------------

The release 1.1 plan (whole bank results in the fuse image, as a functional
ECO of the top) came with its own review, rows E1 to E5. Before the RTL
patch was written, a reviewer who had no part in the change read the
requirements, the plan and the interface page and worked collision cases
through them, with short directed simulations of the release 1.0 RTL. Its
findings are F1 to F8; the interface page, section Whole banks, now carries
each fix. A second review of the patch, the ECO stage and its configuration
followed while they were built, and its findings are I1 to I6. The
testbench cases are in the ``fuse`` run (*Limestone-BIRA testbench*,
section Release 1.1 collision cases). The ECO targets that rows E and I
name (``make eco``, ``make eco-src`` and the ECO level's checks) are those of
release 1.1 at commit cfb979c. They left the head when the change was merged
into the sources for release 2.0, and the rows stand as the record of that
release.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A retest of a repaired bank opens just before the formatter reaches
       it, so the bank reads in test and is skipped. Its result lands
       later, and the image holds neither result with nothing to tell
       software.
     - critical
     - A bank in test at its turn is left out and sets ``FUSE_STATUS`` bit
       3 (incomplete), cleared by a start.
     - ``test=fuse`` round 3 (quadrant 2): bank left out, flag and end word
       bit 29 set, cleared by a start, full image at rest. Fails on the
       release 1.0 RTL.
   * - E2
     - Keeping placement but not the clock tree lets an added flop sit on
       the clock port's net ahead of the tree, 1.4 ns early.
     - high
     - ``[frozen]`` keeps ``clock_tree`` too, and lists only the removed
       cells and added flops that the check reports. Each new flop hangs on
       a leaf of the tree, at most 8 sinks.
     - the ECO level's ``frozen`` check; its setup and hold at sign-off;
       run record "Functional ECO for release 1.1"
   * - E3
     - Writes at b+2 to b+11 make a collision cost up to 11 cycles, and an
       overrun result can follow an analyzed one of the same bank within 6
       cycles.
     - medium
     - The bound is the rest of the window plus one reread, and termination
       rests on the overrun result ending the visit.
     - ``test=fuse`` round 2 (quadrant 1): analyzed then overrun result,
       one collision, run time against the bound. Since release 2.1,
       ``test=fuse`` round 4 builds a visit with two collisions (section
       Release 2.1 cases of the testbench notes).
   * - E4
     - The ECO level's levels check takes the engine's verdict on the same
       GDS, and the engine's mutant proof is not repeatable.
     - medium
     - The ECO's runs follow an engine run on the same GDS, and the column
       counter check stays among their steps.
     - ``make signoff`` and ``make release``
   * - E5
     - The top's bench had 4.4 s left under 40 s, so new runs would break
       the budget.
     - medium
     - The cases go into the ``fuse`` run, and the ECO level's bench keeps
       at least 4 s of margin.
     - the ECO level's bench time in its whole run. Not met: 39.9 s in the
       release run of d89a9f2, alone on the host (run record "Release
       1.1"), 36.5 s with the bench alone. Since release 2.1 each level's
       bench is held to 36 s in its whole ``make signoff`` run: 28.9 s at
       the engine and 27.3 s at the top on ca10d38 with the release 2.1
       cases, and 34.2 s and 31.5 s in the release run (run record
       "Release 2.1"); the figure varies by several seconds between runs
       (testbench notes, section Release 2.1 cases)
   * - F1
     - A clear incomplete flag did not mean a current image: a late result
       of an earlier test, or an overrun result sent ahead of a waiting
       analysis, gives the status a code that a later result overwrites.
     - high
     - Incomplete is also set by any bank open, any engine busy or any
       result stored during the run. With the flag clear, the image is that
       of the table and store at its end.
     - ``test=fuse``: every round with results in flight expects the flag
       set, every run at rest expects it clear
   * - F2
     - The argument for two collisions per visit assumed that an overrun
       result waits for every analysis.
     - medium
     - The argument now rests on the overrun status ending the visit and
       on 19 cycles between two analyzed or aborted results of one engine.
     - interface page; ``test=fuse`` round 2 (quadrant 1); since release
       2.1, ``test=fuse`` round 4: an analyzed result and then an overrun
       one of the same bank meet one visit, the second at the reread, and
       the overrun status ends it. The formatter collision check fails any
       run on a third collision in one visit and the ``fuse`` run if no
       visit met two (seen failing on the fault
       ``formatter_rereads_early`` and on a bench with the overrun record
       moved after the second result)
   * - F3
     - Results of one bank can be stored out of test order, so the final
       status can be that of the second of three tests.
     - medium
     - Stated on the interface page, which since release 2.1 also says
       when an overrun result is sent. The engine is unchanged.
     - ``test=fuse``, case "A bank's final status from an earlier test"
       (release 2.1): three tests of one bank, results stored 1, 3, 2, the
       statuses read in test, repaired, overrun, repaired; the bench model
       accepts the second or the third result and nothing else, and the
       store words, table and image are held to the one shown. Up to
       release 2.0 not covered
   * - F4
     - Collision boundaries were not given to the cycle, and a port-level
       bench could not predict which result it gets.
     - medium
     - A collision is defined by cycle, the reread's status read comes at
       b+13 at the earliest, and each bank in the image holds the lines of
       exactly one of its results.
     - ``test=fuse`` rounds 1 and 2: each case bank is checked for lines of
       neither result
   * - F5
     - The parts of the 20-cycle cost were wrong, and the cost could not be
       checked at the ports.
     - low
     - At most 24 cycles for each result stored during a run, against a run
       at rest, with the programmer ready.
     - ``test=fuse``: each round's time against its run at rest
   * - F6
     - Software learns of an incomplete image only after the programmer has
       taken it.
     - high
     - The end word carries the flag in bit 29 under the check code, and
       the programmer must commit only on a clear bit.
     - ``test=fuse``: end words against the model
   * - F7
     - After a reset during a run, polling for done never ends.
     - low
     - The integration notes poll for busy clear and treat done = 0 as a
       cut run.
     - integration notes only
   * - F8
     - After an overflow stop, later banks are not visited, so the flag says
       nothing about them.
     - low
     - Stated on the interface page.
     - ``test=fuse``, case "Overflow stop with later banks in test"
       (release 2.1): the second overflowing image with a bank of quadrant
       3 in analysis and another open, neither visited; image, end word
       and ``FUSE_STATUS`` (overflow and incomplete) against the page. Up
       to release 2.0 not covered
   * - I1
     - The frozen check's start was the release database, which the sign-off
       command cannot read (schema 0.139 against 0.129).
     - high
     - The start is the release's final DEF.
     - the ECO level's ``frozen`` check
   * - I2
     - The floorplan check failed on any final DEF, on edge diodes at the
       scan inputs and on the keep-out obstructions that the final report
       deletes.
     - medium
     - The check's final mode leaves antenna diodes out of the scan input
       loads and searches the routed wires inside the keep-out.
     - ``make check-floorplan-eco``, seen to fail on a DEF with one wire in
       the keep-out
   * - I3
     - ``make eco-src`` removed whatever folder it was given, and applied a
       patch with fuzz.
     - low
     - The folder must be under ``build/``, and patches apply with no fuzz.
     - ``make eco-src ECO_SRC=.`` stops
   * - I4
     - The interface counted activity up to the loading of the end word,
       which the RTL leaves out.
     - low
     - The interface says the cycle before.
     - interface page
   * - I5
     - ``make release`` did not run the column counter check.
     - low
     - It does.
     - ``make release``
   * - I6
     - The except list names generated cells of one release build; a build
       that renames them fails the frozen check.
     - low
     - The release rebuilds exactly (same netlists and power sources), and
       the list must be taken again whenever the patch changes.
     - ``make signoff`` from a clean checkout

Release 2.0 review
------------------

The release 2.0 plan (the release 1.1 function closed at 125 MHz) was
reviewed once against the requirements, the plan and the released run
records, for faults against the budgets and the limits. The budgets
recomputed at 8.00 ns hold (*Engine port budgets*), and so does the argument
that sign-off at 8.00 ns covers the specification's 8.51 ns. The covering
runs were made on commit 113e37a: the first 8.00 ns synthesis started the
engine at 51.9% in the floorplan check with 30,668 cells, and the whole
sign-off runs of both levels in ``make signoff`` passed with ``period_ns``
8.0, their bench, gate-level runs and power at 8.00 ns, and both goals on
the period (run records "Closure at 8.00 ns" and "Release 2.0").

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - Only ``target_ns`` moves to 8.0. The sign-off command passes
       ``period_ns``, still 8.51, to every testbench run, so the bench, the
       gate-level runs and the power workload run at 8.51 ns, and the power
       check, which holds the workload's clock within 1% of the signed-off
       period, fails at both levels.
     - high
     - ``period_ns`` and ``target_ns`` of 8.0 in both design files and the
       ``clk`` period of 8.0 in both constraint files, changed in one
       commit.
     - the whole sign-off runs of release 2.0 at both levels, whose bench,
       gate-level runs and power run are at 8.00 ns
   * - G2
     - The engine's outline is frozen under the die-area goal (401 um2
       spare), and the floorplan check holds its start utilization to
       52 +/- 1%, which leaves about 2% of the cell area. Timing-driven
       mapping at 8.00 ns can grow the netlist by about 5% and start the
       engine at 54%, so CI fails after layout work.
     - high
     - Synthesis keeps its area-driven mapping and timing is closed in
       layout. The start utilization and cell count of the first 8.00 ns
       synthesis are read before any layout. Past 53%, the outline is
       derived again at 52% and the die-area goals are listed as pending
       with the new figures.
     - the floorplan check on the first 8.00 ns synthesis; the engine's
       goal of at most 34,000 synthesized cells (``synth_cells``)
   * - G3
     - The specification's limits accept ``clk`` up to 8.51 ns, and the
       locked pending row ``*`` matches every key, so a release 2.0 run at
       8.51 ns would pass without a target of the project's own.
     - low
     - None in the limits, which are the specification's at 117.5 MHz. The
       grade is held by a goal ``period_ns`` of at most 8.0 in both
       sign-off configurations, and ``period_ns`` is read from each release
       2.0 run record.
     - the goal ``period_ns`` in ``signoff/bira_engine.toml`` and
       ``signoff/bira_top.toml``; ``period_ns`` in each release 2.0 run
       record

Release 2.2 review
------------------

The release 2.2 plan (power recovery on the release 2.1 workload at
8.00 ns) was reviewed once against the requirements, the plan, the released
RTL and run records and the sign-off command's power, function and timing
pages, for faults against the budgets and the power measurement. No run was
made for the review. The covering runs were made on a0bebbc: the whole
sign-off runs of both levels in ``make signoff`` from a clean checkout
(run record "Release 2.2"), and, for each RTL change, the function checks
and the RTL compare in the working build (run record "Power at release
2.1" gives the basis).

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - Both levels sit at 26 of 30 mutants and the bench is locked. A new
       enable or clock gate drawn as a mutant of a surviving kind gives 25
       of 30; at the engine the ``tool:`` row matches the whole mutant
       item, so ``make signoff`` reads OPEN with exit 0 and only the
       release run fails.
     - high
     - After each RTL change the survivors of both levels are compared
       with release 2.1's, each new survivor is listed with its argument,
       a level below a bar cannot be released, and every run's mutant
       count is read, not its verdict alone.
     - the function checks of both levels after the RTL change (019a138)
       and the whole runs of a0bebbc: all modules 26 of 30 at both levels;
       control 18 (engine) and 17 (top) of 20; new engine survivors 33 and
       109 listed with their arguments (testbench notes, section Mutants
       with the release 2.2 RTL); each run's count read from its report.
       The top's release runs of a0bebbc read 25 of 30 (mutant 18, an
       analysis that the command left undecided), so release 2.2 was not
       declared, as this row requires
   * - H2
     - "FIGURE lines keep their values or improve" lets a result be stored
       a cycle earlier; the collision cases' write window moves, the
       workload drains sooner, and power_mw, which is energy over the
       workload's length, no longer compares with release 2.1's.
     - medium
     - The FIGURE lines keep exactly their 2.1 values and workload_ns is
       checked equal to 2.1's before any power figure is compared.
     - every bench run of the working build and of the runs of a0bebbc,
       FIGURE lines compared run by run with release 2.1's logs;
       workload_ns 57,484 at both levels; ``make rtl-compare``, with the
       traces of all twelve runs the same as ca10d38's
   * - H3
     - Dropping levels of the engine's clock tree launches engine outputs
       earlier at the top's capture registers, which kept 0.078 ns of hold
       at engine pins (flat hold +0.097 ns).
     - medium
     - The engine's tree first, then the top's tree rebuilt against the
       engine's new timing views, the latency target and the arrival table
       issued again, and both trees judged by flat timing.
     - the engine's tree settings were not changed, and the flow rebuilt
       both trees on the new netlists; flat timing with the budget check at
       8.00 and 8.51 ns in ``make signoff`` of a0bebbc (least hold at an
       engine pin +0.082 ns, least flat hold +0.038 ns at a top AXI input);
       latency figures (budgets, section Clock latency target) and the
       arrival table (integration notes) issued again from that run
   * - H4
     - The 0.2 ns engine input allowance came from a measured loss of 0.18
       to 0.25 ns in place; a spread measured on the engine alone repeats
       the 29 ps budget failure of ``scan_in[1]``, and the allowance's
       buffers draw at most about 0.17 mW.
     - medium
     - The allowance and the 0.1 ns routed margin stay unless flat timing
       of the four engines in place, on the final trees, shows a smaller
       spread.
     - not used as a lever: allowance and margin unchanged; budget check
       and flat hold of ``make signoff`` of a0bebbc
   * - H5
     - The engine's flow keeps 0.3 ns of setup margin because one route
       read +0.33 ns in the flow and -0.09 ns at sign-off; downsizing paths
       with positive flow slack can leave them short at sign-off.
     - low
     - Cell sizes are recovered only where the flow's 0.3 ns margin stays,
       never on port-register paths, and each resized layout is judged by
       the budget check at 8.00 and 8.51 ns.
     - not used as a lever: no resizing after routing; sign-off setup
       +0.416 ns (engine) and the budget check at 8.00 and 8.51 ns in
       ``make signoff`` of a0bebbc

Release 2.3 findings
--------------------

These rows are faults found in the release 2.2 design after its sign-off
runs, not a review of a plan. Each was reproduced on the 2.2 RTL or layout
before it was mended, and release 2.3 carries the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - J1
     - An overrun result was sent only in a gap with no analysis, one per
       gap, so later analysis results overtook owed overrun results, and a
       stale overrun result overwrote a retest's repair (bank 20 read
       overrun, ``STORE`` 0x940 = 0xA5).
     - high
     - A bank's results leave in the order of its tests: an overrun test
       takes over the pending result of an earlier test of its bank, and a
       bank that opens in a log cancels its owed overrun result (row K1
       replaced release 2.3's mend).
     - ``test=overrun``: the directed order case (bank 1 unrepairable,
       bank 2 after it, the overrun results of banks 20, 3 and 4, then
       bank 20's retest repaired), which fails on the 2.2 RTL
   * - J2
     - A bank that opened up to two clk edges before an AXI reset took
       effect (three in quadrant 3), or one edge before a ``QCFG3`` write,
       ran with the new configuration.
     - medium
     - ``QCFG<q>`` loads its reset value one axi_clk cycle after the reset
       takes effect, as a write's value arrives, and quadrant 3's
       configuration takes one clk register to match its second input
       stage.
     - ``test=resets``: banks at every spacing from E-6 to E+4 in every
       quadrant; ``test=directed``: banks at every spacing from H-5 to H+8
       around writes in both directions in every quadrant; both fail on
       the 2.2 RTL
   * - J3
     - The keep-out's obstructions started 1 um inside its west and south
       faces, so the first Metal2 to Metal5 tracks inside were open to
       routing, and the final check searched only from 1 um in. The 2.2
       layout had 22 shapes of ``fuse_addr`` nets in that band.
     - medium
     - The obstructions cover the whole notch, standing back 0.32 um only
       beside each fuse pin on its own layer and along the cut rows on
       Metal1, and the final check searches every routed shape there.
     - ``make check-floorplan-top`` on the placed and the final top; ``make
       check-keepout-faults``: a wire in the old band and the old
       obstructions each fail
   * - J4
     - The analysis-latency figure and the 2,000-cycle failure left out
       every bank that waited for another analysis.
     - medium
     - Every polled bank feeds the figure and is held to the bound, and
       the directed run has two back-to-back cases near the worst.
     - every bench run's FIGURE ``analysis_cycles``; ``test=directed``: the
       back-to-back cases

Release 2.4 findings
--------------------

These rows are faults found in the release 2.3 design after its sign-off
run, the first in a case written against the requirements and the others
while mending it, and one (K6) in the layout that the new engine gave.
Each bench case named in the last column fails on the 2.3 RTL (K5 has
none), and release 2.4 carries the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - A bank that waited behind owed overrun results was stored past
       2,000 cycles: every owed overrun result went ahead of the next
       analysis result, about 48 cycles each with all four engines sending
       (bank 1 of the owed overrun case read final 2,088 to 2,130 cycles
       after its close).
     - high
     - Owed overrun results go out while analyses run. While banks are
       owed, an analysis result is sent once eight overrun results have
       started since the previous one. Release 2.5 replaces this share with
       a spacing in cycles (L1).
     - ``test=overrun``: the owed overrun case in all four quadrants
   * - K2
     - Owed overrun results went lowest bank number first, and the 2.3
       order held analysis results for them, so a storm of short banks
       kept overrun banks owed, and banks waiting in a log, for over 1,952
       cycles.
     - medium
     - Owed banks are sent in round-robin order of their numbers, and the
       share of eight gives an owed overrun result at most 37 slots.
     - ``test=overrun``: the overrun storm, timed by the result latency
       check (testbench notes, section Owed overrun results), which fails
       on the 2.3 RTL, and the owed wrap case
   * - K3
     - A bank that closed in the log freed by an analysis still in its
       matching, while another bank waited, waited behind two analyses,
       which the cycle budgets put near the bound. Found by reasoning; no
       case was built that takes such a bank past 2,000 cycles.
     - medium
     - The analyzed log stays taken while a bank waits, until that bank's
       analysis starts; a bank that opens then is overrun. It left the case
       of L2 open; release 2.5 replaces the held log with the rule of L2.
     - ``test=overrun``: the held log case (on the 2.3 RTL bank 5 took the
       freed log) and the second log case
   * - K4
     - An overrun test that found an earlier test of its bank waiting
       could have its result stored first, so the bank could end with the
       earlier test's result; the interface allowed either.
     - low
     - The overrun test takes over the waiting test's result, and a bank's
       final status is always its last test's.
     - ``test=fuse``: the case of an overrun test after a waiting test
       (final status overrun, no other status after it)
   * - K5
     - ``STATUS`` showed an engine idle for one cycle between two overrun
       results while more were owed.
     - low
     - An engine is busy while any overrun result is owed.
     - not covered: AXI reads cannot see a single cycle, and no bench check
       times ``STATUS`` inside the engine
   * - K6
     - The top rebuilt with the 2.4 engine had one clock branch of quadrant
       3's second stream stage gate routed 5,299 um round the die for pins
       500 um apart, through a full channel; sign-off read 1.44 ns of slew
       at its two leaf inverters and 173 ps at their registers' clock pins.
     - medium
     - The routed ECO stage routes again every clock net whose wire is over
       three times its pins' half perimeter (654 um for that branch).
     - ``make signoff`` of the release 2.4 commit (run record "Release
       2.4"): electrical and clock checks of the top

Release 2.5 findings
--------------------

These rows are faults found in the release 2.4 design after its sign-off
run, in cases written against the requirements' 2,000-cycle bound (L1 to
L4), and two in the layouts that the new engine gave (L5, L6). Each bench
case named in the last column fails on the 2.4 RTL, and release 2.5 carries
the mends.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 30 29

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - An analysis result waited for eight overrun results however long its
       analysis ran: overrun banks that closed late in an eight-pass
       analysis held its result for up to eight slots, and a bank waiting
       behind it paid this twice (bank 1 of the late overrun case read
       final 2,244 to 2,280 cycles after its close).
     - high
     - While banks are owed, an analysis result is collected no sooner
       than 384 cycles after the previous one (``ANALYSIS_SPACING``), so a
       long analysis's result waits only for the one in flight; an owed
       overrun result keeps its bound (38 slots, specification, section
       Cycle budgets).
     - ``test=overrun``: the late overrun case in all four quadrants, and
       the result latency check, which on the 2.4 RTL fails it too
   * - L2
     - A bank that opened in the log freed at the end of an analysis's
       passes, while the next bank had still been streaming then and now
       waited, waited behind the rest of that analysis, the next bank's
       whole analysis and its own: up to about 340 cycles of the first
       after its passes (matching, covers and result) and two analyses of
       up to about 900 each, which reaches the bound. The specification
       said such a bank was overrun. No case was built that takes such a
       bank past 2,000 cycles.
     - medium
     - The analyzed log is freed at the end of its passes, and a bank takes
       a free log only while at most one bank is ahead of it: with a bank
       analyzed and another waiting, it is overrun.
     - ``test=overrun``: the third bank case in all four quadrants (on the
       2.4 RTL bank 3 waited and ended repaired), the held log case and the
       second log case
   * - L3
     - The result latency check lost the waiting bank's analysis when it
       started in the cycle after the previous result's last beat, so it
       timed only the wait of such a bank and not its analysis.
     - medium
     - The check takes the end of an analysis before the start of the next.
     - The late overrun case on the 2.4 RTL: the check now fails it (an
       analysis result not ended 1,952 cycles after its close), and did not
       before
   * - L4
     - The owed order rounds read three status words a turn, about 39
       cycles, and could miss the state with bank 3's result alone when the
       two results came less than 48 cycles apart; round 0 missed it once
       the late overrun case ran before it.
     - low
     - The two words are read in turn, about 13 cycles a read.
     - ``test=overrun``: the four owed order rounds
   * - L5
     - The top rebuilt on the 2.5 engine had one ``sg13g2_buf_4`` driving
       ``test_mode`` to three engines over about 1,750 um; sign-off read
       0.866 ns of slew at ``u_eng0``'s pin (limit 0.75). The layout mode
       holds ``test_mode`` low by case analysis, and the flow's repair gave
       that constant net no slew.
     - medium
     - The routed ECO stage repairs the nets of the ports in
       ``ECO_CASE_PORTS`` once more with their case analysis lifted (11
       buffers in 7 nets in that layout).
     - ``make signoff`` of the release 2.5 commit (run record "Release
       2.5"): electrical checks of the top
   * - L6
     - The engine's clock tree for the 2.5 netlist came out balanced in one
       buffer family, because no tree with skew on purpose stayed within
       ``-max_skew`` 0.2 (the nearest passed it by 28 ps): mean register
       arrival 1.809 ns against the 1.4 ns that the top is balanced to, and
       0.74 mW more clock power than release 2.4.
     - medium
     - The engine's tree takes ``-max_skew`` 0.25 and keeps its skew on
       purpose within 136 ps: 1.403 ns, clock skew 0.199 ns.
     - ``make signoff`` of the release 2.5 commit: clock checks of the
       engine, budget check and flat timing
