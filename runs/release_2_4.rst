Release 2.4
===========

Release 2.4 mends the result order of overrun banks, so that every bank,
one that waits behind any number of owed overrun results included, is in
the solution store within the 2,000 cycles of the interface page. Both
levels were rebuilt from the sources at the same period, floorplan and
workload, and the routed ECO stage gained one repair for the top. ``make
signoff`` from a clean checkout of ef98d2d gave SIGNOFF PASS at the engine
and SIGNOFF OPEN at the top, on its mutant item. A later bench case for the
top's surviving mutant 6 (5e65edb) brings that item to 26 of 30 in the
top's function checks. This record gives the fault, the mends, the runs and
what stays open.

Fault and mends
---------------

The release 2.3 order sent every owed overrun result ahead of the next
analysis result. With all four engines sending, each overrun result takes
its engine's port for up to 48 cycles, so a bank that waited in the other
log behind 30 owed overrun results was stored more than 2,000 cycles after
its last record (review row K1). The mends (95c094b, 1691b18):

1. Owed overrun results go out whenever the result unit has nothing else to
   send, also while an analysis runs. While any is owed, an analysis result
   is collected once eight overrun results have been sent since the
   previous one (``OVERRUN_SHARE``), so after a long analysis it waits only
   for the one in flight.
2. Owed banks are sent in round-robin order of their numbers (K2), not
   lowest first.
3. An overrun test that ends while an earlier test of its bank waits in a
   log, or is analyzed and its first beat is not formed, takes over that
   test's result, and a bank that opens in a log clears its owed bit, so a
   bank's results leave in the order of its tests (K4).
4. The analyzed log stays taken while a bank waits in the other log, until
   that bank's analysis starts, so no bank waits behind two analyses (K3).
5. ``STATUS`` shows an engine busy while any overrun result is owed (K5).

The specification's cycle budgets derive about 1,800 cycles for a waiting
bank with any number of owed overrun results and 1,776 cycles for an owed
overrun result, with all four engines sending. The engine gained 181
synthesized cells (31,216 to 31,397).

Each new bench case failed on the 2.3 RTL (a copy of the bench on 2f50ff7's
RTL; the second excerpt is the overrun storm with the owed overrun case left
out, whose failures stop the run early):

.. code-block:: text

   ERROR cycle 11247: q0 bank 1: analysis took 2130 cycles, closed behind another bank
   bira_tb: owed overrun case q0: bank 0 final 611 cycles after its close, bank 1 2130, last overrun bank 2174
   ERROR: tb/bira_latency_check.sv:70: bira_tb.dut.u_eng0.u_ctrl.u_latency_check: overrun bank 22 owed for more than 1952 cycles
   ERROR: tb/bira_latency_check.sv:76: bira_tb.dut.u_eng0.u_ctrl.u_latency_check: a bank has waited in log 1 for more than 1952 cycles
   ERROR cycle 9497: q0 bank 5: status 2, expected 5                  (held log case)
   ERROR cycle 11881: overrun after waiting case: final status 2, the overrun test's is 5

The same cases on the 2.4 RTL: bank 1 of the owed overrun case read final
1,072 to 1,112 cycles after its close and the last overrun bank 1,540 to
1,652 (348fbec), and the latency check's longest overrun wait was 1,680
cycles (0be3e14).

Layout
------

The RTL change moved the top's placement, and one clock branch of quadrant
3's second stream stage gate (``clknet_2_0__f__00115_``, driving two leaf
inverters 450 um north of the others in the vertical channel) was routed
5,299 um round the die's northwest by global routing. The first sign-off run
read 1.44 ns of slew at those leaf inverters (limit 0.75 ns) and 173 ps at
their registers' clock pins (limit 150 ps at the typical corner). The
channel there was the die's tightest area (117% of what detailed routing
can fill at 1353 to 1382 um by 1512 to 1541 um), and the release 2.3 top
had the same congestion. Routed again on its own, incrementally, the net
took the direct way. So the routed ECO stage (``flow/common/hold_eco.tcl``,
6685317) now routes again, with the hold repair's nets, every clock net
whose wire is over three times its pins' half perimeter and over 300 um.
The engine has no such net; in the top it found this one:

.. code-block:: text

   Clock net clknet_2_0__f__00115_ detoured: 5299.1 um of wire for 500.1 um between its pins
   1 clock nets detoured
   Clock net clknet_2_0__f__00115_ routed again: 653.9 um

.. image:: bira_engine_2_4.png
   :width: 45%

.. image:: bira_top_2_4.png
   :width: 50%

.. image:: bira_top_channel_2_4.png
   :width: 12%

The routed 2.4 engine (1319.04 x 1455.30 um) and top, and the top's
vertical channel from 1340 to 1470 um by 1470 to 1990 um, where the branch
now runs (``scripts/routed_picture.tcl``, the last with ``AREA``).

Runs
----

Every run below is a clean clone with its own empty build folder and an
empty home folder, beside the project's lock, on a host with 15 cores and
47 GB; the sign-off command ran at the pinned 6 cores.

1. ``make signoff`` of 0f199e0 (00:16 UTC). The engine read FAIL on its
   fault item: every ``make column-check`` run ended with the new latency
   check's summary line after ``BENCH PASS``, which the check requires last
   (mended in 9e12369). The top read FAIL on the clock slew above. The run
   was stopped during the top's mutants, and its workers, still running,
   wrote into the next run's folder.
2. ``make signoff`` of 1c93b84 (01:16). Engine SIGNOFF PASS; the top's run
   refused the folder that the stopped run's workers had written.
