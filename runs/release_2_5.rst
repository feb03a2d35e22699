Release 2.5
===========

Release 2.5 mends two ways in which a bank could still pass the 2,000
cycles of the interface page on release 2.4: an analysis result that waited
for eight overrun results however long its analysis had run, and a bank that
took the log freed by an analysis's passes and waited behind two analyses.
Both levels were rebuilt from the sources at the same period, floorplan and
workload. This record gives the faults, the mends, the runs and what stays
open.

Faults and mends
----------------

1. Analysis result spacing (review row L1, d0b7a25). While overrun banks
   were owed, release 2.4 collected a finished analysis only once eight
   overrun results had started since the previous analysis result. Overrun
   banks that closed late in a long analysis left that count at 0 to 3
   when it ended, so its result waited up to eight slots of 48 cycles, and
   a bank waiting behind it paid this twice. The count is replaced by a
   spacing: while banks are owed, an analysis result is collected no
   sooner than 384 cycles (8 slots) after the previous one
   (``ANALYSIS_SPACING``, a 9-bit down counter in ``u_result``). A long
   analysis is collected at once; an owed overrun result meets at most five
   analysis results in its wait and ends within 38 slots (1,824 cycles) of
   its bank's close.
2. One bank ahead (L2, d0b7a25). Release 2.4 freed the analyzed log at the
   end of its passes unless the other log waited at that moment. When the
   next bank was still streaming then, a third bank could open in the freed
   log and wait for the rest of the first analysis, all of the second and
   its own. The log is now always freed at the end of the passes, and a
   bank takes a free log only while at most one bank is ahead of it: with a
   bank analyzed (``ana_start`` to the last beat of its result,
   ``ana_running`` in ``u_ctrl``) and another waiting, a bank that opens is
   overrun. The held-log flag ``release_due`` is gone.
3. Result latency check (L3, 730ed4e). The bench's check bound into bank
   control took a new analysis's start before the previous one's end when
   both came in one cycle, and so lost the analysis of a bank that started
   in the cycle after the previous result's last beat.

The specification's cycle budgets are derived again (section Cycle
budgets): about 1,800 cycles for a waiting bank behind two long analyses
with overrun banks closing at any moment of either, about 1,450 when either
analysis is short, and 37 slots (1,776 cycles) to the start of an owed
overrun result. The interface states the overrun rule (Timing of the
analysis) and the spacing (Whole banks).

Each new bench case fails on the 2.4 RTL (the bench of 730ed4e on the RTL
of e24de8c, ``overrun`` run):

.. code-block:: text

   ERROR cycle 10705: q0 bank 3: status 2, expected 5                           (third bank case)
   ERROR cycle 16743: q0 bank 1: analysis took 2244 cycles, closed behind another bank
   bira_tb: late overrun case q0: bank 0 final 1203 cycles after its close, bank 1 2244, bank 10 1153
   bira_tb: late overrun case q3: bank 0 final 1243 cycles after its close, bank 1 2280, bank 10 1267
   ERROR: tb/bira_latency_check.sv:79: bira_tb.dut.u_eng0.u_ctrl.u_latency_check: an analysis result has not ended 1952 cycles after its bank closed

With the release 2.5 RTL (``make column-check`` of a clean checkout of
730ed4e), bank 1 of the late overrun case read final 1,700 to 1,740 cycles
after its close, bank 0 913 to 953 and bank 10 717 to 827; the latency
check's longest analysis was 1,694 cycles and its longest overrun wait
1,724 (storm). A probe with a scratch copy of the bench that moved the
first overrun burst by -500 to +60 cycles and the second by -400 to +150
(77 runs of the late case alone) gave the latency check's longest analysis
as 1,653 to 1,774 cycles. The sustained workload run is unchanged: it opens
no overrun bank, and its run reads 25,200 records in 6,300 cycles and the
same 7,186 cycles of ``clk`` on the 2.4 and 2.5 RTL.

In the first ``overrun`` run with the new cases, round 0 of the owed order
rounds, then reading three words a turn, missed the state with bank 3's
result alone (L4); the rounds now read two words in turn.

Layout
------

Both levels were rebuilt from the sources. Two faults showed in the first
runs, and each has its own fix in the flow.

