Release 1.1
===========

Release 1.1 is declared on commit d89a9f2. It is release 1.0 with the
functional ECO of the top (run record "Functional ECO for release 1.1"):
every bank of the fuse image whole while banks are still tested, and the
incomplete flag (*Limestone-BIRA interface*, section Whole banks). The engine
is release 1.0's, unchanged. This record gives the runs that stand behind
the release, from a clean checkout of that commit, and what stays open.

.. image:: bira_top_eco.png
   :width: 60%

The picture is the ECO record's (``make eco-picture``); the runs below
rebuilt the ECO layout byte for byte (same DEF, netlist and parasitics as
the working build), so it was not drawn again.

How the runs were made
----------------------

A clean clone of d89a9f2 with its own empty build folder, on a host with
15 cores and 47 GB, with an empty home folder and no other job running.
Each step is a make target of the commit; they were called one after the
other in this order (times in seconds):

.. code-block:: text

   make route-top              183   both levels from the sources to GDS
   make power-sources            3
   make eco                     29   patched synthesis, ECO stage, both equivalence checks
   make check-floorplan          3   FLOORPLAN CHECK PASS
   make check-floorplan-top      2   FLOORPLAN CHECK PASS, 8 chains of 152 flops
   make scan-engine              3   SCAN PASS, 2 chains, 7,458 scan flops
   make scan-top                 4   SCAN PASS, 8 chains, 31,048 scan flops
   make xprop                    1   XPROP PASS (RTL and netlists)
   make check-budget            60   check_budget: PASS, 0 violations in 6 reports
   make check-floorplan-eco     10   FLOORPLAN CHECK PASS
   make scan-eco                 4   SCAN PASS, 8 chains, 31,050 scan flops
   make xprop-eco                1   XPROP PASS (patched RTL and ECO netlist)
   make check-budget-eco        64   check_budget: PASS, 0 violations in 6 reports
   make strict-antenna        1173   31 rules, 0 markers (release 1.0 top)
   make strict-antenna-eco    1110   31 rules, 0 markers (ECO top)
   make release               5772   exit 0 (second call, below)

The two strict antenna runs went side by side, one core each, beside the
own checks, and had ended before ``make release`` started. ``make signoff``
was not called: its sign-off runs are the release runs without the release
bars, and its other steps are the ones listed above. ``runs/signoff.csv``
is therefore not written again; the release runs' ``record`` checks compared
their figures with it and passed at all three levels.

The layouts are the working build's: the engine's, the release top's and
the ECO's final DEF had the same checksums as those of the working build,
whose runs gave the ECO record's figures.

The first make release
----------------------

The first ``make release`` on this checkout read the engine FAIL on its
mutant item: the sign-off command's proof of mutant 26 took its sequential
script and stopped at the CPU limit (the ``tool:`` row of
``signoff/pending``; a release run allows no open row):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1113 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent); ... [open: tool: ...]
   SIGNOFF FAIL bira_engine (not signed off): 30 passed; failed: mutants; not applicable: frozen, rebuilt, levels
   mutant 26 (all): survived; rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset
     proof26.log: CPU limit 20 s, last stage 'dprove -r -m -j -F 2 -V 0 -A 8 -E 500', last time none printed; no result line (stopped at the limit or ended)
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 8.12 s; no result line (stopped at the limit or ended)

Every other engine check passed. Since the tops' ``levels`` checks take the
engine's verdict, the run was stopped during the release top's run, and
``make release`` was called again on the same checkout and layouts, as the
plan review's E4 provides. That second call is the one recorded below.

Release runs (make release)
---------------------------

