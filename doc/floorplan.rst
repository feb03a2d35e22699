Floorplan and power plan
========================

Both levels are laid out by the stock flow with our own hooks in ``flow/``.
Every size below, except the engine's frozen outline, is computed by the
hooks from the synthesized netlist or from the engine's abstract, so a new
netlist changes the numbers without an edit. The figures are those of the run
record "Second placement".

Engine
------

Outline
~~~~~~~

The engine starts at 52% utilization, counted as (cells + macros) / core at
the floorplan. Flops are counted at the size of the scan flop that replaces
them, so the figure holds after the scan swap.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - cells, at scan-flop size
     - 763,367 um2
   * - macros (one 2P 256x16, two 1P 512x32)
     - 216,960 um2
   * - core area at 52%
     - 1.89 mm2
   * - core, height over width 1.1
     - 1309.44 x 1440.18 um
   * - die, with a 6 um margin rounded to sites and rows
     - 1321.92 x 1455.30 um

The least core width is two fail logs and two 40 um channels
(2 x 416.64 + 80 = 913.3 um). The height-to-width ratio of 1.1 keeps the
engine a little taller than wide, which the top needs for its AXI corridor
(see below). The first estimate of 1.1 to 1.3 mm2 per engine was low,
because the engine holds 7,458 registers against the 3,500 expected, mostly
in the duplicate table, the tag tables and the column counters.

At the RTL freeze the outline was sized this way from the netlist of that
time, and it has been held since, so that a change of the RTL cannot move the
die. The frozen core is 1306.56 x 1440.18 um and the die 1319.04 x
1455.30 um. A new netlist then changes the start utilization, which the
floorplan check holds to 52 +/- 1%.

Macros
~~~~~~

Macros are found by their master names. The memories' pins are all on the
lower edge in R0.

- ``u_rowcnt`` (2P 256x16) is flush with the southwest corner in MX, so its
  pins face north to the front end.
- ``u_log0`` and ``u_log1`` (1P 512x32) are flush with the north edge in R0,
  pins facing south, from the northwest corner with a 40 um channel between
  them.
- The northeast corner east of the logs (about 435 um wide) is left free for the
  result port and the top-side pins.

Pins
~~~~

- Quadrant side (``fail_valid``, ``fail_data``, ``abort``, 36 pins) on the
  west face, from 10 um above ``u_rowcnt`` over 120 um.
- Top side (the other 33 pins) on the east face, in the 160 um below the
  core's top edge.
- Signals use Metal2 to Metal5, with pins on Metal3.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width
     - Pitch
     - Role
   * - Metal1
     - horizontal
     - 0.44 um
     - row (3.78 um)
     - cell rails
   * - Metal5
     - horizontal
     - 2.0 um
     - 37.8 um
     - core straps
   * - Metal5
     - horizontal
     - 2.0 um
     - 18.9 um
     - over the memories, crossing their Metal4 supply pins
   * - TopMetal1
     - vertical
     - 4.0 um
     - 45.6 um
     - straps, which are the engine's supply pins

The memories' supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) run upright on
Metal4 near their east edge, so they are reached only by the Metal5 straps
of the memory grid.

Top
---

Outline
~~~~~~~

The die is two engines high, with the 40 um horizontal channel and 20 um to
the north and south edges, and 1.3 times as wide. The grid stands 60 um from
the west edge, so that the stream and abort stages of quadrants 0 and 1 and
their repair buffers fit beside their engines' stream pins. With 20 um there,
only the core margin and the engines' halo remained, and the abort buffers
of ``u_eng0`` and ``u_eng1`` were legalized 1.2 mm away, which broke the slew
limit.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - die height, 2 x 1455.3 + 40 + 2 x 20
     - 2993.76 um after rounding to rows
   * - die width, 1.3 x height
     - 3888.00 um
   * - keep-out (25% x 30%), lower-left corner, moved out to the tracks
     - (2916.00, 2095.38) um
   * - engine grid, east edge
     - 60 + 2 x 1319.04 + 40 = 2738.08 um
   * - AXI corridor between grid and keep-out
     - 178 um
   * - strip east of the grid, below the keep-out
     - 1150 x 2095 um

The corridor is positive only while the engine width stays below
0.975 x its height - 11 um, which the engine's height-to-width ratio of 1.1
provides with 178 um to spare. A squarer engine would shrink the die further
but close the corridor. The top's own logic (4,800 cells and two memories) fills a small
part of the strip, so the top's utilization is set by the outline.

