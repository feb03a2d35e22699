Integration notes
=================

Limestone-BIRA reaches the chip as one hardened block, ``bira_top``, which
holds the four engine partitions (``u_eng0`` to ``u_eng3``, one hardened
``bira_engine`` placed four times), the shared top logic and 14 memories. It
is a 1.3:1 rectangle with a notch in its northeast corner for the die's repair
fuse bank. These notes are for the chip's integration and physical design
engineers. What is seen at the ports and registers is specified in the
*Limestone-BIRA interface*, and the floorplan is derived in *Floorplan and
power plan*.

Figures name the run that made them. Unless stated otherwise they come from
the ``make signoff`` run from a clean checkout of commit 113e37a, the
release 2.0 layout at 8.00 ns, whose whole sign-off runs gave SIGNOFF PASS
at both levels (runs/signoff.csv, run records "Closure at 8.00 ns" and
"Release 2.0"). That run rebuilt the layout of the closure record exactly.
Release 2.1 changes only the testbench: its ``make signoff`` run from a
clean checkout of ca10d38 rebuilt final DEFs with the same checksums as
release 2.0's, so the layout, views and figures here hold for it unchanged
(run record "Release 2.1"). Releases 1.0 and 1.1 have their own records.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - outline
     - 3888.00 x 2993.76 um, origin at the lower-left corner
   * - orientation
     - R0 only, with the notch in the die's northeast corner
   * - keep-out (notch)
     - from (2916.00, 2095.38) um to the northeast corner, 972.00 x 898.38 um
   * - engines, lower-left corner and orientation
     - ``u_eng1`` (60, 20) R0, ``u_eng2`` (1419.04, 20) R0, ``u_eng0``
       (60, 1515.3) MX, ``u_eng3`` (1419.04, 1515.3) R0
   * - engine outline
     - 1319.04 x 1455.30 um

The keep-out is 25% of the width by 30% of the height, with its west face on
a Metal2 track and its south face on a Metal3 track. The block places no cell
and routes no signal there. Its routing obstructions on Metal1 to TopMetal1
cover the whole notch. Beside each fuse pin the obstruction on the pin's own
layer stands back 0.32 um, and Metal1 stands back as far along the west face.
No signal wire enters the notch except a fuse pin's own wire, at most
0.32 um deep beside its pin. Only the block's TopMetal2 supply straps cross
the notch, so the fuse bank may use Metal1 to TopMetal1 under them.

The pin edges follow the quadrants of the die, so the block cannot be
mirrored or turned.

Pins and layers
---------------

Pins on the north and south edges are on Metal2, and pins on the west and
east edges and on the notch's west face are on Metal3. The fuse data pins on
the notch's south face are on Metal2. Positions are those of the routed top
of release 2.0 (pin placement is scripted, see *Floorplan and
power plan*, section Pins).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span (um)
   * - ``q0_*`` (36 pins)
     - west
     - Metal3
     - y 2610.3 to 2748.1
   * - ``q1_*`` (36)
     - west
     - Metal3
     - y 238.1 to 383.5
   * - ``q2_*`` (36), ``q3_*`` (36)
     - south, at the vertical channel
     - Metal2
     - x 1357.9 to 1494.2
   * - ``clk``, ``rst_n``
     - south
     - Metal2
     - x 3038.9 and 3042.7
   * - ``s_axi_*`` (107), ``axi_clk_en``
     - north, between the engines and the notch
     - Metal2
     - x 2749.0 to 2905.4
   * - ``scan_*``, ``test_mode`` (18)
     - east, below the notch
     - Metal3
     - y 267.5 to 1994.6
   * - ``fuse_valid``, ``fuse_ready``, ``fuse_addr``
     - notch, west face (x 2915.6)
     - Metal3
     - y 2115.5 to 2140.7
   * - ``fuse_data``
     - notch, south face (y 2095.0)
     - Metal2
     - x 2936.2 to 3010.6
   * - ``VDD``, ``VSS``
     - every TopMetal2 strap
     - TopMetal2
     - full width

The block routes signals on Metal2 to TopMetal1 and uses TopMetal2 for its
supply grid. No layer is left to chip signals over the outline. Chip wiring
may join the TopMetal2 straps at the west and east edges, and the fuse
programmer is wired to its pins from inside the notch.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, at 1.2 V nominal. Its
supply pins are the horizontal TopMetal2 straps (6.0 um wide, 48 um pitch per
net, interleaved), which run across the whole width, engines and notch
included. Each engine is joined by vias from these straps to its own
TopMetal1 straps.

The static drop analysis feeds each net only where a chip would: at both ends
of every second TopMetal2 strap of the net, on the west and east edges, as a
core ring fed from the pads would. That is 62 points a net, one every 96 um
along each edge. The engine's own analysis feeds it where the top's straps of
the same net cross its TopMetal1 pins (840 points a net). The points are
written from the final layouts by ``make power-sources`` into the power files
of the sign-off configurations.

