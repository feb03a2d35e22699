Release 2.1
===========

Release 2.1 is the release 2.0 design with a testbench that builds the
fuse image's stated cases that no earlier case showed (review rows F3 and
F8, and a visit with two collisions, F2 and E3) and holds each level's bench
time to 36 s (E5). The RTL, constraints, floorplan and flow are those of
release 2.0 (113e37a). This record gives the runs from a clean checkout of
ca10d38, on which release 2.1 is declared.

.. image:: bira_top_2_0.png
   :width: 60%

The layout is release 2.0's, rebuilt (picture of run record "Closure at
8.00 ns").

What changed
------------

- ``fuse`` run (testbench notes, section Release 2.1 cases): the second
  overflowing image is taken with a bank of quadrant 3 in analysis and
  another open (F8); a fourth collision round builds a visit with two
  collisions; a last case stores three results of one bank in the order 1,
  3, 2 (F3). The run simulates 99 us instead of 86 us, and the bench keeps
  its twelve runs (2b075d8, ca10d38).
- Bench model: a bank whose last test is overrun may end with the result of
  the test of the same bank that waited when the overrun test opened, as
  the interface page allows; nothing else is accepted (2b075d8).
- Formatter collision check (``tb/bira_fmt_check.sv``), bound into the
  formatter in ``make column-check``: a third collision in one visit fails
  any run, and a ``fuse`` run with no visit of two collisions fails. The
  fault ``formatter_rereads_early`` of the top's configuration plants a
  formatter that rereads without waiting for the window, and the command's
  ``faults`` check requires the check's message (2b075d8).
- Interface page, section Whole banks: when an engine sends an overrun
  result (9b87a3c).
- ``make handoff`` names release 2.1 (941573c).

How the runs were made
----------------------

A clean clone of ca10d38 beside the project's lock, which holds the two
limits files only, with its own empty build folder and an empty home
folder, on a host with 15 cores and 47 GB and no other job running. The
sign-off command ran at the pinned 6 cores.

make signoff
------------

The target exited 0 after 1 h 02 min (04:10 to 05:12 UTC):

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 12.40 s; Property proved.
   SIGNOFF PASS bira_top: 31 passed; not applicable: frozen, rebuilt, record
   column-check: exit 0 in 16 s
   FLOORPLAN CHECK PASS   (engine, top, top's final DEF)
   SCAN PASS              (engine, top)
   XPROP PASS             (RTL and netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.00 ns)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.51 ns)
   strict antenna deck: 31 rules, 0 markers
   handoff: release 2.1, 67 files in build/handoff, commit ca10d388316ac0b1948dd72161db22499ad7bf22

The top's run now counts 31 checks: its ``faults`` check planted the
formatter fault and passed (the command exited 2 and printed the collision
check's message). Both final DEFs have the checksums of release 2.0's
(engine ``76878894...f4479057``, top ``e422ca5a...8ba7ba9``), so the layout
is release 2.0's, bit for bit, and so are its timing, power and drop.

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
     - 0.018% (release run)
     - 0.151%
   * - testbench time (s)
     - 28.9
     - 27.3
   * - coverage, lines / branches
     - 99.40% / 99.32%
     - 99.61% / 99.17%
   * - mutants, all / control
     - 26 of 30 / 19 of 20
     - 26 of 30 / 17 of 20
   * - abort / analysis latency (cycles, at most)
     - 9 / 506
     - 9 / 506

The top's coverage rose from 99.45% / 98.96%: the images of the
two-collision round hold no line, so the formatter's drain meets an empty
batch (``bira_fmt.sv`` line 328), which no image reached before. The ``--record`` runs left ``runs/signoff.csv``
as it was.

Mutants. The scores and survivors are those of release 2.0 at both levels:
no survivor died with the new cases, and the survivors' arguments in the
testbench notes stand. The engine's run proved mutant 26 (12.4 s of CPU),
so its ``tool:`` row only printed its note.

Bench time
----------

Wall time of each run as the command reports it, in seconds. "Before" is
release 2.0's release run of 113e37a (its ``make signoff`` run, 35.6 s and
30.7 s, kept no per-run logs), "after" the ``make signoff`` run above and
the release run below.