- Engine clock tree (review row L6, f24fee0). With the 2.5 netlist the
  clock tree builder found no tree with skew on purpose within
  ``-max_skew`` 0.2 (the nearest passed it by 28 ps) and built a balanced
  tree that keeps to one buffer family, which by its own log adds 16% to
  the latency: 1,716.8 to 1,821.3 ps, 2,155 buffers, depth 8 to 10. Sign-off
  of that engine (run 3 below) read a mean register arrival of 1.809 ns at
  the slow corner, against the 1.4 ns that the top is balanced to, and
  11.10 mW, 0.74 mW over release 2.4, all of it in the clock tree (4.49 mW
  in clock buffers against 3.83: the 2.4 tree, with skew on purpose within
  93 ps, was built of inverters). The engine now takes ``-max_skew`` 0.25;
  the tree keeps skew on purpose within 136 ps: 1,338.0 to 1,506.4 ps,
  2,615 buffers, depth 9 to 12. Sign-off's clock figures of the final
  engine: mean arrival 1.403 ns, clock skew 0.199 ns (0.204 ns with the
  balanced tree), port registers within 0.114 ns of the mean. The top
  keeps 0.2; its tree came out balanced in every release. The builder's
  log lines of these trees are kept with the tools' log excerpts.
- ``test_mode`` slew in the top (L5, 09286d8). The top rebuilt on the new
  engine had one ``sg13g2_buf_4`` driving ``test_mode`` to ``u_eng0``,
  ``u_eng1`` and ``u_eng2`` over about 1,750 um, and sign-off's electrical
  check failed:

  .. code-block:: text

     fail slew/func/slow_1p08V_125C: 4 pins over; worst u_eng0/test_mode 0.8663 ns (at most 0.75), edge_diode_55/A 0.8645 ns (at most 0.75)

  The layout mode holds ``test_mode`` low by case analysis, and the flow's
  repair gives a constant's nets no slew, so no repair had looked at it.
  The routed ECO stage (``flow/common/hold_eco.tcl``) now repairs the nets
  of the ports in ``ECO_CASE_PORTS`` (the top's ``test_mode``) once more
  with their case analysis lifted, on the routed parasitics. In the final
  top that repair inserted 7 buffers in 4 nets (the repair before it, with
  the case analysis, found two slew violations and inserted 1 buffer); the
  worst slew at sign-off is 0.542 ns (a hold buffer's input at the slow
  corner).

The engine's synthesized cells went from 31,397 to 31,386.

.. image:: bira_engine_2_5.png
   :width: 45%

.. image:: bira_top_2_5.png
   :width: 50%

The routed 2.5 engine (1319.04 x 1455.30 um) and top
(``scripts/routed_picture.tcl``).

Runs
----

Every run below is a clean clone with its own empty build folder, beside
the project's lock, on a host with 15 cores and 47 GB; the sign-off command
ran at the pinned 6 cores, and ``make signoff`` with an empty home folder.
The partial sign-off runs named in section Layout ran in the working tree,
each with its own output folder, on layouts that the clean runs then built
again with the same result files (the final DEFs of run 5 match those of
the working tree).

1. ``make function-top`` and ``make function-engine`` of 730ed4e, side by
   side and beside a layout run of the working tree: the engine 26 of 30
   and 18 of 20, PASS; the top 25 of 30 and 17 of 20, OPEN under its
   ``tool:`` row (store mutant 18 undecided), with the survivors of release
   2.4 but for mutant 6, now caught.
2. ``make column-check`` of 730ed4e: 12 runs passed in 35 s; the figures of
   the testbench notes.
3. ``make signoff`` of 5eb6409 (06:57 UTC). Engine SIGNOFF PASS, with the
   balanced clock tree above (1.809 ns, 11.10 mW). The top's electrical
   check failed on the ``test_mode`` slew; the run was stopped during the
   top's later checks, and all its workers with it.
4. ``make signoff`` of 09286d8 (07:44), with the ECO fix; stopped during
   the engine's run once a partial sign-off of an engine built with
   ``-max_skew`` 0.25 (clock, slack, electrical and power checks, own
   output folder) read 1.403 ns and 10.51 mW.
5. ``make signoff`` of f24fee0 (07:53 to 09:08, exit 0), results below.
6. CI (``.ci/run``) of f24fee0 with an empty home folder, after run 5:
   15 passed, 0 failed, in 18.9 min; its top function step read OPEN on
   mutants (25 of 30, the store mutant 18 undecided, under its ``tool:``
   row) and its engine step PASS (26 of 30), with bench times of 40.0 s
   (engine) and 39.4 s (top).

Run 5:

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     figures: power_mw=10.511 setup_slack_ns=0.38538 hold_slack_ns=0.13029 synth_cells=31386
     mutants all: 86.667 % (at least 85), 26 of 30 caught (1 others proved equivalent, 2 set aside)
   SIGNOFF OPEN bira_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent) [open: tool: ...]
     note: survivor 18 (all): rtl/common/bira_sram_1p512x32.sv:18: '~we' stuck at 1, in the logic of u_store.dout
     figures: power_mw=47.484 setup_slack_ns=0.280047 hold_slack_ns=0.142934 synth_cells=5128
   column-check: exit 0 in 21 s
   FLOORPLAN CHECK PASS   (engine, placed top, final top)
   SCAN PASS              (engine, top)
   XPROP PASS             (RTL and netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.00 ns)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.51 ns)
   Power breakdown of bira_engine: power_mw 10.511 in the run's report, 10.511 summed here
   Power breakdown of bira_top: power_mw 47.484 in the run's report, 47.484 summed here
   strict antenna deck: 31 rules, 0 markers
   handoff: release 2.5, 67 files in build/handoff, commit f24fee0... with uncommitted changes