3. ``make signoff`` of 1c93b84 again (01:57 to 03:15, exit 0). Engine PASS;
   top OPEN on mutants, 25 of 30 with survivors 5, 6, 10, 24 and 29 (the
   store mutant 18 set aside this time) and 16 of 20 in control logic
   (survivors 92, 99, 105 and 107). Testbench time: engine 39.2 s, top
   40.0 s. This run led to the owed wrap and second log cases (for 6 and
   105) and to the storm at spares 1 alone (0be3e14).
4. ``make signoff`` of ef98d2d (03:21 to 04:45, exit 0), with CI running
   beside it at low priority, results below.
5. CI (``.ci/run``) of ef98d2d, beside run 4 at low priority: 15 passed, 0
   failed, 25.3 min. Its top function step read OPEN at 25 of 30, mutant 6
   surviving again: that mutant gives bank 23 the pick in ``u_eng2``'s
   wrapping search, which the wrap case does not see. The owed order rounds
   (5e65edb) store owed banks 23 and 3 below the pointer and fail on a copy
   of the RTL with that change.
6. ``make function-top`` and ``make function-engine`` of 5e65edb: the top's
   mutants 26 of 30 (survivors 5, 10, 24 and 29) and 17 of 20 (92, 99 and
   107), PASS; the engine's 26 of 30 and 18 of 20, PASS.

Run 4:

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread25.log: CPU limit 23 s, last stage 'pdr', last time 2.74 s; Property proved.
   SIGNOFF OPEN bira_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record
     fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent) [open: tool: ...]
     note: survivor 6 (all): rtl/engine/bira_ctrl.sv:457: the value after 'if (ovr_owed[bit_index] && !found) begin' stuck at 0 in '!found', in the logic of u_eng2.u_ctrl.ovr_bank
     note: survivor 18 (all): rtl/common/bira_sram_1p512x32.sv:18: '~we' stuck at 1, in the logic of u_store.dout
   column-check: exit 0 in 27 s
   FLOORPLAN CHECK PASS   (engine, placed top, final top)
   SCAN PASS              (engine, top)
   XPROP PASS             (RTL and netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.00 ns)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.51 ns)
   Power breakdown of bira_engine: power_mw 10.359 in the run's report, 10.359 summed here
   Power breakdown of bira_top: power_mw 46.917 in the run's report, 46.917 summed here
   strict antenna deck: 31 rules, 0 markers
   handoff: release 2.4, 67 files in build/handoff, commit ef98d2d... with uncommitted changes
   handoff: sign-off of bira_engine PASS
   handoff: sign-off of bira_top OPEN

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bira_engine`` 2.3
     - ``bira_engine`` 2.4
     - ``bira_top`` 2.3
     - ``bira_top`` 2.4
   * - power_mw
     - 10.261
     - 10.359
     - 46.557
     - 46.917
   * - workload_ns
     - 57,484
     - 57,484
     - 57,484
     - 57,484
   * - setup / hold at sign-off (ns)
     - +0.367 / +0.125
     - +0.470 / +0.138
     - +0.187 / +0.110
     - +0.259 / +0.139
   * - static IR drop
     - 0.022%
     - 0.018%
     - 0.117%
     - 0.106%
   * - synthesized cells
     - 31,216
     - 31,397
     - 5,128
     - 5,128
   * - testbench time (s)
     - 36.5
     - 40.9
     - 29.3
     - 44.7
   * - lines / branches covered
     - 99.41 / 99.33%
     - 99.01 / 98.47%
     - 99.61 / 99.18%
     - 99.33 / 98.64%
   * - mutants, all / control
     - 26 / 18 of 30 / 20
     - 26 / 18 of 30 / 20
     - 25 / 17 of 30 / 20
     - 24 / 17 of 30 / 20 (26 / 17 in the function checks of 5e65edb)
   * - abort / analysis cycles, worst of the runs
     - 9 / 1,691
     - 9 / 1,691
     - 9 / 1,691
     - 9 / 1,691

The 2.3 columns are the ``make signoff`` run of 2f50ff7 (run record
"Release 2.3"). The workload run and its stimulus are unchanged, and
workload_ns is 57,484 ns at both levels, so the power figures compare.
Flat timing of the 2.4 top at 8.00 ns reads +0.245 ns of setup and +0.081
ns of hold (fast corner, the reset removal path into ``u_seq``), against
+0.152 and +0.020 ns in 2.3, and +0.755 ns of setup at 8.51 ns; the budget
check passes at both periods. The engine's mean register arrival is 1.366
ns at the slow corner (1.571 ns in 2.3), and the engine registers see the
edge 2.181 to 2.213 ns after the top's ``clk`` pin (integration notes,
Clocks). The uncommitted change of the hand-off is ``runs/signoff.csv``,
which the ``--record`` runs wrote and which was committed with this record.

Testbench time
--------------

The engine's bench time in the sign-off command rose from 36.5 s (2.3) to
40.9 s in run 4, over the 36 s grade and the specification's 40 s. The
new cases add about 10,000 cycles to the ``overrun`` run, most of them with
all four engines busy, and its run took 6.3 s of the twelve runs' 39.7 s in
a sequential replay of the command's runs on 1c93b84. Run 4 shared the host
with CI, at low priority, and the figure moves by several seconds between
runs; the top's own figure was 44.7 s.

Open
----

- Release 2.4 is not declared: no whole top run was made on 5e65edb, and
  run 4's top verdict is OPEN. The top's mutant item keeps its ``tool:``
  row, since the command sets mutant 18 aside in some runs and leaves it
  undecided in others.
- The engine's testbench time is over the specification's 40 s.
- No bench case drives two eight-pass banks back to back behind owed
  overrun results, the specification's worst waiting case (about 1,800
  cycles). A probe run, not in the bench, measured 1,673 cycles from the
  waiting bank's close to its result's last beat at the engine.
- ``STATUS`` busy while results are owed is not tested (review row K5).
- The random runs open no overrun bank.