.. list-table::
   :header-rows: 1

   * - Run
     - engine before
     - engine after
     - engine, release run
     - top before
     - top after
     - top, release run
   * - ``+test=registers +phase=0``
     - 0.64
     - 0.83
     - 0.77
     - 1.11
     - 0.68
     - 1.12
   * - ``+test=directed +phase=1``
     - 4.57
     - 3.31
     - 3.09
     - 2.99
     - 2.82
     - 3.03
   * - ``+test=abort +phase=0``
     - 0.49
     - 0.38
     - 0.75
     - 0.65
     - 0.33
     - 0.34
   * - ``+test=overrun +phase=1``
     - 3.23
     - 2.05
     - 3.40
     - 2.37
     - 2.18
     - 2.57
   * - ``+test=resets +phase=0``
     - 3.93
     - 2.60
     - 3.03
     - 2.89
     - 2.50
     - 2.60
   * - ``+test=random +seed=1 +phase=1``
     - 2.08
     - 1.74
     - 2.17
     - 1.32
     - 1.83
     - 1.65
   * - ``+test=random +seed=2 +phase=0``
     - 2.48
     - 1.51
     - 1.51
     - 1.68
     - 1.41
     - 1.29
   * - ``+test=fuse +phase=1``
     - 2.71
     - 2.71
     - 3.27
     - 2.47
     - 2.39
     - 3.27
   * - ``+test=workload +phase=0``
     - 1.69
     - 1.91
     - 2.15
     - 1.60
     - 1.52
     - 1.70
   * - ``+test=tables +seed=3 +phase=1``
     - 3.10
     - 2.60
     - 2.54
     - 2.47
     - 2.47
     - 2.68
   * - ``+test=tables +seed=4 +phase=0``
     - 3.21
     - 2.52
     - 3.22
     - 2.58
     - 2.89
     - 4.32
   * - ``+test=cases``
     - 8.71
     - 6.72
     - 8.29
     - 7.00
     - 6.25
     - 6.92
   * - sum (the command's figure)
     - 36.8
     - 28.9
     - 34.2
     - 29.1
     - 27.3
     - 31.5

Both levels are within the 36 s of review row E5 in this ``make signoff``
run (28.9 s and 27.3 s) and in the release run (34.2 s and 31.5 s). The
``make signoff`` run's engine report was replaced by the release run's, so
the engine's drop is given from the release run, on the same DEF. Three attempts to shorten the runs before it, and why none is kept,
are in the testbench notes (section Release 2.1 cases, Bench time); the
bench that ran here is the unshortened one.

make release
------------

``make release`` on the same checkout, straight after, exited 0 after
55 min (05:18 to 06:13 UTC):

.. code-block:: text

   SIGNOFF PASS bira_engine: 31 passed; not applicable: frozen, rebuilt, levels
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 13.10 s; Property proved.
   SIGNOFF PASS bira_top: 32 passed; not applicable: frozen, rebuilt
   column-check: exit 0 in 19 s
   handoff: release 2.1, 67 files in build/handoff, commit ca10d388316ac0b1948dd72161db22499ad7bf22
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top PASS

Both runs carried the release bars and compared their figures with
``runs/signoff.csv`` (``record``, 17 of 17 items at each level), with
``period_ns`` 8.0 at both, the mutant scores of ``make signoff`` and the
top's ``faults`` check passing again. The hand-off's ``RELEASE`` file reads:

.. code-block:: text

   Limestone-BIRA release 2.1
   levels: bira_engine PASS, bira_top PASS
   clk period: bira_engine 8.00 ns, bira_top 8.00 ns
   commit: ca10d388316ac0b1948dd72161db22499ad7bf22

The work tree stayed clean through both targets, since the ``--record``
runs wrote the figures that ``runs/signoff.csv`` already held. Release 2.1
is declared on ca10d38.

What stays open
---------------

- The engine's mutant item stays a ``tool:`` row in ``signoff/pending``.
  Both runs here proved mutant 26; ``make column-check`` stands in.
- Mutant scores sit at 26 of 30, the least that 85% allows, with the same
  survivors as before.
- The two-collision case rests on two design latencies that the interface
  page does not give (the record-to-result latency and the overrun result's
  15-cycle follow-on), and its port-level lower bound of 17 cycles is not a
  proof alone; the formatter collision check, in the project's own runs
  only, holds the count.
- The bench time moves by several seconds between runs of the same bench;
  the top read 36.2 s in a ``--only`` run alone on the host (testbench
  notes, section Release 2.1 cases, Bench time).
