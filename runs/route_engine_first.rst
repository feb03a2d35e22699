First route of the engine
=========================

We carried ``bira_engine`` from its repaired placement (run record "Second
placement") through the clock tree, global and detailed routing, antenna
repair, fill, the final report and the GDS, and ran the whole sign-off once
on the result. The routed stages run as the flow variant ``route`` with 4
threads (``make pnr-engine-route``), so the placement that CI checks is not
touched. We reran the placement in a separate build folder with the new
settings in place, and its database and placed timing report came out
identical. A second ``make pnr-engine-route`` from that copy gave the same
databases and the same final DEF as the first.

Clock tree
----------

The first tree used a buffer distance of 200 um. It came out 19 to 21 levels
deep with 3,075 buffers. Without the distance the tree builder made a tree of
8 to 10 levels, with less latency and skew, and the same slack after
repair. The tree builder's own lines are kept with the tool logs.

.. list-table::
   :header-rows: 1

   * - Tree
     - Buffers
     - Levels
     - Latency (ns, slow)
     - Skew (ps)
     - Setup / hold after repair (ns)
   * - buffer distance 200 um
     - 3,075
     - 19 to 21
     - 1.73 to 1.88
     - 152
     - 0.33 / 0.10
   * - no buffer distance (kept)
     - 1,966
     - 8 to 10
     - 1.58 to 1.69
     - 107
     - 0.33 / 0.10

The tree keeps the library's fanout limit with a cluster size of 8 and a
skew bound of 0.2 ns. The constraints are read again once the tree stands,
so that the port delays count from the register nearest the mean arrival,
and repair then runs with a hold margin of 0.1 ns. The memories' clock pins
arrive within 0.05 ns of the registers' mean at both corners, so they needed
no separate balancing. The mean arrival at the registers at the slow corner is
1.57 ns in the flow's extraction and 1.67 ns at sign-off, against the target
of 1.4 ns in the budget notes. The routed engine's timing views carry the
measured latency, and the top must be balanced to them.

Global routing
--------------

A diode (``sg13g2_antennanp``) was placed beside each of the 56 input pins
before global routing, so that the gates behind a pin stay protected
whatever wire the top brings to it. Global routing ended within the real capacity of every edge.
After the router's congestion rounds, 118 tracks on 113 gcell edges stay
over the derated capacity, every one with free tracks left. They sit at one
spot in the middle of the core, (1008, 1181) to (1037, 1210) um, which is
filled to 106% of what detailed routing can use.

A trial with lower derating (0.55 on Metal2, 0.4 on Metal3) still left 40
tracks over at the same spot, so we kept the settings of the placement.
Timing was met at this stage (setup 0.34 ns, hold 0.10 ns). Repair found no
setup miss, resized 552 cells for area and added 114 hold buffers.

Detailed routing
----------------

The first detailed route closed on signal nets but left 8 markers in the
power grid, 4 cut shorts and 4 minimum-cut faults on TopVia1 of VSS, at
x = 429.1 um and y = 30.0, 67.8, 105.6 and 143.4 um.

Where the rows begin just east of ``u_rowcnt``, a Metal1 rail starts under a
Metal5 strap of the memory grid. The core grid's stacked via from Metal1 to
TopMetal1 then lands on the strap's own TopVia1 array, and the two arrays
overlap. A hook before detailed routing now removes the smaller of two
overlapping TopVia1 arrays on a supply net (4 in this engine), since the rail
reaches TopMetal1 through the strap anyway. The second route ended with no
marker. The router cured 45 antenna violations with 46 metal bridges, and
no diode was needed beyond those at the pins.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - Router markers
     - Area (um2)
   * - placement repair (for reference)
     - 0.64
     - 0.00
     - 0.05
     - 0.0992 (placement)
     - not routed
     - 1,036,015 (55%)
   * - clock tree
     - 0.29
     - 0.00
     - 0.10
     - not routed
     - not routed
     - 1,060,284 (56%)
   * - global route
     - 0.34
     - 0.00
     - 0.10
     - none over capacity, 118 tracks over derated capacity
     - not routed
     - 1,060,627 (56%)
   * - final, flow extraction
     - 0.42
     - 0.00
     - 0.06
     - none
     - 0
     - 1,060,627 (56%)
   * - sign-off
     - 0.31
     - 0.00
     - 0.045
     - none
     - 0 (DRC 0)
     - 1,060,627 (56%)

Setup is read at the slow corner and hold at the fast one. The worst setup
path of the flow's reports is the reset tree, a recovery check from ``rst_n``
at its through-port budget of 5.53 ns. The worst in the clock's group is
``scan_en`` into a clock gate's test enable (0.48 ns), which sign-off holds
constant in mode ``func``. The flow extracts with nominal RC. The detailed
route gave 2,439,000 um of wire and 333,000 vias, on Metal2 to Metal5 only.

Views
-----

``make pnr-engine-views`` wrote the abstract and one timing view per corner
from the routed database, each corner in its own session and without port
drivers. The clock-to-output time of ``res_valid``, which includes the tree,
is 2.60 ns in the slow view, 1.65 ns in the typical one and 1.09 ns in the
fast one, so each view keeps its own corner. Every input pin of the abstract
carries the diode's area.

Sign-off
--------

The whole sign-off ran once on the routed DEF and GDS, with the synthesized
netlist as before. It ends in ``SIGNOFF FAIL``, but every layout, timing and
deck check passed::

    PASS  routing      6 of 6 items passed, 444 s
    PASS  lvs          11 of 11 items passed, 410 s
    PASS  slack        42 of 42 items passed, 517 s
    PASS  clocks       10 of 10 items passed, 1018 s
    PASS  drc          3 of 3 items passed, 1583 s
    PASS  ir           2 of 2 items passed, 1612 s
    FAIL  structure    5 of 6 items passed, 24 s
    FAIL  gatesim      0 of 20 items passed, 1659 s
    FAIL  mutants      0 of 2 items passed, 2328 s
    ERROR record       0 of 1 items passed, 0 s
    SIGNOFF FAIL bira_engine (not signed off): 25 passed; failed: mutants, gatesim, structure, record; not applicable: frozen, rebuilt, levels, goals, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off
   * - setup slack, slow corner
     - 0.31 ns (recovery, ``rst_n`` to a duplicate-table register), 0.67 ns on
       register paths
   * - hold slack, fast corner
     - 0.045 ns (``fail_data[8]`` to its input register)
   * - port register skew from the mean, slow corner
     - 0.12 ns (mean arrival 1.67 ns)
   * - clock slew at the registers, typical corner
     - 65 ps
   * - router markers, DRC markers, LVS
     - 0, 0, clean
   * - power on the workload, typical corner
     - 14.2 mW
   * - static IR drop
     - 0.018% (limit 1.5%)
   * - cells without fill, utilization
     - 39,849 placed, 843,667 um2, 56.2%

What failed or was not checked
------------------------------

Each miss is listed in ``signoff/pending``. None of them comes from the
layout.

- The structure check finds ``test_mode`` unread, because nothing inside the
  engine uses that port. It needs an entry under ``[[allow]]`` with its
  reason.
- Gate-level simulation fails in every run from the all-ones start, at cycle
  8 or 9, with "write response changed before it was taken" on the top's AXI
  port. The synthesized and the routed netlist fail alike, and the three
  random starts pass, so the cause lies in the reset of the top's AXI logic
  or in the testbench and not in the engine's layout.
- The testbench catches 16 of 30 mutants (53.3%) and 13 of 20 control
  mutants (65%), against 85% and 70%.
- The record check has no row in ``runs/signoff.csv`` to compare with. A run
  with ``--record`` writes it once the rest passes.

During the run the work tree held an edit of ``rtl/engine/bira_front.sv``
that is newer than the netlist, so the testbench, coverage and mutants ran
on that RTL while the layout comes from the earlier synthesis. The ``rtl``
and ``equiv`` checks passed on it. Density was not checked (no metal fill
is placed), and the memories are black boxes in DRC and LVS. The flow's own
final report extracts with nominal RC only, and the timing views written
from it carry that RC at every corner. The top has not been rebuilt on the
new views.

The picture leaves out TopMetal1 and the supply nets, which would cover the
signal wires.

.. image:: bira_engine_routed.png
