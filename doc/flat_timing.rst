Flat timing
===========

The assembled block is timed as one design. The routed top netlist is linked
with the routed engine netlist in each of its four places (``u_eng0`` to
``u_eng3``), and the extracted parasitics of both levels are read, so every
path that crosses an engine boundary is timed through real wires on both
sides and through the top's and the engine's own clock trees. Sign-off times
each level alone, the top against the engine's timing view, so only this run
sees the boundary paths whole.

The same run checks the top against the engine's written port budget (see
"Engine port budgets"). The budget is one set for the single abstract, and
the top must meet it at all four placements.

What is read
------------

Every session reads one corner, because generated clock latencies mix when
several corners share a session. The sessions run in the layout tool, with
OpenSTA commands only.

- Cells and memories of one corner: slow_1p08V_125C, typ_1p20V_25C or
  fast_1p32V_m40C. The kit has its fast memory models at -55 C only, so the
  fast sessions read those beside the cells at -40 C.
- ``6_final.v`` of the routed top and of the routed engine, linked as
  ``bira_top``.
- ``6_final.spef`` of the top, and the engine's ``6_final.spef`` once for each
  instance under its path. Parasitics of a boundary net join at the engine
  pin.
- ``constraints/bira_top.sdc`` in mode ``func`` or ``shift``, with
  ``clock_tree_built`` set and propagated clocks, as at sign-off.

The top's port delays count from the register nearest the mean clock
arrival. The top's sign-off sees the engines as blocks and takes that mean
over the top's own registers, while here the engines' 29,832 registers
would decide it. The session therefore reads the constraints once without
the tree to create the clocks, picks the top's reference register for
``clk`` and ``axi_clk`` by the same rule over the top's registers alone
(memories, clock gates and everything under ``u_eng*`` left out), and reads
the constraints again naming those registers. The log names them with the
mean (for example ``u_stage.rdata[20]`` of 1,067 registers at fast in
``func``).

The routed netlists leave out the antenna diodes, which count as physical
cells, but the SPEF files still hold their pins and the wire to them. The top
places a diode beside every engine pin, so these loads sit on the boundary
nets, up to 34 fF of wire on one of them. The session makes the 300 diodes of
the top and the 56 of each engine again from the SPEF connections before the
SPEF is read.

The session stops if a loaded net has no parasitics, if any net is only
partly annotated, or if the engine netlist is newer than the top netlist,
because the top is then laid out on an older engine.

The engine alone is also timed, in the same way, from its own netlist,
parasitics and ``constraints/bira_engine.sdc``. Its report gives each port's
slack against the budget, which we compare with the engine's margin in place.

Boundary paths
--------------

For every engine pin except ``clk``, at each instance, we take the worst path
through the pin. Setup is read at slow, hold at fast, and both at typ. The
pin is timed at the engine's own leaf pin on the boundary net, which is the
first engine pin on an input path and the last one on an output path, so the
whole boundary wire counts on the top's side.

The budget counts from the mean clock arrival at the engine's registers. We
take that mean in the same session over the instance's 7,458 rising-edge
registers, memories excluded, once late and once early. It therefore holds
the top's latency to the engine's ``clk`` pin and the engine's own tree.

The budget gives each boundary path a time at the engine pin. The top's
margin lies before that time and the engine's after it, and the two add up to
the path's slack. In the table, T is the ``clk`` period of the mode, and the
capture and launch edges are those of the path.

.. list-table::
   :header-rows: 1

   * - Path
     - Check
     - Budget time at the engine pin
     - Top's margin
     - Engine's margin
   * - into the engine
     - setup
     - capture edge - T + late mean + max input delay
     - budget time - arrival
     - required - budget time
   * - into the engine
     - hold
     - capture edge + early mean + min input delay
     - arrival - budget time
     - budget time - required
   * - out of the engine
     - setup
     - launch edge + T + early mean - setup uncertainty - max output delay
     - required - budget time
     - budget time - arrival
   * - out of the engine
     - hold
     - launch edge + late mean + hold uncertainty - min output delay
     - budget time - required
     - arrival - budget time

On an output path the engine's margin compares two events behind its own
``clk`` pin, the launching register and the engine's mean arrival. The early
and late arrivals at the pin are common to both, so the mean is taken with
the launch's one: the late mean less the pin's early-to-late spread for hold,
and the early mean plus that spread for setup. The top keeps the real path's
common clock credit in its required time. Without this the top's tree
(0.44 ns at fast, with 5% derates on each side) charged the engine up to
0.13 ns on outputs that its own sign-off cannot see.

