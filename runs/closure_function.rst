Mutant score and testbench time at closure
==========================================

This record covers two classes of the closure work: the mutant score over
all modules at both levels, and the time that the testbench's runs take.
The RTL and the layout are unchanged by it; the testbench, the reference
model, the case files and the sign-off configuration changed.

Before
------

The whole sign-off runs of the closure layout (commit a91f8bf for the top,
0b29a45 for the engine, runs/signoff.csv before this record) and the CI run
of the previous landing attempt read:

.. code-block:: text

   top, closure sign-off:
   OPEN  mutants      1 of 2 items passed, 1390 s
   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside)

   engine, CI run of commit ed72413:
   PASS  bench        15 of 15 items passed, 116 s
           note: the runs took 41 s in all; over 40 s makes gatesim and mutants slow
   FAIL  mutants      1 of 2 items passed, 499 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 26 (all): rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset

Diagnosis
---------

Top survivors. Seven mutants survived at the top. For each, the testbench
notes (section Mutation check) give the reason:

- The parent pointer of column tag 19 without row tag 4: no case so far had
  a bank whose augmenting path must use that pointer.
- The first count of row tag 42: it needs a bank that leaves four fails at
  tag 42 and then a pass over 43 rows; a wrong count only delays the final
  status by one pass, and the bench checked only the 2,000-cycle bound.
- A stuck address bit of a fail log, new in that draw.
- The reduction's column-excess flag, a configuration register without
  reset, a slot compare of a fifth column and a matching limit one
  augmentation later, which the notes argue no test can show.

Engine survivor 26. A clock-gated column counter without its reset is proved
equivalent to the design by the mutant check's own proof, which needs
12.5 s of CPU on an idle host. The check runs each proof under a fixed
CPU-time limit (23 s for this one, as its command line in the run folder
shows). On the CI host, where the function checks ran beside placement and
routing, the proof was left undecided and the mutant counted as a
survivor, 25 of 30 against the 26 that 85% needs. The engine's whole
sign-off run on 0b29a45, with no layout run beside it, caught 26 of 30.

Testbench time. The twelve runs simulated 1,233 us. Under load the
sign-off's figure reached 41 s against its 40 s budget, because the time
follows the engines' evaluation cycles.

Fix
---

- The reference model runs the matching and the reach in the engine's order
  and searches, at the spare limit, for banks in which one table fault
  changes the report (*Reference model*). It found the bank that needs the
  parent pointer of column tag 19 without row tag 4 (case bank 31, status 2
  against 3), and on 400 banks of 22 to 24 columns it found no column-tag
  fault past 20 that lets a cover fit.
- Banks 14 and 15 leave four fails at row tags 42 and 37, and the bench now
  holds a lower bound on each bank's analysis time: no poll may show the
  final status before the model's pass count times the logged fails.
- Each reset is asserted alone late in an analysis, and every output bit is
  compared in each cycle after it.
- The case generator spaces banks by each bank's passes and matching steps,
  AXI transfers run back to back, and the closing polls skip the store
  reads, so the runs simulate 994 us instead of 1,233 us.
- CI runs the engine's function checks first, with the host to themselves,
  and then the top's (whose proofs take about 1 s) beside the layout steps.
- The engine's ``patience`` is 4 (it was 2); the section "Proof of mutant
  26 and patience" below gives the runs that show why.

After
-----

The ``make signoff`` run from a clean checkout of 7c05882 ran both levels
whole with ``--record`` (runs/signoff.csv):

.. code-block:: text

   bira_engine:
   PASS  bench        15 of 15 items passed, 404 s
   PASS  mutants      2 of 2 items passed, 1492 s
           note: survivor 0 (all): rtl/engine/bira_result.sv:242: u_result.analysis_bank is never reset
           note: survivor 3 (all): rtl/engine/bira_compact.sv:210: u_compact.col_select[21] stuck at 0 ...
           note: survivor 8 (all): rtl/common/bira_clock_gate.sv:9: u_front.u_dedup.g_entry[0].u_gate.clk inverted ...
           note: survivor 11 (all): rtl/common/bira_sram_2p256x16.sv:54: u_front.u_rowcnt.rd_data is never reset
   SIGNOFF PASS bira_engine: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   bira_top:
   PASS  bench        15 of 15 items passed, 385 s
   PASS  mutants      2 of 2 items passed, 2246 s
           note: survivor 5 (all): rtl/engine/bira_reduce.sv:287: u_eng0.u_reduce.state[1] inverted in 'MARK: begin' ...
           note: survivor 10 (all): rtl/engine/bira_engine.sv:56: u_eng2.cfg_spare_rows_q is never reset
           note: survivor 23 (all): rtl/engine/bira_result.sv:169: u_eng3.u_result.col_value[1] inverted ...
           note: survivor 28 (all): rtl/engine/bira_match.sv:303: bit 0 of a constant inverted in 'match_size + 4'd1' ...
   SIGNOFF PASS bira_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