.. code-block:: text

   signoff 1.6d: bira_engine (block, ihp-sg13g2)
   PASS  bench        15 of 15 items passed, 429 s
   PASS  mutants      2 of 2 items passed, 1081 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=14.186 period_ns=8.51 setup_slack_ns=0.57058 hold_slack_ns=0.13041 ...
   SIGNOFF PASS bira_engine: 31 passed; not applicable: frozen, rebuilt, levels

   mutant 26 (all): equivalent; rtl/engine/bira_front.sv:306: u_front.g_column[254].counter_q is never reset
     proof26.log: CPU limit 20 s, last stage 'dsat -C 1000', last time 0.04 s; SATISFIABLE    Time =     0.04 sec
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 12.98 s; Property proved.  Time =    12.98 sec
     spread26_strict.log: CPU limit 23 s, last stage 'pdr', last time 11.00 s; Property proved.  Time =    11.00 sec

   signoff 1.6d: bira_top (block, ihp-sg13g2)
   PASS  drc          3 of 3 items passed, 1710 s
   PASS  mutants      2 of 2 items passed, 2290 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=61.851 period_ns=8.51 setup_slack_ns=0.69703 hold_slack_ns=0.13882 ...
   SIGNOFF PASS bira_top: 31 passed; not applicable: frozen, rebuilt, faults

   signoff 1.6d: bira_top_eco (block, ihp-sg13g2)
   PASS  frozen       7 of 7 items passed, 132 s
           note: placement: frozen.except allows 86 changes
           note: clock_tree: frozen.except allows 2 changes
   PASS  bench        15 of 15 items passed, 298 s
   PASS  lvs          12 of 12 items passed, 924 s
   PASS  drc          3 of 3 items passed, 1686 s
   PASS  mutants      2 of 2 items passed, 2310 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... synth_cells=5132 ... power_mw=61.868 period_ns=8.51 setup_slack_ns=0.69917 hold_slack_ns=0.14274 ...
   SIGNOFF PASS bira_top_eco: 32 passed; not applicable: rebuilt, faults

   column-check: exit 0 in 20 s
   handoff: release 1.0, 67 files in build/handoff-1.0, commit d89a9f2413f8d1a7de93dec88e2dbd6f532fe24a
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top PASS
   handoff: release 1.1, 67 files in build/handoff, commit d89a9f2413f8d1a7de93dec88e2dbd6f532fe24a
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top_eco PASS

All three release runs gave SIGNOFF PASS with the release bars. From the
reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - bira_engine
     - bira_top (release 1.0)
     - bira_top_eco (release 1.1)
   * - setup, slow corner (ns)
     - +0.571
     - +0.697
     - +0.699
   * - hold, fast corner (ns)
     - +0.130
     - +0.139
     - +0.143
   * - mutants, all modules / control logic
     - 26 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
     - 26 of 30 / 17 of 20
   * - coverage, lines / branches
     - 99.40% / 99.32%
     - 99.44% / 98.93%
     - 99.45% / 98.96%
   * - testbench time (``rtl_simulation_s``)
     - 32.8 s
     - 29.0 s
     - 39.9 s
   * - static drop, worst rail
     - 0.017%
     - 0.134%
     - 0.134% (VSS; VDD 0.121%)
   * - power, workload
     - 14.19 mW
     - 61.85 mW
     - 61.87 mW
   * - cells after synthesis
     - 30,539
     - 5,004
     - 5,132
   * - DRC, LVS
     - clean
     - clean
     - clean

The ECO level's frozen check found 0 changes to ports, pins, pin order,
outline, placement and clock tree beyond its except list, and no except
entry without a change; its goals read 0 cells moved (at most 0), 413 cells
added (at most 796) and 1,206 nets rerouted (at most 1,592). Its survivors
are the top's 5, 10, 23 and 28 over all modules, and 92, 99 and 107 in
control logic; 99 is the formatter's, argued equivalent in the testbench
notes (section Release 1.1 collision cases). The hand-off views were built
from these runs, and the checkout had no uncommitted change.

Testbench time of the ECO level
-------------------------------

The plan review's E5 asks for the ECO level's bench to stay at least 4 s
under the 40-second budget in a whole run alone on the host. It did not:
the release run read 39.9 s, 0.1 s under the budget, with nothing else on
the host. The same bench, save the ``fuse`` run's 20 us of collision cases,
read 29.0 s in the release top's run half an hour earlier. The runs' own
wall times show where the difference lies:

.. code-block:: text

   run                     bira_top   bira_top_eco
   test=cases                 6.09        9.36
   test=tables,seed=4         2.67        4.56
   test=fuse                  1.75        4.12
   test=tables,seed=3         2.49        3.93
   test=workload              1.50        2.93
   (12 runs together)        28.8        39.9

The ``cases`` and ``tables`` runs do not change with the patch, yet took
half as long again. The sign-off command runs the bench beside its other
checks (gate-level simulation, equivalence, LVS, DRC at 6 jobs), so the
figure follows their load even with the host otherwise idle. A run of the
ECO level's ``lock``, ``design`` and ``bench`` checks alone on the same
checkout, right after the release call, read 36.5 s (``--only``, its own
output folder; ``cases`` 6.99 s, ``directed`` 4.70 s, ``fuse`` 2.91 s), so
the bench's twelve runs also slow each other at 6 jobs. Over the runs of
this bench so far the figure has ranged from 26.7 s to 39.9 s. E5 stays
open: no whole run alone has shown the 4 s margin, and meeting it reliably
needs the existing runs made shorter, which this release does not do.

