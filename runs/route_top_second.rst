Top routed on 40 um channels
============================

The first global route of the top overflowed east of the channel crossing
(run record "First global route of the top"). We counted the nets at each
channel cut again, now by the module that drives them, and found the cause
in quadrant 3's stream stages rather than in the engines' top-side signals.
With those stages held beside their engine, both levels route with no
violation on 40 um channels.

The channel fix landed in commit 7046d4b. The first whole sign-off run of the
top then found two more faults, mended in commit 48fde6e (see below). All
figures come from ``make route-top`` and the flow's own reports on commit
48fde6e, unless a line names the sign-off run.

Cause
-----

Quadrant 3 enters at the vertical channel's mouth and reaches ``u_eng3`` at
the channel's north half, 1.5 mm up. Its stage registers also send their
bank and last-record fields to the bank sequencer in the strip, and the
placer pulled the whole stage east into the horizontal channel. At 40 um the
east half of the horizontal channel then carried:

.. code-block:: text

   horizontal channel, east half      40.0 um    178  Metal3 88/95, Metal5 90/95
       u_ingress3                     40
       top port                       35
       u_axi                          28
       u_eng0 output                  13
       u_eng1 output                  12
       clock                          11
       ...

The 35 port nets are quadrant 3's own, running to its stage registers. The
other quadrants' stages stay beside their engines, because their stream pins
and ports are close together.

We tried three other things on the way, each judged at global route:

- A horizontal channel of 80 um routed, but the requirements allow plain
  channels of at most 40 um, so it was withdrawn.
- Regions for both quadrant 2 and quadrant 3 over the whole vertical channel
  left no room for the repair buffers of the stream ports, which legalization
  then pushed to the crossing (321% of capacity there).
- A smaller Metal2 and Metal3 reduction in the channels only: the router's
  region setting cuts capacity and cannot add it, so it made the overflow
  worse (33,043 against 29,593 tracks).

Fix
---

An inclusive region holds ``u_ingress3`` (142 cells) in the vertical channel
beside ``u_eng3``'s stream pins, from the north engines' lower edge up 30% of
the engine height. Other cells may stand in it. The macro placement hook
creates it (``flow/bira_top/macros.tcl``).

.. list-table::
   :header-rows: 1

   * - Cut (40 um wide)
     - Nets before
     - Nets after
     - Usable tracks
   * - vertical channel, south half
     - 115
     - 66
     - 114
   * - vertical channel, south mouth
     - 79
     - 91
     - 114
   * - horizontal channel, west half
     - 82
     - 32
     - 128
   * - horizontal channel, east half
     - 178
     - 91
     - 128
   * - horizontal channel, east mouth
     - 125
     - 99
     - 128

Global routing then ended with free tracks on every gcell edge::

    [INFO GRT-9010] 2460 gcell edges exceed the adjusted capacity by 4563 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1324.8, 172.8) (1353.6, 201.6) um: 103% of what detailed routing can fill

Detailed routing ended with no violation. Two faults at the keep-out were
mended on the way: the fuse programmer's pins stood off the manufacturing
grid (211 violations) and touched the keep-out's wiring obstruction (43
shorts). The keep-out's faces now lie on the Metal2 and Metal3 tracks, and
its obstructions start 1 um inside them.

Other changes in this run
-------------------------

- Flat timing (see "Flat timing") found the quadrant 0 stream 8 ps over the
  top's input budget at ``u_eng0``, behind repeaters with 0.87 ns slews, and
  the engines' output buffers driving channel wires of up to 0.25 pF. The
  top's constraints now hold every slew to 0.75 ns.
- Flat timing also found the engine 2 ps short of hold in place. The budget
  now lets engine inputs change no earlier than 0.1 ns after the mean clock
  arrival, where the top had 0.23 ns to spare.
- The engine's sign-off read -0.09 ns setup and -0.015 ns hold where the flow
  read +0.33 and +0.03 ns, because sign-off's slow corner takes 1.12 times
  the extracted capacitance. Repair now keeps 0.3 ns of setup (engine) and
  0.15 ns of hold (both levels) in hand.

Faults from the first sign-off run
----------------------------------

The first whole sign-off run of the top (on commit 7046d4b, stopped once
these were found) reported:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
           fail slew/func/slow_1p08V_125C: 15 pins over; worst edge_diode_69/A 1.754 ns (at most 0.75), load_slew1146/A 1.754 ns (at most 0.75)
   FAIL  equiv        5 of 6 items passed
           fail macros: 8 of 534 macro inputs differ from the synthesised netlist: u_eng3/scan_in[0], u_eng3/scan_in[1], ...
   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.7723 % (at most 1.5), 21.3 mV at edge_diode_119 (10.8, 1477.98)

