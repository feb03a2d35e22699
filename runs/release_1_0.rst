Release 1.0
===========

Release 1.0 is declared on commit eb49f91. This record gives the runs that
stand behind it: one ``make signoff`` and one ``make release`` from a clean
checkout of that commit, the CI run of the same commit, and what stays open.
The RTL, the constraints and the layout are those of the closure (the
closure layout of commit 73cf78b, rebuilt exactly); what changed since the
last recorded run (7c05882) is the project's own column counter check, the
engine's sign-off fault that plants a bug for it, the pinned sign-off core
count, the ``release`` target and the CI lanes.

.. image:: bira_top_closure.png
   :width: 60%

The layout picture is the closure layout's; the release runs rebuilt it
exactly, so it was not drawn again.

How the runs were made
----------------------

A clean clone of eb49f91 on a host with 15 cores and 47 GB, with nothing
else running, and an empty home folder:

.. code-block:: text

   make signoff     # exit 0 in 5093 s
   make release     # exit 0 in 3540 s

Every sign-off command run took ``-j 6``, the figure set once in the
Makefile (``SIGNOFF_JOBS``), which leaves 9 of the 15 cores free. The
sign-off run used ``--record``; it wrote the same 15 figures per level as
the committed ``runs/signoff.csv``, which is therefore unchanged. The
release runs ran right after it on the same checkout and layout: the
engine's, then the top's, then ``make handoff``.

Sign-off run (make signoff)
---------------------------

.. code-block:: text

   signoff 1.6d: bira_engine (block, ihp-sg13g2); logs in build/signoff/bira_engine
   PASS  bench        15 of 15 items passed, 512 s
   PASS  mutants      2 of 2 items passed, 1406 s
           note: nothing fails under the pending row bira_engine:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  drc          3 of 3 items passed, 1420 s
   PASS  faults       1 of 1 items passed, 42 s
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=14.186 period_ns=8.51 setup_slack_ns=0.57058 hold_slack_ns=0.13041 ...
   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record

   signoff 1.6d: bira_top (block, ihp-sg13g2); logs in build/signoff/bira_top
   PASS  drc          3 of 3 items passed, 1513 s
   PASS  mutants      2 of 2 items passed, 2116 s
   PASS  levels       1 of 1 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   figures: ... power_mw=61.851 period_ns=8.51 setup_slack_ns=0.69703 hold_slack_ns=0.13882 ...
   SIGNOFF PASS bira_top: 30 passed; not applicable: frozen, rebuilt, faults, record

From the two reports: mutants over all modules 26 of 30 at both levels
(control logic 19 and 17 of 20), with the engine's survivors 0, 3, 8 and
11 and the top's 5, 10, 23 and 28, as in the run of 7c05882; testbench time
(``rtl_simulation_s``) 27.0 s for the engine and 28.3 s for the top;
coverage 99.4% of lines and 99.3% of branches (engine), 99.4% and 98.9%
(top); static drop 0.017% (engine) and 0.134% (top); DRC and LVS clean.
The engine's ``faults`` check planted ``column_254_misses_clear`` in a copy
of the project and saw ``make column-check`` fail there with its message.