The delays, the uncertainties and the period come from
``constraints/bira_engine.sdc``, which ``scripts/check_budget.py`` evaluates in
a plain Tcl interpreter for the mode of each report. That file is the only
source of the budget. The uncertainty is charged to the engine side, as the
budget rule says.

The session also writes ``loads.txt``: the load on each engine output in
place, as the top's wire on the boundary net (the total of that net in the
top's SPEF, since the flat net also holds the engine's own wire) and the
pins on it. The check holds each load to the engine constraints'
``set_load`` and prints all 52.

The check fails on a negative margin on either side. A negative engine margin
with a positive slack still breaks the budget, because the engine's own
sign-off would not cover that path in place. It also fails on a pin that is
missing from a report, on an unconstrained or untimed path, on a pin with no
budget, on a report line whose slack does not match its arrival and required
time, and on an input that cannot be read. A pin with no path is accepted
where case analysis holds it constant (``scan_en`` in both modes) or where
no cell in the engine reads it (``test_mode``).

Running
-------

``tools/flat.mk`` holds two targets:

- ``make flat-timing`` runs twelve sessions (top and engine alone, both
  modes, three corners) of ``scripts/flat_timing.tcl``, each with 4 threads,
  one after the other. They take about 50 s in all.
- ``make check-budget`` runs ``scripts/check_budget.py`` on the six top
  reports, with the engine-alone reports for comparison. It exits 1 on any
  violation and 2 on an input that it cannot read.

Each session writes a folder ``build/flat/LEVEL-MODE-CORNER/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``ports.txt``
     - one line per instance, pin and check, with status, slack, arrival and
       required time at the engine pin, launch and capture edge, the
       engine's mean clock arrival late and early, the pin used, startpoint
       and endpoint
   * - ``groups.txt``
     - worst slack per clock group, for register paths, paths from the top's
       inputs, paths to its outputs and paths inside each engine
   * - ``report.txt``
     - engine clock arrivals, worst slack and TNS, the worst path of each
       group, the worst boundary path and the constraint check

Results
-------

The run below read the top routed on the engine's current views, with the
engine's netlist and parasitics of that same route. The constraint check
gave no warning in any of the twelve sessions, and no boundary path was
unconstrained or untimed.

Worst slack in ns of the flat design:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - clk
     - axi_clk
     - asynchronous
     - from top inputs
     - to top outputs
     - inside each engine
     - boundary
   * - func, slow, setup
     - 0.610
     - 3.380
     - 2.330
     - 0.987
     - 1.315
     - 0.868
     - 1.315
   * - func, typ, setup
     - 3.679
     - 5.207
     - 4.531
     - 1.935
     - 2.434
     - 3.818
     - 2.631
   * - func, typ, hold
     - 0.049
     - 0.185
     - 0.398
     - 0.048
     - 0.124
     - 0.049
     - 0.374
   * - func, fast, hold
     - 0.022
     - 0.102
     - 0.242
     - 0.011
     - 0.057
     - 0.022
     - 0.234
   * - shift, slow, setup
     - 31.661
     - none
     - none
     - 14.926
     - 20.266
     - 32.358
     - 14.926
   * - shift, typ, setup
     - 34.700
     - none
     - none
     - 18.201
     - 21.525
     - 35.308
     - 18.201
   * - shift, typ, hold
     - 0.049
     - none
     - none
     - 0.046
     - 0.097
     - 0.049
     - 0.374
   * - shift, fast, hold
     - 0.022
     - none
     - none
     - 0.011
     - 0.032
     - 0.022
     - 0.234

The clock columns are register-to-register paths. Mode ``shift`` has no
``axi_clk``, and its asynchronous paths start at the ``rst_n`` port. The
worst setup path is the top's read of ``u_store`` (``A_DOUT[31]`` to
``rdata[31]``), and the tightest hold is the scan input ``scan_in[7]`` into
``u_seq``. All four engines show the same inside slack as the engine alone
(0.868 ns setup at slow, 0.022 ns hold at fast).

