First global route of the top
=============================

We placed ``bira_top`` again on the routed engine's views, built its clock
tree, added the edge diodes and ran global routing. The routed stages run as
the flow variant ``route`` with 4 threads (``make pnr-top-place-route
pnr-top-cts pnr-top-grt``), so the top's placement on the placed views is not
touched. Global routing fails on overflow in the horizontal channel, so
detailed routing and the GDS were not run.

Placement on the routed views
-----------------------------

The routed views changed little at the top. Setup at placement went from
0.54 to 0.61 ns and hold from 0.03 to 0.04 ns, with the same area (7,959,887
um2, 69%). The placed design checks passed.

Clock tree
----------

The tree builder balances the engines' clock pins against the top's
registers with the clock tree latency in the slow engine view
(``max_clock_tree_path``, 1.49 to 1.98 ns over the input slew range). The
views were written one corner a session, so the fast view keeps its own
latency (0.58 to 0.92 ns). The tree has 382 buffers and 6 to 18 levels.

.. list-table::
   :header-rows: 1

   * - Arrival (ns)
     - Slow, tree
     - Fast, tree
     - Slow, global route
     - Fast, global route
   * - mean of the top's registers
     - 2.82
     - 1.36
     - 2.69
     - 1.17
   * - engine ``clk`` pins
     - 1.17 to 1.28
     - 0.66 to 0.68
     - 0.98 to 1.08
     - 0.41 to 0.59
   * - lead of the engine pins
     - 1.54 to 1.65
     - 0.68 to 0.70
     - 1.61 to 1.70
     - 0.58 to 0.76

The lead at global route matches the engine's own mean register arrival at
the slow corner (1.57 ns in the flow's extraction, 1.67 ns at sign-off), so
the top is balanced to the routed engine. The memories' clock pins arrive
0.07 to 0.20 ns before the registers' mean. Each stage report now lists the
blocks' clock pins beside the memories'.

Edge diodes
-----------

A new hook before global routing (``flow/bira_top/edge_diodes.tcl``) places
an ``sg13g2_antennanp`` 2 um outside the engine face of each engine input and
one beside each cell input that an engine output drives, then legalizes. It
placed 276 diodes on the four engines, and the placement check passed after
legalization.

Global routing
--------------

The flow's global route ended with an error after its congestion rounds::

    Tightest area (1382.4, 1512.0) (1411.2, 1540.8) um: 313% of what detailed routing can fill
    394 nets must cross the edge of the area from (1382.4, 21.6) to (2368.8, 1519.2) um,
      but at these settings the router counts 222 tracks across it
    Total   2094643   220546   10.53%   19 / 10 / 14991
    [ERROR GRT-0116] Global routing finished with congestion.

We counted the signals in each channel with ``scripts/channel_signals.tcl``,
which reads the route guides and counts the nets that cross a cut at the
middle of each channel and at its mouths. The script runs in the layout tool
on the database of the stage, with ``ROUTED_DB`` naming it. Tracks are the
raw tracks of the layers that run along the channel, before the router's
reduction (0.65 on Metal2, 0.5 on Metal3, 0.15 above).

.. list-table::
   :header-rows: 1

   * - Cut (40 um wide)
     - Nets
     - Nets by layer, of the raw tracks
     - Tracks after reduction
   * - vertical channel, south half
     - 71
     - Metal2 19/83, Metal4 50/83, TopMetal1 2/17
     - 114
   * - vertical channel, north half
     - 24
     - Metal2 8/83, Metal4 16/83, TopMetal1 0/17
     - 114
   * - vertical channel, south mouth
     - 66
     - Metal2 20/83, Metal4 45/83, TopMetal1 1/17
     - 114
   * - horizontal channel, west half
     - 110
     - Metal3 44/95, Metal5 66/95
     - 128
   * - horizontal channel, east half
     - 167
     - Metal3 82/95, Metal5 85/95
     - 128
   * - horizontal channel, east mouth
     - 109
     - Metal3 51/95, Metal5 58/95
     - 128

The vertical channel has room. The horizontal channel does not: east of the
crossing 167 nets need 128 tracks. Review fault R11 expected only the 66
top-side signals of ``u_eng0`` and ``u_eng1`` there. The rest are the
stages of quadrant 3 (84 cells of ``u_ingress3`` stand in the channel, and
their nets into ``u_eng3`` run along it), the record fields of every quadrant
to the bank sequencer, the clock tree, and buffers from repair. The placer
put 1,109 of the top's cells into the horizontal channel and 390 into the
vertical one. The west edge strip and the crossing are also crowded in the
picture below.

Trials
------

Two trials, each judged at global route, did not close the channel:

- A soft placement blockage over the whole horizontal channel, set in the
  macro placement hook, made it worse (28,622 tracks of overflow against
  14,991, and 178 nets through the east half). The logic moved west of the
  vertical channel, and 413 nets then had to leave the western engines'
  side, where the router counts 307 tracks. We took it out again.
- Less reduction on Metal2 and Metal3 (0.5 and 0.3) gave 6,103 tracks over
  the router's 115% line against 6,344, with the same 167 nets east of the
  crossing.

The blockage ran through the whole flow from the floorplan. The second trial
and the timing below ran global routing with congestion allowed and no
repair, in a session of their own on the database of the tree. Neither is
kept as a flow setting.

Timing at global route
----------------------

From the trial with the flow's settings, on global-route parasitics, with
setup at the slow corner and hold at the fast one::

    Group          Slack (max)   Slack (min)
    axi_clk           2.34          0.04
    clk               0.56         -0.11
    tns max 0.00
    tns min -0.57

Setup is met. Hold misses by 0.11 ns on ``clk``, before the repair that the
flow's global-route stage would run. The worst setup paths are recoveries
from the reset synchronizer and ``q1_abort``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Area (um2)
   * - placement on the placed views (for reference)
     - 0.54
     - 0.00
     - 0.03
     - 0.0989 (placement)
     - 7,960,012 (69%)
   * - placement on the routed views
     - 0.61
     - 0.00
     - 0.04
     - 0.0996 (placement)
     - 7,959,887 (69%)
   * - clock tree
     - 0.57
     - 0.00
     - 0.10
     - not routed
     - 7,967,092 (69%)
   * - global route, congestion allowed, no repair
     - 0.56
     - 0.00
     - -0.11
     - 14,991 tracks (flow), 167 nets on 128 tracks east of the crossing
     - 7,968,594 (69%)

All figures rest on the engine's abstract and timing views, so they are
estimates.

What failed or was not checked
------------------------------

- Global routing fails, so detailed routing, antenna repair, the GDS, the
  decks, IR drop and flat timing of the top were not run.
- The fix needs a floorplan change, which goes to design review because it
  reopens R11. Candidates are a fence that keeps quadrant 3's stages in the
  vertical channel, record fields sent from the engines' top side instead of
  the stream stages, or top-side pins of ``u_eng1`` that leave by the south
  edge strip. None was tried.
- The diodes at the engine edge were not checked by the stricter antenna
  deck, since no GDS exists.
- Hold at global route was read before repair.

.. image:: bira_top_grt_congestion.png

The picture shows the engines (blue), the keep-out (pink) and the gcells
over capacity after global routing, by overflow: yellow 1 to 3 tracks,
orange 4 to 9, red 10 or more.