- Slew and drop: the engine grid stood 20 um from the west edge, which left
  no free site beside ``u_eng0`` and ``u_eng1`` once the core margin and the
  engines' halo were taken. Their abort buffers and edge diodes were
  legalized 1.2 mm away at the mouth of the horizontal channel, where the
  rails of the narrow strip also carried the worst drop. The grid now stands
  60 um from the west edge, and repair keeps a 30% slew margin.
- Equivalence: the top's scan segments ran in front of the engine chains,
  which rewires the engines' ``scan_in`` pins, and the check does not accept
  a rewired input of a block. The segments now follow the engine chains,
  from each engine's ``scan_out`` to the top's port.
- The same run listed 24 AXI inputs that nothing reads (byte offset, unused
  data bits and upper strobes). They are listed under ``[[allow]]`` with
  their reason.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS clk / axi_clk (ns)
     - Hold WNS clk / axi_clk (ns)
     - Area (um2)
   * - clock tree
     - 0.33 / 2.18
     - 0.15 / 0.15
     - 7,953,527 (69%)
   * - global route
     - 0.66 / 2.07
     - 0.15 / 0.15
     - 7,962,376 (69%)
   * - final (flow's extraction)
     - 0.71 / 2.23
     - 0.03 / 0.11
     - 7,962,392 (69%)

Global routing ended with free tracks on every gcell edge (696 edges over
the adjusted capacity by 1,146 tracks), and detailed routing with no
violation. The east half of the horizontal channel carries 88 nets and the
vertical channel's mouth 71. The engine in the same build reads +0.72 ns
setup and +0.09 ns hold in the flow's final report, and the flow reports no
slew violation at the top.

Clock arrivals at the slow corner: the top's registers 2.24 ns on average,
the engines' ``clk`` pins 0.84 to 0.88 ns, so the engines lead by 1.35 to
1.39 ns, against their own mean register latency of 1.47 ns at sign-off.
The memories' clock pins arrive within 0.04 ns of the registers' mean.

Flat timing of the assembled block (``make check-budget``), worst slack:

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - top registers, clk
     - 0.67
     - 0.016
   * - inside each engine
     - 0.80
     - 0.082
   * - from the top's inputs, clk / axi_clk
     - 1.01 / 7.97
     - 0.098 / -0.006
   * - engine boundary, top's margin
     - 0.397
     - 0.003
   * - engine boundary, engine's margin
     - 0.407
     - 0.012

The budget check passes at all four placements in both modes. The input
hold miss is an AXI input path, timed in the flat session against a
reference register chosen over the engines' registers too. The top's own
sign-off judges these paths.

The scan shift check passes through all eight top chains (3,881 flops each),
and the floorplan check passes on the routed top.

Strict antenna check
--------------------

Sign-off's antenna check reads the engine through its abstract, which has no
antenna values, so a gate inside an engine behind a long top wire is seen by
neither level. ``scripts/strict_antenna.sh`` runs a stricter copy of the
kit's antenna deck on the top's merged GDS, in which a gate counts as
protected only through a diode that its own wire reaches (``make
strict-antenna``, about 20 minutes on one core).

.. code-block:: text

   strict antenna deck: 31 rules, 0 markers

A copy of the same GDS without the 284 diodes in the top cell
(``scripts/strip_edge_diodes.py``) gives 80 markers, on Metal2 to TopMetal2,
so the check sees the faults that the edge diodes prevent. Both runs were
made on the layout of commit 7046d4b, and the first again on 48fde6e with
the same result.

.. image:: bira_top_routed.png

The picture shows the routed top without its supply grid: the four engines,
the horizontal and vertical channels, and the top's logic in the strip and
the corridor, with the solution store at the south edge.

What failed or was not checked
------------------------------

- The flow's own drop analysis in its final report read 13% on VSS at one
  node on the layout of 7046d4b and 4.5% on 48fde6e, with its own feed,
  which we did not examine further. Sign-off's drop check with the feed
  points of the floorplan notes passes on 48fde6e (record "First whole
  sign-off of both levels"), and is the figure that counts.
- Slew and load at the engine pins are held only by the 0.75 ns slew limit.
  The engine's output path still loses up to 0.47 ns against the engine alone
  (``u_eng0/res_valid``), with 0.41 ns of the engine's budget margin left.
