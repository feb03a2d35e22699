Runs
====

Placement runs are read at the slow corner for setup and at the fast corner
for hold, with 5% on-chip variation and 0.255 ns of setup uncertainty, from
placement parasitics with ideal clocks. The top's figures rest on the
engine's abstract and timing views from its placement, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Placement overflow
     - DRC count
     - Area (um2)
   * - :doc:`place_engine_first`
     - bira_engine
     - detailed placement
     - -2.16
     - -1334.10
     - -0.17
     - 0.0998
     - not routed
     - 1,124,781 (55%)
   * - :doc:`place_engine_first`
     - bira_engine
     - placement repair
     - 0.58
     - 0.00
     - 0.04
     - 0.0998
     - not routed
     - 1,126,913 (55%)
   * - :doc:`place_engine_first`
     - bira_top
     - placement repair
     - -0.03
     - -0.07
     - 0.04
     - 0.0991
     - not routed
     - 8,649,012 (63%)
   * - :doc:`place_second`
     - bira_engine
     - placement repair
     - 0.64
     - 0.00
     - 0.05
     - 0.0992
     - not routed
     - 1,036,015 (55%)
   * - :doc:`place_second`
     - bira_top
     - placement repair
     - 0.54
     - 0.00
     - 0.03
     - 0.0989
     - not routed
     - 7,960,012 (69%)
   * - :doc:`route_engine_first`
     - bira_engine
     - global route
     - 0.34
     - 0.00
     - 0.10
     - 0.0992
     - not routed
     - 1,060,627 (56%)
   * - :doc:`route_engine_first`
     - bira_engine
     - GDS and sign-off
     - 0.31
     - 0.00
     - 0.045
     - 0.0992
     - 0
     - 1,060,627 (56%)
   * - :doc:`route_top_first`
     - bira_top
     - global route (failed on overflow)
     - 0.56
     - 0.00
     - -0.11
     - 0.0996
     - not routed
     - 7,968,594 (69%)
   * - :doc:`route_top_second`
     - bira_engine
     - GDS (flow's final report)
     - 0.72
     - 0.00
     - 0.09
     - 0.0997
     - 0
     - 1,068,418 (57%)
   * - :doc:`route_top_second`
     - bira_top
     - global route
     - 0.66
     - 0.00
     - 0.15
     - 0.0968
     - not routed
     - 7,962,376 (69%)
   * - :doc:`route_top_second`
     - bira_top
     - GDS (flow's final report)
     - 0.71
     - 0.00
     - 0.03
     - 0.0968
     - 0
     - 7,962,392 (69%)
   * - :doc:`closure_layout`
     - bira_engine
     - GDS (flow's final report)
     - 0.73
     - 0.00
     - 0.14
     - 0.0997
     - 0
     - 1,074,353 (57%)
   * - :doc:`closure_layout`
     - bira_top
     - GDS (flow's final report)
     - 0.63
     - 0.00
     - 0.11
     - 0.0985
     - 0
     - 7,961,327 (69%)
   * - :doc:`closure_2_0` (8.00 ns)
     - bira_engine
     - GDS (flow's final report)
     - 0.38
     - 0.00
     - 0.14
     - 0.0985
     - 0
     - 1,081,426 (57%)
   * - :doc:`closure_2_0` (8.00 ns)
     - bira_top
     - GDS (flow's final report)
     - 0.29
     - 0.00
     - 0.11
     - 0.0936
     - 0
     - 7,963,359 (69%)

The first runs were made on the RTL with ``MATRIX_N`` = 32 before it was
committed; the second on commit ``fdf5b0b`` with the flow settings of the
commit that adds this table. The first route starts from the database of
the second placement. The first route of the top is placed on the routed
engine's views, and its hold figure is read before repair.
The second route of the top starts from commit 48fde6e, with both levels
laid out again by ``make route-top``; its setup and hold figures are those of
the flow's extraction, which sign-off reads up to 0.4 ns worse at the slow
corner. Sign-off figures are in ``runs/signoff.csv`` and the record of the
whole sign-off runs.

The whole sign-off runs of both levels on commit 48fde6e are recorded in
:doc:`signoff_first`.

The closure layout of commit 73cf78b (:doc:`closure_layout`) repairs hold a
second time on the routed database, buffers the engine outputs at the pins
and cuts one channel row; its hold figures are after that stage. The RTL fix
for the equivalence proofs is recorded in :doc:`equivalence_defined`.

Function runs are read from the sign-off command's testbench and mutant
checks. Release 1.0 and the runs behind it are recorded in
:doc:`release_1_0`. The functional ECO of the top for release 1.1 is
recorded in :doc:`eco_release_1_1`, with its layout change and timing before
and after, and release 1.1 in :doc:`release_1_1`. The 8.00 ns grade of
release 2.0 is closed in :doc:`closure_2_0` (8.51 ns up to that record).
The power of release 2.1, broken down by unit and cell class, is in
:doc:`power_2_1`, and the power recovery of release 2.2 with its runs in
:doc:`release_2_2`. The mends of release 2.3 (overrun order, configuration
edge, keep-out) and its runs are in :doc:`release_2_3`, and those of
release 2.4 (overrun results within the analysis bound, the routed clock
detour repair) with its runs in :doc:`release_2_4`, and those of release 2.5
(the analysis-result spacing and the one-bank-ahead rule, the engine's
clock tree and the top's ``test_mode`` slew) in :doc:`release_2_5`.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Mutants, all modules
     - Mutants, control logic
     - Testbench time (s)
     - Verdict
   * - :doc:`closure_function` (before)
     - bira_engine
     - ed72413 (CI)
     - 25 of 30
     - 17 of 20
     - 41
     - FAIL on mutants
   * - :doc:`closure_function` (before)
     - bira_top
     - a91f8bf
     - 23 of 30
     - 17 of 20
     - 34.6
     - OPEN on mutants and levels
   * - :doc:`closure_function`
     - bira_engine
     - 7c05882
     - 26 of 30
     - 19 of 20
     - 38.8
     - PASS
   * - :doc:`closure_function`
     - bira_top
     - 7c05882
     - 26 of 30
     - 17 of 20
     - 30.8
     - PASS
   * - :doc:`closure_function` (release runs)
     - bira_engine
     - f5ba76f, 33451b3, bb715b0
     - 25 of 30 in each
     - 19 of 20
     - 35.5 (bb715b0)
     - FAIL on mutants
   * - :doc:`release_1_0` (sign-off run)
     - bira_engine
     - eb49f91
     - 26 of 30
     - 19 of 20
     - 27.0
     - PASS
   * - :doc:`release_1_0` (sign-off run)
     - bira_top
     - eb49f91
     - 26 of 30
     - 17 of 20
     - 28.3
     - PASS
   * - :doc:`release_1_0` (release run)
     - bira_engine
     - eb49f91
     - 26 of 30
     - 19 of 20
     - 32.3
     - PASS (release bars)
   * - :doc:`release_1_0` (release run)
     - bira_top
     - eb49f91
     - 26 of 30
     - 17 of 20
     - 35.6
     - PASS (release bars)
   * - :doc:`eco_release_1_1` (whole run)
     - bira_top_eco
     - c7c3c2a
     - 26 of 30
     - 17 of 20
     - 31.7
     - PASS
   * - :doc:`release_1_1` (first release call)
     - bira_engine
     - d89a9f2
     - 25 of 30
     - 19 of 20
     - 35.4
     - FAIL on mutants (tool: row)
   * - :doc:`release_1_1` (release run)
     - bira_engine
     - d89a9f2
     - 26 of 30
     - 19 of 20
     - 32.8
     - PASS (release bars)
   * - :doc:`release_1_1` (release run)
     - bira_top
     - d89a9f2
     - 26 of 30
     - 17 of 20
     - 29.0
     - PASS (release bars)
   * - :doc:`release_1_1` (release run)
     - bira_top_eco
     - d89a9f2
     - 26 of 30
     - 17 of 20
     - 39.9
     - PASS (release bars)
   * - :doc:`release_1_1` (make signoff)
     - bira_engine
     - cfb979c
     - 26 of 30
     - 19 of 20
     - 32.6
     - PASS
   * - :doc:`release_1_1` (make signoff)
     - bira_top
     - cfb979c
     - 26 of 30
     - 17 of 20
     - 36.3
     - PASS
   * - :doc:`release_1_1` (make signoff)
     - bira_top_eco
     - cfb979c
     - 26 of 30
     - 17 of 20
     - 32.2
     - PASS
   * - :doc:`release_2_0` (make signoff, 8.00 ns)
     - bira_engine
     - 113e37a
     - 26 of 30
     - 19 of 20
     - 35.6
     - PASS
   * - :doc:`release_2_0` (make signoff, 8.00 ns)
     - bira_top
     - 113e37a
     - 26 of 30
     - 17 of 20
     - 30.7
     - PASS
   * - :doc:`release_2_0` (release run, 8.00 ns)
     - bira_engine
     - 113e37a
     - 26 of 30
     - 19 of 20
     - 36.8
     - PASS (release bars)
   * - :doc:`release_2_0` (release run, 8.00 ns)
     - bira_top
     - 113e37a
     - 26 of 30
     - 17 of 20
     - 29.1
     - PASS (release bars)
   * - :doc:`release_2_1` (make signoff, 8.00 ns)
     - bira_engine
     - ca10d38
     - 26 of 30
     - 19 of 20
     - 28.9
     - PASS
   * - :doc:`release_2_1` (make signoff, 8.00 ns)
     - bira_top
     - ca10d38
     - 26 of 30
     - 17 of 20
     - 27.3
     - PASS
   * - :doc:`release_2_1` (release run, 8.00 ns)
     - bira_engine
     - ca10d38
     - 26 of 30
     - 19 of 20
     - 34.2
     - PASS (release bars)
   * - :doc:`release_2_1` (release run, 8.00 ns)
     - bira_top
     - ca10d38
     - 26 of 30
     - 17 of 20
     - 31.5
     - PASS (release bars)
   * - :doc:`release_2_2` (make signoff, 8.00 ns)
     - bira_engine
     - a0bebbc
     - 26 of 30
     - 18 of 20
     - 23.1
     - PASS
   * - :doc:`release_2_2` (make signoff, 8.00 ns)
     - bira_top
     - a0bebbc
     - 26 of 30
     - 17 of 20
     - 26.1
     - PASS
   * - :doc:`release_2_2` (release run, 8.00 ns)
     - bira_engine
     - a0bebbc
     - 26 of 30
     - 18 of 20
     - 31.2
     - PASS (release bars)
   * - :doc:`release_2_2` (release run, 8.00 ns)
     - bira_top
     - a0bebbc
     - 25 of 30
     - 17 of 20
     - 31.9
     - FAIL on mutants (mutant 18 undecided)
   * - :doc:`release_2_2` (top level again, release bars)
     - bira_top
     - a0bebbc
     - 25 of 30
     - 17 of 20
     - 34.7
     - FAIL on mutants (mutant 18 undecided)
   * - :doc:`release_2_3` (make signoff, 8.00 ns)
     - bira_engine
     - 2f50ff7
     - 26 of 30
     - 18 of 20
     - 36.5
     - PASS
   * - :doc:`release_2_3` (make signoff, 8.00 ns)
     - bira_top
     - 2f50ff7
     - 25 of 30
     - 17 of 20
     - 29.3
     - OPEN on mutants (mutant 18 undecided, tool: row)
   * - :doc:`release_2_4` (make signoff, 8.00 ns)
     - bira_engine
     - 1c93b84
     - 26 of 30
     - 18 of 20
     - 39.2
     - PASS
   * - :doc:`release_2_4` (make signoff, 8.00 ns)
     - bira_top
     - 1c93b84
     - 25 of 30
     - 16 of 20
     - 40.0
     - OPEN on mutants (survivors 6 and 29 new, mutant 18 set aside)
   * - :doc:`release_2_4` (make signoff, 8.00 ns)
     - bira_engine
     - ef98d2d
     - 26 of 30
     - 18 of 20
     - 40.9
     - PASS
   * - :doc:`release_2_4` (make signoff, 8.00 ns)
     - bira_top
     - ef98d2d
     - 24 of 30
     - 17 of 20
     - 44.7
     - OPEN on mutants (mutant 18 undecided, mutant 6 surviving; tool: row)
   * - :doc:`release_2_4` (function checks)
     - bira_top
     - 5e65edb
     - 26 of 30
     - 17 of 20
     - 43 (beside make signoff)
     - PASS on mutants (mutant 18 set aside)
   * - :doc:`release_2_5` (function checks)
     - bira_engine
     - 730ed4e
     - 26 of 30
     - 18 of 20
     - 44.1 (beside the top's and a layout run)
     - PASS on mutants
   * - :doc:`release_2_5` (function checks)
     - bira_top
     - 730ed4e
     - 25 of 30
     - 17 of 20
     - 43.1 (beside the engine's and a layout run)
     - OPEN on mutants (mutant 18 undecided; tool: row)
   * - :doc:`release_2_5` (make signoff, 8.00 ns, stopped in the top's run)
     - bira_engine
     - 5eb6409
     - 26 of 30
     - 18 of 20
     - 43.0
     - PASS (the top's run failed on slew and was stopped)
   * - :doc:`release_2_5` (make signoff, 8.00 ns)
     - bira_engine
     - f24fee0
     - 26 of 30
     - 18 of 20
     - 48.4 (beside a layout run and a partial sign-off run of the working tree)
     - PASS
   * - :doc:`release_2_5` (make signoff, 8.00 ns)
     - bira_top
     - f24fee0
     - 25 of 30
     - 17 of 20
     - 37.7
     - OPEN on mutants (mutant 18 undecided; tool: row)
