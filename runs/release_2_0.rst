Release 2.0
===========

Release 2.0 is the release 1.1 function, merged into the sources, closed at
8.00 ns (125 MHz) at both levels on the release 1.0 floorplan. The layout
is the second one of the run record "Closure at 8.00 ns" (commit 113e37a).
This record gives the runs from a clean checkout of that commit, on which
release 2.0 is declared.

.. image:: bira_top_2_0.png
   :width: 60%

How the runs were made
----------------------

A clean clone of 113e37a beside the project's lock (the two limits files and
the locked testbench), with its own empty build folder and an empty home
folder, on a host with 15 cores and 47 GB and no other job running. The
sign-off command ran at the pinned 6 cores. ``make signoff`` rebuilt both
levels from the sources; their final DEFs had the same checksums as those of
the working build behind the closure record.

make signoff
------------

The target exited 0 after 1 h 15 min:

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 17.58 s; Property proved.
   SIGNOFF PASS bira_top: 30 passed; not applicable: frozen, rebuilt, faults, record
   column-check: exit 0 in 24 s
   FLOORPLAN CHECK PASS   (engine at 51.9% start utilization, top, top's final DEF)
   SCAN PASS              (engine 2 chains; top 8 chains, 31050 scan flops)
   XPROP PASS             (RTL and netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.00 ns)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.51 ns)
   strict antenna deck: 31 rules, 0 markers
   handoff: release 2.0, 67 files in build/handoff

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bira_engine``
     - ``bira_top``
   * - ``period_ns``
     - 8.0
     - 8.0
   * - setup / hold slack (ns)
     - +0.250 / +0.130
     - +0.289 / +0.090
   * - synthesized cells
     - 30,668
     - 5,145
   * - power at 8.00 ns (mW)
     - 14.91
     - 65.30
   * - static IR drop
     - 0.018%
     - 0.151%
   * - testbench time (s)
     - 35.6
     - 30.7
   * - coverage, lines / branches
     - 99.40% / 99.32%
     - 99.45% / 98.96%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
   * - abort / analysis latency (cycles, at most)
     - 9 / 506
     - 9 / 506

Both goals on ``period_ns`` (at most 8.0) and the engine's goal on
synthesized cells (at most 34,000) passed. Flat timing of the four engines
in place reads least setup +0.259 ns and hold +0.097 ns at 8.00 ns, and
+0.769 ns and +0.097 ns at 8.51 ns. The ``--record`` runs wrote the 2.0
figures into ``runs/signoff.csv``, which was committed after the run
(a8d3d17). Because of that file the hand-off's manifest marks the tree as
having uncommitted changes.

make release
------------

``make release`` on the same checkout, straight after, exited 0 after
57 min:

.. code-block:: text

   SIGNOFF PASS bira_engine: 31 passed; not applicable: frozen, rebuilt, levels
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 15.87 s; Property proved.
   SIGNOFF PASS bira_top: 31 passed; not applicable: frozen, rebuilt, faults
   column-check: exit 0 in 18 s
   handoff: release 2.0, 67 files in build/handoff
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top PASS

Both runs carried the release bars and compared their figures with the
2.0 ``runs/signoff.csv`` (``record``, 17 of 17 items at each level), with
``period_ns`` 8.0 at both. Testbench time was 36.8 s at the engine and
29.1 s at the top, and the mutant scores were those of ``make signoff``.
The hand-off's ``RELEASE`` file reads:

.. code-block:: text

   Limestone-BIRA release 2.0
   levels: bira_engine PASS, bira_top PASS
   clk period: bira_engine 8.00 ns, bira_top 8.00 ns
   commit: 113e37a5bb0fa08bf21694761a195b5b14c4324e with uncommitted changes

The clock line is new in release 2.0. On a copy of the sign-off reports
with ``period_ns`` taken out of the top's report, ``make handoff``'s script
stopped with "no period_ns figure" and wrote no folder.

The uncommitted change is ``runs/signoff.csv`` as the ``make signoff``
run wrote it, the file that was then committed in a8d3d17. Release 2.0 is
declared on 113e37a.

What stays open
---------------

- The engine's mutant item stays a ``tool:`` row in ``signoff/pending``.
  This run proved mutant 26 (17.6 s of CPU), so the row only printed its
  note. ``make column-check`` stands in.
- E5 (4 s of testbench time margin) stays open: the bench is locked for this
  release. It read 35.6 s at the engine and 30.7 s at the top in this run.
- F3 and F8 stay untested, no bench case makes two collisions in one bank
  visit, and mutant scores sit at 26 of 30, the least that 85% allows.