(lines shortened at ``...``). The lock check was not applicable because the
clean checkout stood where no locked copy of the specification's limits
sits beside it; the locked limits files in ``signoff/`` are included by
both configurations and were read.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - mutants over all modules, engine
     - 25 of 30 (CI of ed72413), 26 of 30 (whole run on 0b29a45)
     - 26 of 30 (86.7%)
   * - mutants over all modules, top
     - 23 of 30 (76.7%)
     - 26 of 30 (86.7%)
   * - mutants in control logic, engine and top
     - 17 and 17 of 20
     - 19 and 17 of 20
   * - simulated time of the twelve runs
     - 1,233 us
     - 994 us
   * - ``rtl_simulation_s``, engine
     - 41 s (CI of ed72413, beside the layout steps)
     - 38.8 s (beside the top's function checks)
   * - ``rtl_simulation_s``, top
     - 34.6 s (closure sign-off on a91f8bf)
     - 30.8 s (alone)
   * - analysis cycles, workload run (recorded figure)
     - 372
     - 336


First release attempt
---------------------

The engine's release run (``signoff run signoff/bira_engine.toml
--release``) on f5ba76f shared the host with a whole CI run of the same
commit. Every other check passed, the record check included:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1026 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)
           note: survivor 26 (all): rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL bira_engine (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The proof of mutant 26 was stopped at its 23 s CPU limit; the CI run beside
it proved the same mutant in 17.1 s.

Proof of mutant 26 and patience
-------------------------------

Taking the failure for a load effect alone, and reading that the proof's
command line carries a 23 s CPU limit at patience 2 and at 4 alike, we set
``patience`` back to 2 (commit 33451b3) and ran the engine's release run
again on an idle host. It failed the same way. Engine mutant runs
(``signoff run signoff/bira_engine.toml -j 6 --only mutants``, each with
its own ``--out``, two at a time) then gave:

.. list-table::
   :header-rows: 1

   * - Commit, patience
     - Runs
     - Mutant 26
     - Proof CPU time
   * - 33451b3, 2 (three checkouts, whole and partial runs)
     - 5
     - undecided in each, 25 of 30
     - stopped at 23 s
   * - f8db407 (33451b3 and an empty commit), 2
     - 1
     - undecided, 25 of 30
     - stopped at 23 s
   * - f5ba76f, 4
     - 1
     - proved, 26 of 30
     - 19.0 s
   * - 33451b3 with patience 6
     - 1
     - proved, 26 of 30
     - 16.9 s
   * - 33451b3 with patience 8
     - 1
     - proved, 26 of 30
     - 17.7 s
   * - bb715b0, 4 (release run, whole, alone on the host)
     - 1
     - undecided, 25 of 30
     - stopped at 23 s

For mutant 26 the check runs one of two first stages: a sequential proof
(in every run that failed) or a combinational one (in every run that
proved the mutant). After the sequential one, the second stage's proof
starts from a different problem and does not finish in 23 s; after the
combinational one it finishes in 12.5 s on an idle host and 17 to 19 s
beside another run of six jobs. The partial runs took the combinational
stage at patience 4, 6 and 8 and the sequential one at 2, but the third
release run, at patience 4, whole and alone on the host, took the
sequential one. So patience is not what decides, and we do not know what
does: the same design, bench and configuration give 26 of 30 in one run
and 25 of 30 in another. We have not read how the check chooses. Patience
stays at 4, with which the one whole run that recorded (7c05882) and the
partial runs passed. The CI run of bb715b0, with the engine's function
checks alone on the host at patience 4, then failed the same way (25 of 30,
sequential first stage): of the last seven runs that held the engine's
whole function checks, six left the proof undecided.

This is a fault of the sign-off command, not of the design or the bench:
its verdict on one mutant is not repeatable. Three release runs of the
engine failed on it, so release 1.0 is not made, and the top's release run,
whose ``levels`` check reads the engine's verdict, was not started. The
item now stands in ``signoff/pending`` as a row whose reason starts with
``tool:``. We wrote here that a run that proves the mutant then fails on
that row, since a row under which nothing fails must be removed. That was
not seen, and it is wrong: for a ``tool:`` row the command prints a note and
the item passes (section Correction: a tool: row under which nothing fails).
No own check stood in for the proof at this commit.

Correction: a tool: row under which nothing fails
-------------------------------------------------

An engine mutant run on a45a18c, with the row in ``signoff/pending``,
proved mutant 26 (``signoff run signoff/bira_engine.toml -j 6 --only
mutants``, its own ``--out``, beside a layout run and two bench runs; 6 min
37 s). The item passed, and the command printed:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 396 s
           note: nothing fails under the pending row bira_engine:mutants:all in signoff 1.6d: remove the row if its fault is mended

The proofs of mutant 26 in that run (``make mutant-proof-times`` reads
them from the run folder): the first stage was the combinational one
(``dsat``, 0.04 s), and the spread proofs then finished in 17.62 s and
12.30 s of CPU under their 23 s limit. So a run that proves the mutant is
not failed by the row, and one that leaves it undecided reads OPEN on it.
The README and the integration notes said otherwise and were corrected
with this record.

Weaknesses
----------

- At both levels the score is 26 of 30, the least that 85% allows: one more
  survivor in a later draw fails the check.
- Four survivors at each level stay, and *Limestone-BIRA testbench*, section Mutation check, gives for each
  whether its reason rests on a proof, on the model's search or on
  reasoning alone. The column-excess flag at the top survives because the
  bench holds only a lower bound on each bank's analysis time; an upper
  bound per bank is not in the specification, which gives 2,000 cycles.
- The engine's score rests on one equivalence proof that the check decides
  in some runs and not in others, with the same inputs (above). Its whole
  sign-off run passed once (7c05882, the recorded run) and its release
  runs failed three times.