The chip must connect every second strap of each net at both edges, or more.
The 3% drop limit of the specification is shared between the levels, because
their drops add. The chip's own drop up to the feed points is outside it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share of the 3%
     - Static drop
     - Power, testbench workload, typical corner
   * - ``bira_top`` grid
     - 1.5%
     - 0.151% (1.8 mV)
     - 65.30 mW at 8.00 ns, four engines included
   * - ``bira_engine`` grid
     - 1.5%
     - 0.018%
     - 14.91 mW at 8.00 ns for one engine

Clocks
------

``clk`` is the only clock input. Release 2.0 is closed at 8.00 ns (125 MHz)
at the slow corner (1.08 V, 125 C) in functional mode, and at 40 ns (25 MHz)
in scan shift. The specification's 8.51 ns (117.5 MHz) is met as well: the
flat timing of the 2.0 layout at 8.51 ns passes the budget check with least
setup slack +0.769 ns and hold slack +0.097 ns (run record "Closure at
8.00 ns"). The block assumes a driver no weaker than ``sg13g2_buf_4`` at the pin.

The AXI4-Lite clock is made inside the block. The chip's clock divider drives
``axi_clk_en``, a ``clk``-domain strobe that is high in the ``clk`` cycle
before each rising edge of its 62.5 MHz clock (half of ``clk``) and low in
the other, so it
alternates in every cycle. The clock gate ``u_clkrst.u_axi_gate``
(``sg13g2_slgcp_1``) passes the ``clk`` pulse that follows each high cycle,
so ``axi_clk`` (16.00 ns) rises with the AXI master's clock and shares the
``clk`` tree. ``axi_clk_en`` is timed like the other control inputs. It must
settle no later than 3.20 ns (40% of the period) after the block's mean
clock arrival, and it may change at that arrival (minimum delay 0). It must also alternate
while ``s_axi_aresetn`` is asserted, since that reset needs ``axi_clk`` to
run.

In scan shift ``scan_en`` opens every clock gate, so the AXI registers shift
on ``clk`` and ``axi_clk_en`` does not matter.

Port delays count from the mean clock arrival at the block's registers, not
from the ``clk`` pin (see Port timing). The chip balances the registers that
exchange data with the block to that arrival, or delivers ``clk`` to the pin
earlier by the insertion delay below.

.. list-table::
   :header-rows: 1

   * - Mean arrival after the ``clk`` pin (ns)
     - Slow
     - Typical
     - Fast
   * - top registers on ``clk``
     - 2.820
     - 1.790
     - 1.189
   * - top registers on ``axi_clk``
     - 2.801
     - 1.775
     - 1.171
   * - engine ``clk`` pins, late
     - 1.565 to 1.616
     - 0.998 to 1.030
     - 0.661 to 0.684
   * - engine registers, late
     - 2.899 to 2.957
     - 1.874 to 1.909
     - 1.274 to 1.299

All rows come from the flat timing runs (``make flat-timing``) of the 2.5
layout at 8.00 ns, in the ``make signoff`` run of f24fee0 (run record
"Release 2.5"): the top rows are the mean over the top's own registers that
the runs print, and the engine rows the engine clock table of each run.
Each release rebuilds both trees, so a chip must take the table of the
release that it places. The 2.5 top reaches its own registers 0.72 ns later
than 2.4 did (2.096 ns at the slow corner): its balanced tree kept to one
buffer family (run record "Release 2.5"), and the engines' pins are reached
0.7 ns later too.

Resets
------

Each reset is asserted and released through a two-stage synchronizer on its
own clock, so the port may change at any time. Both clocks must run during
reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - A reset of this domain alone
   * - ``rst_n``
     - ``clk``
     - 4 cycles of ``clk``
     - clears the engines, the bank status table, the formatter and the fuse
       port. The AXI registers keep their values, and AXI reads of the
       ``clk``-domain registers complete with SLVERR and 0 while it lasts.
   * - ``s_axi_aresetn``
     - ``axi_clk``
     - 4 cycles of ``axi_clk`` (8 of ``clk``)
     - clears the AXI slave, ``QCFG<q>`` and ``FUSE_CTRL``. ``QCFG<q>``
       clears one ``axi_clk`` cycle after the rest, so a bank whose first
       record is sampled before the reset takes effect keeps the old
       configuration. Banks in test or analysis go on with the configuration
       that they took.

No order is required between the two. Either may be asserted alone, in
mid-traffic, or both together, and the testbench runs each of these cases
(*Limestone-BIRA testbench*, section Resets). A reset takes effect at the
second rising edge of its clock after the port falls and ends at the second
rising edge after it rises. Records that arrive while ``rst_n`` is low or
within two cycles of its release are ignored, and ``q<q>_abort`` and
``fuse_valid`` stay low during it. The solution store keeps its contents
through both resets.

With ``test_mode`` = 1 the synchronizers are bypassed and the reset ports
drive the domains directly, so the tester holds both resets inactive during
shift.

Scan
----

Every register is a scan flop on one of eight chains, and every clock gate
takes ``scan_en`` as its test enable. Shift mode has ``scan_en`` = 1 and
``test_mode`` = 1, with ``clk`` at 25 MHz. In functional mode both must be 0.
Capture runs at the functional period and is covered by functional timing.

.. list-table::
   :header-rows: 1

   * - Chain
     - Order from ``scan_in[2q+k]``
     - Length
   * - 2q+k (q = 0 to 3, k = 0 or 1)
     - chain k of ``u_eng<q>`` (3,729 flops), then 152 top flops (153 on
       chains 0 and 4), to ``scan_out[2q+k]``
     - 3,881 or 3,882

That is 31,050 scan flops in all. The lengths are those of the layout's
stitch reports, and the scan shift simulation of the routed netlists found
every chain whole at exactly that length (*Scan shift and four-state
simulations*).

Port timing
-----------

These are the specification's budgets as the block's constraints set them.
Every delay counts from the mean clock arrival at the block's registers of
the port's clock, and every minimum delay is 0. Outputs drive 20 fF, and
inputs are driven by ``sg13g2_buf_4``. Inside the block, each engine output
drives a buffer of the top's own beside the pin, and the engine's inputs may
change 0.05 ns after its own mean arrival (*Engine port budgets*).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Func, 8.00 ns, hand-off (ns)
     - Func, 8.51 ns (ns)
     - Shift (ns)
   * - ``q<q>_fail_valid``, ``q<q>_fail_data``, ``q<q>_abort``
     - ``clk``
     - 4.25
     - 4.25
     - 16.0
   * - ``s_axi_*``, ``s_axi_aresetn`` included (40% of the AXI period)
     - ``axi_clk``
     - 6.40
     - 6.808
     - 16.0, on ``clk``
   * - ``fuse_*`` (35%)
     - ``clk``
     - 2.80
     - 2.9785
     - 16.0
   * - ``axi_clk_en``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out`` (40%)
     - ``clk``
     - 3.20
     - 3.404
     - 16.0

In functional mode ``scan_en`` and ``test_mode`` are held at 0 by case
analysis, and in shift at 1. The hand-off constraints are those of the
sign-off runs at 8.00 ns, so they carry the values of the first func column
and name the reference register of every port delay. The second column gives
the same shares of the specification's 8.51 ns period.

Abort, fuse programmer and registers
------------------------------------

``q<q>_abort`` has a fixed latency of 9 cycles in every quadrant, against the
specification's bound of 11. The value sampled at the ninth rising edge after
the edge that samples a record shows the quadrant's state after that record.
The BIST controller must ignore ``q<q>_abort`` for 9 cycles after it sends
the last record of a bank. On an abort that refers to the running bank it
stops that bank, closes it with a bare end marker and goes on with the next
bank. The testbench measured 9 cycles at most over all runs (sign-off run,
7c05882, and again in the sign-off run of eb49f91). The rules are stated in full in the *Limestone-BIRA interface*,
section Abort.

The fuse programmer port is valid/ready on ``clk``. A word moves in a cycle
with ``fuse_valid`` and ``fuse_ready`` both high, and ``fuse_data`` and
``fuse_addr`` hold while ``fuse_valid`` is high and ``fuse_ready`` low.
Software starts an image through ``FUSE_CTRL``. Addresses count from 0, the
image ends with an end word, and it holds at most 511 line words
(*Limestone-BIRA interface*, section Fuse image).

Software should build the image in this order, once the BIST controllers
have stopped:

1. Wait until every ``QSTATE<q>`` shows no bank open and then ``STATUS``
   shows every engine idle.
2. Write 1 to ``FUSE_CTRL`` and poll ``FUSE_STATUS`` until ``busy`` is
   clear. If ``done`` is then 0, a reset cut the run short: after ``rst_n``
   every bank reads as not tested until it is tested again.
3. If ``incomplete`` (bit 3) is set, a bank was in test or a result was
   written during the run: repeat from step 1. The end word carries the
   same flag in bit 29, and the fuse programmer must commit an image only
   on an end word with a good check code and bit 29 clear. Release 1.0 has
   no such flag, so there step 1 must hold for the whole run.

The AXI4-Lite slave has a 12-bit address and 32-bit data and takes one read
and one write at a time. Its register map, reset values and error responses
are in the *Limestone-BIRA interface*, section AXI4-Lite registers.

Hand-off views
--------------

``make handoff`` builds the release 2.1 views in ``build/handoff``, of the
release 2.0 layout. A file
``RELEASE`` names the release, the levels with their verdicts, the ``clk``
period that each level's sign-off run read and the commit. The views of
releases 1.0, 1.1 and 2.0 are built by the same target at their own commits (see
the README). The target runs after ``make signoff`` and fails, leaving no
folder, if an input is missing. It also fails if a layout file or
view differs from the one that a sign-off run read, so that netlists,
parasitics and constraints always belong to the layout handed off.
``manifest.csv`` lists every file with the make target and commit that built
it, whether the work tree was dirty, its sha256, and what it is.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - ``bira_top/``
     - GDS with the engines and memories merged, routed DEF, netlist and
       netlist with supply pins, SPEF at slow, typical and fast, constraints
       of modes ``func`` and ``shift``, the sign-off report
   * - ``bira_engine/``
     - the same for the engine, with its abstract (LEF) and a timing model
       (Liberty) at each corner
   * - ``budget/``
     - the engine's constraints, which hold its port budget as the top's
       flow and the budget check read it, *Engine port budgets*, and a table
       of every engine port's delays in both modes
   * - ``flat/``
     - the flat timing runs of the assembled block and of the engine alone,
       every mode and corner, with their boundary-path tables, the budget
       check's report and *Flat timing*
   * - top level
     - these notes, ``RELEASE`` and the manifest

We hand off the parasitics that sign-off extracted, one file a corner, and
the netlists that it wrote from the same layout. The flow's own SPEF is one
corner only, and its final netlist leaves out the antenna diodes, whose pins
the SPEF files still hold. Note that sign-off extracts each level once, with
one rule set. The slow and fast files are that extraction with
the capacitance unit set to 1.12 and 0.88, and the resistance is the same in
all three, which the manifest states for each file. The top's SPEF holds the
top's nets alone, so each engine's file is read under its instance
(``read_spef -path u_eng0`` and so on), as the flat timing does.

The constraints of each mode are generated from those that sign-off read at
the slow corner, with every clock propagated. Each session of sign-off takes
the register nearest its own mean arrival as the reference of the port
delays, so the file's header names the reference registers chosen at the
other corners. The constraints are otherwise the same at every corner, which
the target checks. Sign-off writes loads in femtofarads with no units line,
so the target puts them back into the libraries' picofarads and adds
``set_units``. Read with the handed-off netlist and slow SPEF of the sign-off
runs on 48fde6e, the ``func`` constraints gave the sign-off's worst setup
slack at the slow corner within 2 ps at both levels (+0.69 ns at the top,
+0.56 ns in the engine).

No abstract or timing model of ``bira_top`` itself is built. The chip reads
its netlist and parasitics, with those of the engines, as the flat timing
does.

Known limitations
-----------------

- The analysis required by the specification takes the row-heavy cover, or
  else the column-heavy one, and rejects a bank that only a cover between the
  two would repair. Five isolated fails with 4 spare rows and 4 spare
  columns are the smallest case. In the reference model's random run of
  5,000 banks, 267 of the 2,874 banks that the exhaustive optimum repairs
  (9.3%) were reported unrepairable, all at the cover choice (``make
  model-test``, run again on commit fd8c445). The share depends on the fail
  mix (*Reference model*, section Self-test).
- A bank tested again overwrites its earlier status and result. While the
  retest is open or waits for its result, ``BANKSTAT`` can still show the
  earlier test's code. A bank's status and store words are final 64 cycles
  after ``STATUS`` shows its quadrant's engine idle with no test of that bank
  open.
- The solution store is not cleared by a reset, and only the bank status
  table tells which of its words belong to banks tested since.
- Both levels gave SIGNOFF PASS in the recorded runs, but their mutant
  scores, 26 of 30 each, are the least that the specification's 85%
  allows, and four survivors stay at each level for the reasons given in
  the testbench notes. The engine's score depends on one equivalence proof
  (mutant 26, column 254's counter without reset) that the sign-off command
  decides in some runs and not in others. The item stands in
  ``signoff/pending`` as a ``tool:`` row: in a run that proves the mutant,
  the item passes and the command only prints a note on the row; in one
  that leaves the proof undecided, the engine reads OPEN, and a release
  run fails. The project's column counter check, which fails if a column
  counter's reset value can reach a drop decision, stands in for the proof
  (*Limestone-BIRA testbench*, section Column counter check). Every
  release keeps this row. In the ``make signoff`` run of 113e37a the
  engine proved the mutant. The README lists the open items and
  weaknesses.
- In flat timing of the 2.0 layout at 8.00 ns the least slack of the
  assembled block is +0.259 ns of setup and +0.097 ns of hold, and the
  budget check leaves the top at least 0.078 ns and the engine 0.083 ns of
  hold at the engine pins (``make signoff`` of 113e37a).
