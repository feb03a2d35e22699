First whole sign-off of both levels
===================================

Both levels were built by ``make route-top`` on commit 48fde6e and run
through the sign-off command, the engine whole and then the top. The figures
of these runs are in ``runs/signoff.csv`` (written with ``--record``).

Engine
------

The whole run passes every check but the mutant score over all modules,
which stands in ``signoff/pending``:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 41 s
   PASS  slack        42 of 42 items passed, 84 s
   PASS  equiv        6 of 6 items passed, 117 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  routing      6 of 6 items passed, 438 s
   PASS  lvs          11 of 11 items passed, 502 s
   PASS  gatesim      24 of 24 items passed, 543 s
   PASS  ir           2 of 2 items passed, 634 s
   OPEN  mutants      1 of 2 items passed, 873 s
   PASS  drc          3 of 3 items passed, 1267 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF OPEN bira_engine (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt,
     levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.560 ns
   * - hold slack, fast corner
     - +0.066 ns
   * - static IR drop, 840 feed points a net
     - 0.018%
   * - power (testbench workload, typical corner)
     - 13.84 mW
   * - die area
     - 1,919,599 um2 (1319.04 x 1455.30 um)
   * - utilization after routing
     - 56.8%
   * - clock latency (mean register arrival, slow) and skew
     - 1.474 ns, 0.186 ns
   * - DRC markers, router violations
     - 0, 0
   * - coverage, lines and branches
     - 99.4%, 99.3%
   * - mutants over all modules, control logic
     - 83.3% (25 of 30), 85% (17 of 20)
   * - largest abort and analysis latency in the testbench
     - 9 and 487 cycles

Top
---

The first whole run of the top on this layout passed every check up to the
decks, and was stopped during the design rule check:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 28 s
   PASS  slack        48 of 48 items passed, 67 s
   PASS  electrical   19 of 19 items passed, 68 s
   PASS  rtl          6 of 6 items passed, 172 s
   PASS  routing      6 of 6 items passed, 255 s
   PASS  gatesim      24 of 24 items passed, 487 s
   PASS  ir           2 of 2 items passed, 572 s
   PASS  coverage     3 of 3 items passed, 610 s
   ERROR lvs          12 of 13 items passed, 786 s
   error inside/bira_engine: nothing shows that this macro is clean: give its SPICE as netlist, or give its 
   OPEN  mutants      1 of 2 items passed, 2451 s
   fail all: 73.333 % (at least 85), 22 of 30 caught (0 others proved equivalent); see /var/cache/bira-build

The LVS item ``inside/bira_engine`` needs an engine run that passed DRC and
LVS on the same GDS file. The engine had been laid out again after its
previous run, which rewrote its GDS, so we ran the engine whole again (above)
and then every check of the top but the mutant draw:

.. code-block:: text

   PASS  lvs          12 of 12 items passed, 770 s
   PASS  drc          3 of 3 items passed, 1554 s
   OPEN  levels       0 of 1 items passed, 0 s
   fail bira_engine: build/signoff/bira_engine/report.json says OPEN [open: listed at the block's level]
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF PARTIAL bira_top (not signed off): 28 passed; open: levels; not applicable: frozen, rebuilt,
     faults, record; not run: mutants

That run passed every check, with ``levels`` open because the engine is open
on its mutants. A whole run of the top followed on the same layout, in 25
minutes, and is the one that ``runs/signoff.csv`` records:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 11 s
   PASS  rtl          6 of 6 items passed, 22 s
   PASS  electrical   19 of 19 items passed, 25 s
   PASS  slack        48 of 48 items passed, 26 s
   PASS  bench        15 of 15 items passed, 171 s
   PASS  gatesim      24 of 24 items passed, 228 s
   PASS  routing      6 of 6 items passed, 240 s
   PASS  ir           2 of 2 items passed, 485 s
   PASS  coverage     3 of 3 items passed, 575 s
   PASS  lvs          12 of 12 items passed, 716 s
   OPEN  mutants      1 of 2 items passed, 1390 s
   fail all: 76.667 % (at least 85), 23 of 30 caught (1 others proved equivalent, 1 set aside); see /var/cac
   PASS  drc          3 of 3 items passed, 1501 s
   OPEN  levels       0 of 1 items passed, 0 s
   fail bira_engine: build/signoff/bira_engine/report.json says OPEN [open: listed at the block's level]
   PASS  goals        4 of 4 items passed, 0 s
   SIGNOFF OPEN bira_top (not signed off): 28 passed; open: mutants, levels; not applicable: frozen, re
     built, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, slow corner
     - +0.688 ns
   * - hold slack, fast corner
     - +0.018 ns
   * - static IR drop, 62 feed points a net on the west and east edges
     - 0.635%
   * - power (testbench workload, typical corner), four engines included
     - 60.68 mW
   * - die area
     - 11,639,739 um2 (3888.00 x 2993.76 um)
   * - utilization (cells, engines and memories in the core)
     - 69.3%
   * - cells of all levels
     - 121,223
   * - DRC markers, router violations
     - 0, 0
   * - coverage, lines and branches
     - 99.4%, 98.9%
   * - largest abort and analysis latency in the testbench
     - 9 and 487 cycles

.. image:: bira_engine_routed.png

The routed engine without its supply grid: the two fail logs at the north
edge, the row counter at the southwest corner, and the matrix, matching and
cover logic between them.

.. image:: bira_top_routed.png

The routed top, from the same layout.

What failed or was not checked
------------------------------

- Mutants over all modules miss the 85% bar at both levels (engine 25 of 30,
  top 22 or 23 of 30). The top's count depends on whether the store's
  write-enable mutant is set aside, which differed between the two whole
  runs. Each survivor is listed with its reason in ``signoff/pending`` and
  the testbench notes.
- ``levels`` at the top stays open while the engine is open.
- The top's hold slack at sign-off is +0.018 ns, against a repair margin of
  0.15 ns in the flow; detailed routing takes most of that margin.