Keep-out
~~~~~~~~

The northeast corner is the fuse bank's. Its west face lies on a Metal2
track and its south face on a Metal3 track, at or outside 25% and 30% of the
die, so that the fuse programmer's pins on those faces stand on tracks. Rows
are cut back to its west face, and a hard placement blockage covers it.
Routing obstructions cover the whole of it on Metal1 to TopMetal1. The
router counts a pin that touches an obstruction as a short, so beside each
fuse pin the obstruction on the pin's layer stands back 0.32 um from the
face over the pin's width plus 0.32 um to each side (``KEEPOUT_CLEARANCE``).
That leaves room for the pin's own track alone, and the neighbouring tracks
stay blocked. Metal1 stands back 0.32 um along the west face, where the cut
rows' rails end. Only the TopMetal2 straps of the grid cross it.

The floorplan check reads the obstructions of the placed top and requires
each layer to be covered but for these gaps. On the final top, which has no
obstructions, it searches every routed shape and allows only a wire of a
fuse pin's net on the pin's layer inside that pin's gap. ``make
check-keepout-faults`` runs both checks on a bad layout each: a wire on the
first Metal2 track inside the west face, and the obstructions moved back to
1 um inside the faces.

Engines and memories
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Place
     - Lower-left (um)
     - Orientation
   * - ``u_eng1``
     - southwest
     - (60, 20)
     - R0
   * - ``u_eng2``
     - south-centre
     - (1419.04, 20)
     - R0
   * - ``u_eng0``
     - northwest
     - (60, 1515.3)
     - MX
   * - ``u_eng3``
     - north-centre
     - (1419.04, 1515.3)
     - R0
   * - ``u_store``
     - strip, south edge
     - (2878.08, 11.34)
     - MX
   * - ``u_stage``
     - strip, east edge, 200 um below the keep-out
     - (3461.28, 1776.86)
     - MX

Mirroring ``u_eng0`` brings its quadrant pins to the north end of the west
edge and its top-side pins to the horizontal channel, where those of
``u_eng1`` also arrive.

Quadrant 3's stream stages (``u_ingress3``) are held by an inclusive region
to the vertical channel beside ``u_eng3``'s stream pins, from the north
engines' lower edge up 30% of the engine's height. Without it the placer
pulled them east into the horizontal channel towards the bank sequencer,
which reads their bank fields, and 40 of their nets and 35 of the
quadrant's port nets ran there (run record "Top routed on 40 um
channels"). Other cells may stand in the region.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Place
   * - ``q0_*``
     - west edge, the top quarter of ``u_eng0``
   * - ``q1_*``
     - west edge, the bottom quarter of ``u_eng1``
   * - ``q2_*``, ``q3_*``
     - south edge, 80 um either side of the vertical channel's mouth
   * - ``s_axi_*``, ``axi_clk_en``
     - north edge, in the corridor
   * - ``scan_*``, ``test_mode``
     - east edge, below the keep-out
   * - ``clk``, ``rst_n``
     - south edge, 300 to 400 um east of the grid
   * - ``fuse_valid``, ``fuse_ready``, ``fuse_addr``
     - keep-out west face, Metal3, 2.52 um apart
   * - ``fuse_data``
     - keep-out south face, Metal2, 2.4 um apart

Signals use Metal2 to TopMetal1.

Power grid
~~~~~~~~~~

The top has Metal1 rails, vertical TopMetal1 straps (4.0 um at 45.6 um) and
horizontal TopMetal2 straps (6.0 um at 48 um), which are its supply pins and
cross the engines and the keep-out. Each engine is joined only by vias from
TopMetal2 to its own TopMetal1 straps. The two memories get the same Metal5
memory grid as in the engine.

Feed points
~~~~~~~~~~~

Sign-off's drop analysis feeds each supply net only at the points that a
chip would give, not over every strap.

- The top is fed at both ends of every second TopMetal2 strap of each net, on
  the die's west and east edges, as by a core ring from the pads (62 points a
  net, one every 96 um along each edge).
- The engine is fed where the top's TopMetal2 straps of the same net cross
  its TopMetal1 supply pins, taken at ``u_eng1`` (840 points a net).

``scripts/power_sources.py`` writes both lists from the final layouts into
the files that the sign-off configurations include (``make power-sources``).

