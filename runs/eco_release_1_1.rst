Functional ECO for release 1.1
==============================

Release 1.1 changes the collector, the formatter and the bridge's
FUSE_STATUS read (``eco/rtl.patch``), and leaves the engines, the ports, the
memories and the clocks as they are. The change is made as a scripted
functional ECO on the routed release 1.0 top, which ``make route-top``
rebuilds, so the release's placement, clock tree and pins stay in place.
All figures below come from one ``make eco`` on the working tree with the
patch as it stood after the specification review (the version with the
image activity flag), unless a line names another run.

.. image:: bira_top_eco.png
   :width: 60%

The picture (``make eco-picture``, from the ECO's final DEF) marks the
patch's cells in green and the buffers of its repair in yellow. They sit in
the strip east of the engines, around the formatter and the collector, with
a few beside the engine outputs that the new image activity flag reads.

How the ECO is made
-------------------

``make eco`` runs every step, each from the database that the step before
it saved:

#. Synthesis of the patched copy of the sources with the release's own
   synthesis script (``eco-synth``).
#. ``scripts/eco_patch.py`` compares the release synthesis netlist with the
   patched one at every endpoint (register inputs other than clocks, clock
   gate enables, macro and engine inputs, output ports) by their functions
   over the leaves (registers, ports, macro and engine outputs), and by the
   leaves that they read. The cones of the changed endpoints and of the new
   registers are then copied from the patched netlist, except where the
   release layout already computes a net (the same function of the same
   leaves, taken from the layout's own netlist). Leaves are joined by
   register, port and macro pin names (``eco-patch``).
#. ``flow/eco/patch.tcl`` adds the gates (``eco_cell_N`` on ``eco_net_N``)
   and the registers as scan flops under their synthesized names,
   reconnects the changed endpoints and sweeps the gates left without load.
   New cells are legalized with every start cell locked, inputs on buffer
   trees move to the nearest buffer of the tree, each new flop hangs on the
   nearest leaf buffer of its clock with room (8 sinks at most), and each
   goes into the nearest chain that stays within the chain balance
   (``eco-place``).
#. Incremental global route of the touched nets and detailed route
   (``eco-route``), repair of slew, fanout and setup with every start cell
   held, and of hold only where a path through the patch misses the 0.1 ns
   margin, on extracted parasitics (``eco-repair``), antenna check and fill
   (``eco-fill``), then the flow's final report and GDS (``eco-final``).
#. Equivalence of the patched netlist and of the ECO layout's netlist with
   the patched RTL (``eq-top-eco-synth``, ``eq-top-eco``).

The router runs on 4 threads, as in the release. Two runs of the layout
stages wrote the same databases, DEF and netlist byte for byte, and GDS
files that differ only in their time stamps (a layout comparison finds no
difference).

Patch size
----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - endpoints compared
     - 3,121
   * - endpoints changed
     - 21 (``u_fmt.state``, ``load_issued``, ``line``, ``fuse_data``,
       ``stage_write_data``, ``u_coll.beat_index[2]``,
       ``u_bridge.bus_rdata[3]``)
   * - registers added
     - 2 (``u_coll.window``, ``u_fmt.incomplete``), none removed
   * - synthesized cells of the changed cones
     - 794 gates and 2 registers
   * - gates copied into the layout
     - 336 (the other 458 are taken from the layout's own nets)

Most of the copy (195 gates) is the status table read behind
``u_fmt.load_issued[0]``. The patched synthesis compares the table's status
word with two codes (repaired and in test), where the release compared it
with one inside the read multiplexer, so no net of the release carries the
word and the multiplexer is built again. Its inputs then doubled the load on
the release's decode nets, and the repair stage split them again (44 fanout
and 23 slew violations, 75 buffers).

Layout change
-------------

From the sign-off command's frozen check (see the failures below for the
start file that it was run with):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 413 (336 gates, 2 registers, 75 repair buffers)
     - at most 796
   * - cells removed
     - 86
     -
   * - cells resized
     - 0
     -
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,206
     - at most 1,592

The goals come from the synthesized size of the changed cones: a copy of
the whole cones would add 796 cells, and each patch cell brings its own
output net and moves about one existing net.

The router left no violation after the patch and none after the repair,
and found no antenna violation (7 jumpers on 5 nets in global route).
The new flops hang on ``clknet_leaf_59_clk`` (``u_coll.window``, leaf
buffer 101.6 um away, 2 sinks now) and ``clknet_leaf_53_clk``
(``u_fmt.incomplete``, 50.9 um, 7 sinks), so both are clocked from the tree
like the release's flops. They went into chains 7 and 6, which now hold 153
top flops each against 152 for the rest:

.. code-block:: text

   scan u_coll.window$_DFFE_PP0P_ into scan_out[7] after u_seq.g_row\[11\].entries\[15\]$_DFFE_PP0P_, before u_seq.g_row\[11\].entries\[22\]$_DFFE_PP0P_
   scan u_fmt.incomplete$_DFFE_PP0P_ into scan_out[6] after u_seq.g_row\[2\].entries\[5\]$_DFFE_PP0P_, before u_seq.g_row\[7\].entries\[11\]$_DFFE_PP0P_
   chain lengths after: 152 152 152 152 152 152 153 153

Timing
------

Both columns are the sign-off command's timing groups (``corners``,
``parasitics``, ``slack``, ``clocks``, ``electrical``) with the ECO level's
configuration, the release column on a copy of that configuration whose
files name the release layout. The release column equals the release 1.0
record (setup 0.697 ns, hold 0.139 ns). Both rest on the engine's Liberty
views, not on flat timing.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup, release (ns)
     - Setup, ECO (ns)
     - Hold, release (ns)
     - Hold, ECO (ns)
   * - func
     - slow
     - 0.697
     - 0.699
     - 0.354
     - 0.355
   * - func
     - fast
     - 3.091
     - 3.090
     - 0.139
     - 0.143
   * - shift
     - slow
     - 16.537
     - 16.526
     - 0.354
     - 0.355
   * - shift
     - fast
     - 20.910
     - 20.906
     - 0.139
     - 0.143