Proof of mutant 26 (``make mutant-proof-times`` after the engine's run):

.. code-block:: text

   mutant 26 (all): equivalent; rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset
     proof26.log: CPU limit 20 s, last stage 'dsat -C 1000', last time 0.03 s; SATISFIABLE    Time =     0.03 sec
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 16.54 s; Property proved.  Time =    16.54 sec
     spread26_strict.log: CPU limit 23 s, last stage 'pdr', last time 11.86 s; Property proved.  Time =    11.86 sec

The project's own checks in the same ``make`` call:

.. code-block:: text

   column-check: exit 0 in 20 s                  (12 of 12 runs)
   FLOORPLAN CHECK PASS                           (engine, then top)
   SCAN PASS                                      (engine, then top)
   XPROP PASS                                     (RTL, then netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads
   strict antenna deck: 31 rules, 0 markers
   handoff: 66 files in build/handoff, commit eb49f911576a133ae99834aefaef53686b2eb5bd
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top PASS

The flat timing's least slack is +0.085 ns (removal at the fast corner,
AXI reset synchronizer to ``u_axi.g_qcfg[3].spare_rows[2]``), and the budget
check leaves top +1.045 / engine +0.420 ns of setup and +0.047 / +0.055 ns
of hold; engine output loads in place are 6.8 to 9.9 fF against 20 fF.

Release runs (make release)
---------------------------

.. code-block:: text

   signoff 1.6d: bira_engine (block, ihp-sg13g2); logs in build/signoff/bira_engine
   PASS  mutants      2 of 2 items passed, 1081 s
           note: nothing fails under the pending row bira_engine:mutants:all in signoff 1.6d: remove the row if its fault is mended
   PASS  faults       1 of 1 items passed, 42 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=14.186 period_ns=8.51 setup_slack_ns=0.57058 hold_slack_ns=0.13041 ...
   SIGNOFF PASS bira_engine: 31 passed; not applicable: frozen, rebuilt, levels

   mutant 26 (all): equivalent; rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset
     proof26.log: CPU limit 20 s, last stage 'dsat -C 1000', last time 0.03 s; SATISFIABLE    Time =     0.03 sec
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 17.49 s; Property proved.  Time =    17.49 sec
     spread26_strict.log: CPU limit 23 s, last stage 'pdr', last time 11.46 s; Property proved.  Time =    11.46 sec

   signoff 1.6d: bira_top (block, ihp-sg13g2); logs in build/signoff/bira_top
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  mutants      2 of 2 items passed, 2403 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bira_top: 31 passed; not applicable: frozen, rebuilt, faults

   handoff: 66 files in build/handoff, commit eb49f911576a133ae99834aefaef53686b2eb5bd
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top PASS

Both release runs gave SIGNOFF PASS with the release bars, every check
passing (the ``record`` check too, against ``runs/signoff.csv``), so
release 1.0 has no open check in its runs. The engine's mutant item passed
(26 of 30, control 19 of 20) with the row's note; the top's gave 26 of 30
and 17 of 20, with the same survivors as in the sign-off run. Testbench
time was 32.3 s (engine) and 35.6 s (top): the top's run left 4.4 s of the
40-second budget, although nothing else ran on the host. The hand-off
views were built from these runs, and the checkout had no uncommitted
change.

CI
--

CI (``.ci/run``) on a clean clone of eb49f91 with an empty home folder:
14 steps passed, 0 failed, in 18 minutes 37 s. The layout lane ended with
the engine's function checks at about 14 minutes (function-engine 425 s,
mutant 26 proved: spread proof 13.73 s), and the top's function step,
alone in its lane, took 1117 s and set the time. The CI run of 50467ae,
with both function steps in one lane, had taken 23.7 minutes.

CI on a clean clone of 564d6f3, whose changes after eb49f91 are documents
alone, passed 14 steps, 0 failed, in 19 minutes 41 s. There the engine's
proof of mutant 26 took the sequential first stage and did not finish, so
its mutant item read OPEN on the row and the step passed:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 484 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   mutant 26 (all): survived; rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset
     proof26.log: CPU limit 20 s, last stage 'dprove -r -m -j -F 2 -V 0 -A 8 -E 500', last time 0.03 s; no result line (stopped at the limit or ended)
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 10.47 s; no result line (stopped at the limit or ended)

A tool: row under which nothing fails
-------------------------------------

The README, the run record "Mutant score and testbench time at closure" and
the integration notes had said that a run which proves mutant 26 fails on
the row, because a row under which nothing fails must be removed. The
command does otherwise for a row whose reason starts with ``tool:``: the
item passes and the note above is printed. This was first seen in an
engine mutant run on a45a18c (``--only mutants``, its own ``--out``), and
again in the sign-off run above; the three documents were corrected.

What stays open
---------------

- The engine's mutant item, as a ``tool:`` row in ``signoff/pending``. The
  sign-off command's proof of mutant 26 finished in the sign-off run
  (16.5 s of CPU), in the engine's release run (17.5 s) and in the CI runs
  of 2e8c7e0, eb49f91 (13.7 s) and one of two on 50467ae (15.3 s), all at
  the pinned 6 cores. It stopped at its limit in the other CI run of
  50467ae, which shared the host with a left-over run of an earlier CI, and
  in the three release runs before this one (f5ba76f, 33451b3, bb715b0).
  The CI runs of bb715b0 (the engine's function checks alone on the host
  at 6 cores) and of 564d6f3 (the usual two lanes) also left it
  undecided, so neither the core count nor the load explains the choice of
  the proof's first stage. We have not
  read how the command makes it, and the row stays. The column
  counter check stands in (*Limestone-BIRA testbench*, section Column
  counter check); the command cannot hold it in its own bench, whose design
  check refuses a bench that reaches inside the design.
- The weaknesses listed in the README: mutant scores at the least that 85%
  allows, four survivors per level resting on proof, model search or
  reasoning, a lower bound only on each bank's analysis time, the fixed
  0.1 ns hold margin, and the engine's area against its first estimate.