Release 2.0
-----------

Release 2.0 closes the release 1.1 function at 8.00 ns (125 MHz) on the same
floorplan (*Limestone-BIRA specification*, section Periods and port delays).
The outline, the 52% start utilization, the pin edges, the layers and the
power grid stay as above, and so do the die-area goals of both levels.

The engine's frozen outline leaves little room for a larger netlist. The
macros are those of the table above.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - frozen core
     - 1,881,682 um2
   * - frozen die, against the specification's die-area goal of 1,920,000 um2
     - 1,919,599 um2 (401 um2 spare)
   * - cells at exactly 52% (0.52 x core - macros)
     - 761,514 um2
   * - room before the floorplan check's bound of 53% (1% of the core)
     - 18,817 um2
   * - the same as a share of the cells
     - 2.5% at 52.0%, 2.2% with the cells of the table above (52.1%)

About 2% of the cell area is therefore left. Timing-driven mapping at
8.00 ns can grow the netlist by about 5% (*Design review*, section Release
2.0 review), which would start the engine at 54.0% and fail the check only
after layout work had begun. We keep to these rules:

- Synthesis keeps its area-driven mapping, and timing is closed in layout.
- The start utilization and the cell count of the first 8.00 ns synthesis
  are read before any layout. The count is read against the ceiling of
  34,000 cells. Release 1.0 synthesized to 30,539 cells (sign-off run of
  release 1.0), 11% below it, so the start utilization binds first.
- If a change that a timing report justifies still takes the engine past
  53%, the outline is derived again at 52% as above, and the top's outline
  follows from the engine's height. The die-area goals of both levels are
  then listed in ``signoff/pending`` with the derived figures, because the
  goals are the specification's and stay as they are.

The top's own logic fills a small part of the strip, and its utilization is
set by the outline, so the grade puts no area bound on the top.

Scan
----

After the floorplan every flop is rebuilt as ``sg13g2_sdfrbp_1`` or ``_2``
under its own name, with ``SCE`` on ``scan_en``. The hook stops the flow if
a clock gate's test enable does not come from ``scan_en``.

After global placement without pins, the scan flops are ordered in columns
20 um wide, up one and down the next, and cut into equal pieces. Each piece
goes to the free chain whose end is nearest to its last flop. No chain may
end on a synchronizer's first stage.

- The engine has 2 chains of 3,729 flops, from ``scan_in[k]`` to
  ``scan_out[k]``.
- The top has 8 chains of 152 top flops each. Chain 2q+k runs from
  ``scan_in[2q+k]`` into ``u_eng<q>`` chain k, as the netlist joins them, and
  from the engine's ``scan_out[k]`` through its top flops to
  ``scan_out[2q+k]``. The top's segment comes after the engine's, so the
  engines' inputs stay as synthesized and only the top's ports are rewired,
  which the sign-off's equivalence check requires. Each piece of top flops
  goes to the chain whose engine pin is nearest to its first flop.
- Repair after placement gives ``scan_en`` a buffer tree with a largest
  fanout of 8.

Checks
------

The placement step stops on an unconstrained endpoint, on a constraint that
matched nothing when the constraints were read, on a macro that is not
fixed, leaves the core, is off the 5 nm grid or overlaps another, and on a
supply pin that is not on a supply net.

``scripts/check_floorplan.tcl`` reads the placed DEF and the flow settings
and holds them to this page: start utilization, memory places and
orientations, the engine grid and channels, the keep-out, pin sides, grid
and pin layers, scan flops, the ``scan_en`` tree and the chains. It is run
from the project's root::

    LEVEL=bira_engine openroad -exit -no_splash scripts/check_floorplan.tcl

A bad engine layout for it is made from the good one by turning
``u_rowcnt`` to R0 and cutting one scan connection::

    D=build/flow/bira_engine/results/ihp-sg13g2/bira_engine/base
    sed -e '/RM_IHPSG13_2P_256x16_c2_bm_bist + FIXED/s/ FS ;/ N ;/' \
        -e '0,/( [^ ]* SCD )/s/( [^ ]* SCD )//' $D/3_place.def > build/flow/bad_place.def
    LEVEL=bira_engine PLACED_DEF=build/flow/bad_place.def openroad -exit -no_splash scripts/check_floorplan.tcl

The check must then end with ``FLOORPLAN CHECK FAIL`` and exit 1.