Budget check, worst margins in ns over the four placements:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Top's margin
     - Engine's margin
     - Engine in place against alone
   * - func, slow, setup
     - -0.008 (``u_eng0/fail_data[30]``)
     - 0.277 (``u_eng3/rst_n``)
     - -0.865 (``u_eng1/abort``)
   * - func, typ, setup
     - 1.113 (``u_eng0/scan_out[0]``)
     - 1.178 (``u_eng3/rst_n``)
     - -0.523 (``u_eng1/abort``)
   * - func, typ, hold
     - 0.175 (``u_eng2/res_data[5]``)
     - 0.044 (``u_eng0/fail_data[3]``)
     - -0.154 (``u_eng2/stat_busy``)
   * - func, fast, hold
     - 0.125 (``u_eng2/res_data[5]``)
     - 0.002 (``u_eng0/fail_data[3]``)
     - -0.128 (``u_eng2/stat_busy``)
   * - shift, slow, setup
     - 3.568 (``u_eng2/rst_n``)
     - 11.233 (``u_eng3/rst_n``)
     - -0.865 (``u_eng1/abort``)
   * - shift, typ, setup
     - 5.975 (``u_eng2/rst_n``)
     - 12.157 (``u_eng3/rst_n``)
     - -0.523 (``u_eng1/abort``)
   * - shift, typ, hold
     - 0.175 (``u_eng2/res_data[5]``)
     - 0.044 (``u_eng0/fail_data[3]``)
     - -0.154 (``u_eng2/stat_busy``)
   * - shift, fast, hold
     - 0.125 (``u_eng2/res_data[5]``)
     - 0.002 (``u_eng0/fail_data[3]``)
     - -0.128 (``u_eng2/stat_busy``)

The budget check fails on one path:

.. code-block:: text

   TOP slow func u_eng0/fail_data[30] setup: arrival 7.1114 required 10.0284 budget time 7.1039 top -0.0075 engine +2.9245 ns
   check_budget: FAIL, 1 violations in 6 reports

The path has 2.92 ns of slack, but the top takes 4.263 ns of the 4.255 ns
that the budget gives it. Its launch register ``u_ingress0.g_in[0].data[30]``
sits behind a clock gate, and the net crosses the channel through five
repeaters, three of them of size 1 or 2, with slews up to 0.87 ns. The top is
timed against the engine's timing view, whose setup at the pin is far below
the budget, so the top's repair sees 2.9 ns of slack and leaves that chain as
it is. The budget table estimated at most 1.4 ns for any hop at ``u_eng0``.
Stronger repeaters on the quadrant 0 stream, or a transition limit on the
boundary nets, would close it.

The engine loses up to 0.87 ns of its own margin in place, always on outputs.
Its output buffers (``sg13g2_buf_1``) are sized for the 20 fF load of its
constraints, and in place they drive the top's channel wires. The ``abort``
buffer of ``u_eng1`` drives 0.25 pF with a slew of 1.6 ns. The budget counts
delays only, and neither level's sign-off sees this. The engine's inner
clock latency in place is 1.52 to 1.53 ns late at slow, against 1.65 ns alone
and the 1.4 ns target, because the top drives ``clk`` harder than the
constraint's ``sg13g2_buf_4``.

The top's port paths in this run differ from the top's own timing. The port
delays take as reference the register nearest the mean clock arrival, and in
the flat session that mean includes the engines' registers. At fast the
reference arrives 0.015 ns earlier than in the top's own final report, and
the worst hold slack from a top input is 0.011 ns here against 0.04 ns there.
The top's sign-off judges these paths, and this run does not.

Run after the fixes
-------------------

The top's constraints now hold every slew to 0.75 ns, the engine's inputs
may change no earlier than 0.1 ns after its mean clock arrival, and both
levels were laid out again with larger repair margins, the top on 40 um
channels with the engine grid 60 um from the west edge and its scan segments
behind the engine chains (run record "Top routed on 40 um channels", commit
48fde6e). The budget check then passes in all six reports:

.. code-block:: text

   slow func: 256 timed, 4 constant, 4 unconnected, 8 scan data into SCD, 0 violations; worst setup slack +0.939 (u_eng3/rst_n), setup top +0.397 (u_eng1/scan_in[0]), setup engine +0.407 (u_eng0/rst_n), setup change -0.472 (u_eng0/res_valid)
   fast func: 256 timed, 4 constant, 4 unconnected, 8 scan data into SCD, 0 violations; worst hold slack +0.119 (u_eng0/fail_data[28]), hold top +0.003 (u_eng0/fail_data[21]), hold engine +0.074 (u_eng1/abort), hold change -0.196 (u_eng1/scan_in[0])
   check_budget: PASS, 0 violations in 6 reports