Every group passed (48 of 48 slack items, 19 of 19 electrical items). The
worst paths are the release's and do not run through the patch. At the
registers and macros that the patch reaches, the flow's extracted timing
reads:

.. code-block:: text

   patch endpoints slow max slack 1.121 at u_fmt.load_issued[1]$_DFFE_PP0P_/D
   patch endpoints fast min slack 0.164 at u_seq.g_row[5].entries[11]$_DFFE_PP0P_/SCD

Runs that decided something
---------------------------

- The first ECO ran on the patch before the specification review. Once the
  patch had changed, the sign-off rtl check failed on five registers
  (``u_fmt.fuse_data[0]``, ``[1]``, ``[6]``, ``[29]`` and ``u_fmt.incomplete``)
  whose next state differed from the RTL, because the layout was older than
  the RTL. The patch step now always synthesizes the current patch first,
  and the same script took the new patch without change (16 changed
  endpoints before, 21 after).
- The new image activity flag reads the engines' busy outputs, whose nets
  ahead of their fixed buffers are held, and the database refused the
  connection. The patch now reads such a net behind its buffers.
- The first placement joined the new registers' resets to the root of the
  reset tree, and shift setup from ``rst_n`` to ``u_eng1/rst_n`` fell from
  16.537 to 16.245 ns. Inputs on buffer trees now move to the nearest
  buffer of the tree, and the figure is back at 16.526 ns.