After the release
-----------------

The commit after this record's first version changes one figure of the
ECO level's bench (``eco/tb.patch``): round 2 of the collision cases now
plans two collisions, as its cases make, instead of three (testbench notes,
section Release 1.1 collision cases). The ``fuse`` run on the release 1.0
RTL still fails, now with 14 errors, one more from that round's lower
bound. The ECO level's function checks on the working tree with that patch
(``--only lock,design,bench,coverage,mutants``, own output folder, nothing
else running) passed: bench 30.2 s, coverage 99.45% of lines and 98.96% of
branches, mutants 26 of 30 and 17 of 20 with the survivors above. The
release runs above were made with the earlier bench; the layout, the RTL
and the constraints are unchanged.

A make signoff from a clean checkout
------------------------------------

``make signoff`` on a clean clone of ab88a3d, with its own empty build
folder and home folder and nothing else running, rebuilt both levels and
gave:

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 14.74 s; Property proved.
   SIGNOFF PASS bira_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   FAIL  design       2 of 4 items passed, 0 s
           fail files: 25 named files do not exist: build/eco/src/rtl/common/bira_clock_gate.sv, ...
   ERROR bench        0 of 1 items passed, 0 s

The ECO level's configuration reads the patched copy under ``build/eco/src``,
but ``make eco`` makes only its own copy (``build/eco_flow/src``), and in
``make signoff`` the own checks that make the first one come after the ECO
level's sign-off run. The working build and the release checkout already
had that copy from earlier targets, so the fault did not show there. The
run was stopped in the ECO level's layout checks, whose verdict could no
longer change. ``make signoff`` and ``make release`` now make the copy
ahead of the ECO level's run; on the same clone ``make eco-src`` and the
level's ``lock``, ``design`` and ``bench`` checks then passed (bench 76 s of
check time). ``runs/signoff.csv`` was unchanged by the two ``--record``
runs.

The whole make signoff with the fix
-----------------------------------

``make signoff`` on a clean clone of cfb979c (the fix above), with an empty
build folder and home folder and nothing else on the host, at the pinned 6
sign-off cores. The lock that this run compared was one that holds only the
two limits files as they stood at release 1.1, which equal
``signoff/bira_engine.limits.toml`` and ``signoff/bira_top.limits.toml`` of
that commit. The current lock also holds the release 1.1 testbench, which
``tb/`` of cfb979c does not match, because there the change is still a
patch. The target exited 0 after 1 h 50 min:

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 16.74 s; Property proved.
   SIGNOFF PASS bira_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   SIGNOFF PASS bira_top_eco: 31 passed; not applicable: rebuilt, faults, record
   column-check: exit 0 in 18 s
   FLOORPLAN CHECK PASS   (engine, release 1.0 top, ECO top)
   SCAN PASS              (engine, release 1.0 top, ECO top)
   XPROP PASS             (RTL and netlist, release 1.0 and patched copy)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (both tops)
   strict antenna deck: 31 rules, 0 markers   (both tops)
   handoff: release 1.0, 67 files; handoff: release 1.1, 67 files

.. list-table::
   :header-rows: 1

   * - Level
     - Setup (ns)
     - Hold (ns)
     - Mutants, all / control
     - Bench (s)
   * - ``bira_engine``
     - +0.571
     - +0.130
     - 26 of 30 / 19 of 20
     - 32.6
   * - ``bira_top``
     - +0.697
     - +0.139
     - 26 of 30 / 17 of 20
     - 36.3
   * - ``bira_top_eco``
     - +0.699
     - +0.143
     - 26 of 30 / 17 of 20
     - 32.2

The engine proved mutant 26 in this run, so its ``tool:`` row only printed
its note. The figures equal those of the release runs, and
``runs/signoff.csv`` was left unchanged by the three ``--record`` runs. The
ECO level's bench read 32.2 s, within the 4 s margin of E5 in this run, but
the release run of d89a9f2 read 39.9 s, so E5 stays open.

What stays open
---------------

- E5, above: the ECO level's bench at 39.9 s in its release run.
- The engine's mutant item stays a ``tool:`` row in ``signoff/pending``:
  the first release call left mutant 26 undecided, the second proved it
  (13.0 s of CPU). ``make column-check`` stands in, and passed in the
  release call.
- The weaknesses listed in the README: mutant scores at the least that 85%
  allows, no bench case with two collisions in one bank visit, F3 and F8
  not tested, the collision cases tuned to the release latencies, the except
  list naming generated cells, the fixed 0.1 ns hold margin and the engine's
  area against its first estimate.