The uncommitted change is ``runs/signoff.csv``, which the run's
``--record`` writes; it is committed with this record.

Results of run 5, against release 2.4 (ef98d2d):

.. list-table::
   :header-rows: 1

   * - Figure
     - Engine 2.5
     - Engine 2.4
     - Top 2.5
     - Top 2.4
   * - power, workload at 8.00 ns (mW)
     - 10.51
     - 10.36
     - 47.48
     - 46.92
   * - setup / hold at sign-off (ns)
     - +0.385 / +0.130
     - +0.470 / +0.138
     - +0.280 / +0.143
     - +0.259 / +0.139
   * - synthesized cells
     - 31,386
     - 31,397
     - 5,128
     - 5,128
   * - mean clock arrival, slow (ns)
     - 1.403
     - 1.366
     - 2.820 (own registers)
     - 2.096
   * - static IR drop
     - 0.017%
     - 0.018%
     - 0.126%
     - 0.106%
   * - coverage, lines / branches
     - 99.01 / 98.48%
     - 99.01 / 98.47%
     - 99.33 / 98.65%
     - 99.33 / 98.64%
   * - mutants, all / control
     - 26/30, 18/20
     - 26/30, 18/20
     - 25/30, 17/20
     - 24/30, 17/20
   * - testbench time (s)
     - 48.4
     - 40.9
     - 37.7
     - 44.7

Flat timing (``make flat-timing``, both levels' netlists and parasitics):
setup +0.271 ns and hold +0.093 ns at 8.00 ns, setup +0.781 ns at 8.51 ns
(2.4: +0.245, +0.081 and +0.755). The analysis figure of the bench is 1,740
cycles (``bench_max_analysis_cycles``, the late overrun case), and
workload_ns is 57,484 as in every release since 2.1.

The engine's power is 0.15 mW over 2.4 (clock tree 5.10 mW against 5.02);
the top's rise is the four engines'. The testbench times vary with the load
on the host: the engine's 48.4 s was taken while a layout run and a partial
sign-off run of the working tree shared the host, and the function checks
of 730ed4e read 44.1 and 43.1 s with both levels' checks side by side.

What stays open
---------------

- Release 2.5 is not declared: the top's mutant item reads OPEN under its
  ``tool:`` row, with the store mutant 18 undecided, as in ``make
  signoff`` of ef98d2d; no ``make release`` was run.
- The testbench time is over the specification's 40 s at the engine in
  this run (48.4 s under load) and in the function checks (44.1 and 43.1
  s); the late overrun case adds about 2,700 cycles with all four engines
  busy.
- The three-bank case of review row L2 is held by its status (bank 3
  overrun); no case was built that takes such a bank past 2,000 cycles on
  the 2.4 RTL.
- The top's own registers see ``clk`` 0.72 ns later than in 2.4, from its
  balanced tree of one buffer family; timing, budget and flat checks pass
  on it, and the top's tree was not worked on.