- Hold repair padded 43 release endpoints that meet hold with less margin
  than the repair wants, 32 buffers on paths that the patch does not reach.
  Hold is now repaired only where a path through the patch misses the
  margin (here none did, worst 0.164 ns).

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - equivalence, patched netlist against the patched RTL
     - proved, exit 0 in 1 s
   * - equivalence, ECO layout netlist against the patched RTL, scan held
       off
     - proved, exit 0 in 2 s
   * - the same on the release layout's netlist (a bad input)
     - not equivalent, exit 1 in 38 s
   * - sign-off ``lock``, ``design``, ``equiv``, ``rtl``
     - PASS
   * - sign-off ``frozen``, start the release's routed database as DEF
       (``route/6_final.def``)
     - PASS with the except list, 86 removed cells and 2 added flops
   * - sign-off timing groups
     - PASS
   * - sign-off ``antenna``, ``routing``
     - PASS
   * - sign-off ``drc`` (the engines and the memories as black boxes,
       density not checked)
     - PASS, 3 of 3 items in 1,364 s
   * - scan shift through every chain (``make scan-eco``)
     - SCAN PASS, 8 chains, 31,050 scan flops
   * - four-state run, patched RTL and ECO netlist (``make xprop-eco``)
     - XPROP PASS on both
   * - floorplan and chain check on the final DEF (``make
       check-floorplan-eco``)
     - FLOORPLAN CHECK PASS, chains of 152 to 153 top flops
   * - whole sign-off run of ``bira_top_eco`` with ``--record`` (commit
       c7c3c2a, working build)
     - SIGNOFF PASS, 31 passed; not applicable: rebuilt, faults, record
   * - mutants of that run (bars 26 of 30 over all modules, 14 of 20 in
       control logic)
     - 26 of 30 and 17 of 20; the one new survivor, in the formatter's
       ``load_issued`` logic, is argued equivalent in the testbench notes,
       section "Release 1.1 collision cases" (its proof did not finish)
   * - flat timing of the ECO top with the four engines (``make
       check-budget-eco``)
     - pass; least hold slack +0.059 ns, fast corner, on the output path
       ``u_fmt.fuse_data[4]`` to ``fuse_data[4]`` (release 1.0: +0.109 ns);
       see the note below the table
   * - strict antenna deck on the ECO's merged GDS (``make
       strict-antenna-eco``)
     - 0 markers over 31 rules

The output path to ``fuse_data[4]`` is the same in both layouts (the
register, ``output1059`` and its wire, 1.469 ns against 1.468 ns of
arrival). Its hold slack fell because the output delay is taken at the
register of the clock tree's mean arrival, which the two added flops moved
from ``u_seq.g_row[12].entries[15]`` to ``u_ingress1.g_in[0].data[0]``. The
new register shares less of the tree with the formatter, so the
reconvergence credit falls from 0.092 to 0.040 ns. The least input slack,
``s_axi_araddr[5]`` to ``u_axi.read_addr[3]``, is +0.085 ns in both.
(Flat timing reports of the clean-checkout run of d89a9f2, fast corner,
func mode; the figures of c7c3c2a were the same.)

The floorplan check was written for the placed DEF. A final DEF has edge
diodes beside the engines' scan inputs and no keep-out obstructions, which
the final report deletes, so the check's final mode (``FINAL=1``) leaves the
antenna diodes out of the scan input loads and searches the routed wires
inside the keep-out's seam instead of its obstructions. The release's own
final DEF passes it too. It was seen to fail on a copy of the ECO's DEF with
one Metal3 segment added inside the keep-out ("1 routed segments on Metal3
in the keep-out").

Run time
--------

``make eco`` took 31 s from the routed release top, on 4 threads: 1 s for
synthesis, 2 s for the patch script, 1 s for the patch stage, 3 s for
routing, 4 s for the repair, 1 s for antennas and fill, 14 s for the final
report and GDS, and 3 s for both equivalence checks. Of the sign-off runs
on 4 cores, ``lock``, ``design``, ``equiv``, ``rtl`` and ``frozen`` took
20 s, the timing groups 51 s, ``antenna`` 36 s, ``routing`` 496 s and
``drc`` 1,364 s.

What failed or was not checked
------------------------------

- The sign-off ``frozen`` check reads its start from the release's routed
  database written as DEF by the flow's final stage (``route/6_final.def``).
  The database itself (``6_final.odb``) was the first start, and the check
  stopped with an error: the sign-off command's database reader cannot open
  the layout tool's schema (0.139 against 0.129).
- The except list names the 86 removed gates of this patch by their
  generated names. It must be taken again from the check's failure whenever
  the patch changes.
- The whole run of c7c3c2a ran beside other jobs on the host, so its bench
  time (31.7 s) is not the alone-on-host figure that the review's E5 asks
  for. The release run of d89a9f2, alone on the host, read 39.9 s, so the
  4 s margin is not met (run record "Release 1.1").
- The hand-off views were not built from these runs; they come from the
  release runs (Release 1.1 record).
- The antenna repair rounds of the fill stage never ran, since no net broke
  the rules, and the check that stops the stage on a start cell that moved
  was not seen to fail.
- ``u_coll.window`` hangs on a leaf buffer 101.6 um away, because the
  leaves nearer to it were full. No leaf buffer was added.