In func, the top's scan segment behind each engine chain starts at a scan
flop's ``SCD`` pin, which captures only with ``scan_en`` at 1. The check
holds these eight paths to positive slack and judges their budget in shift
(listed as "scan data into SCD").

Worst slack in ns of the flat design in that run:

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - clk
     - axi_clk
     - from top inputs (clk / axi_clk)
     - inside each engine
   * - func, slow, setup
     - 0.668
     - 3.172
     - 1.005 / 7.973
     - 0.799
   * - func, fast, hold
     - 0.016
     - 0.105
     - 0.098 / -0.006
     - 0.082
   * - shift, slow, setup
     - 32.158
     - none
     - 15.760
     - 32.289
   * - shift, fast, hold
     - 0.016
     - none
     - 0.035
     - 0.082

The hold miss from the top's inputs is an AXI input path. As noted above,
the flat session takes the port delays' reference register over the
engines' registers too, so these paths are judged by the top's own sign-off,
not here. The top keeps only 3 ps of its hold budget at
``u_eng0/fail_data[21]``, since the budget now gives the engine 0.1 ns. The
engine loses up to 0.47 ns of setup margin on its outputs in place
(``u_eng0/res_valid``), with 0.41 ns of its budget margin left.

Failing on bad inputs
---------------------

Each check was seen to fail once. The commands run from the project root,
with ``ENGINE=build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route``.

An engine SPEF cut after 20,000 of its 39,901 nets stops the first session
with ``flat_timing: 75404 loaded nets have no parasitics``, and make exits
with status 2:

.. code-block:: text

   awk '{print} /^\*END/ && ++n == 20000 {exit}' $ENGINE/6_final.spef > build/flat/bad/engine_half.spef
   make flat-timing FLAT_DIR=build/flat/bad FLAT_ENGINE_SPEF=build/flat/bad/engine_half.spef

A top netlist older than the engine netlist stops the first session with
``flat_timing: .../6_final.v is newer than build/flat/bad/top_old.v, route
the top again`` (status 2):

.. code-block:: text

   cp build/flow/bira_top/results/ihp-sg13g2/bira_top/route/6_final.v build/flat/bad/top_old.v
   touch -d '2026-12-23 04:00' build/flat/bad/top_old.v
   make flat-timing FLAT_DIR=build/flat/bad FLAT_TOP_NETLIST=build/flat/bad/top_old.v

A budget tightened by 0.15 ns on the top's side fails at fast, where the top's
worst hold margin is 0.125 ns (exit 1, nine lines like this one):

.. code-block:: text

   python3 scripts/check_budget.py --engine-netlist $ENGINE/6_final.v --tighten 0.15 build/flat/bira_top-func-fast/ports.txt

   TOP fast func u_eng2/res_data[5] hold: arrival 1.3814 required 1.1122 budget time 1.0875 top -0.0247 engine +0.2939 ns
   check_budget: FAIL, 9 violations in 1 reports

A report with one line deleted fails (exit 1):

.. code-block:: text

   grep -v '^u_eng1 abort ' build/flat/bira_top-func-fast/ports.txt > build/flat/bad/ports.txt
   python3 scripts/check_budget.py --engine-netlist $ENGINE/6_final.v build/flat/bad/ports.txt

   MISSING fast func u_eng1/abort hold: no line in the report
   check_budget: FAIL, 1 violations in 1 reports

What is not checked
-------------------

- Only the worst path through each pin is split. Where a boundary net has
  several loads inside the engine, the pin is timed at the load of that path.
- The engine's constraints take one reference register, the one nearest the
  mean. We use the mean itself, which differs by a few ps.
- Slew and load at the engine pins are not budgeted. Their effect shows only
  as the engine's loss of margin in place, which the check reports but does
  not limit beyond a negative margin.
- The engine's inner clock latency is reported, not checked against the
  1.4 ns target.
- Crosstalk is not analyzed. Variation is the 5% derate of the constraints.
- The sign-off command was not run on the top alongside this run, so the
  top's own figures above come from the flow's final report.
