Engine port budgets
===================

``bira_engine`` is hardened once and placed four times in ``bira_top``:
``u_eng0`` mirrored (MX) in the northwest, and ``u_eng1``, ``u_eng2`` and
``u_eng3`` in R0. One abstract serves all four placements, so the engine has
one set of port budgets, and the top has to meet the complement of that set at
each placement. Every engine input except ``rst_n`` and the scan controls
goes straight into a register, and every output comes from a register, so a
boundary path is a register, a wire on each side of the pin, and a register.
Those budgets are wire budgets.

Budget rule
-----------

All port delays count from the mean clock arrival at the engine's registers,
as the sign-off helper gives it (``at_mean_arrival clk``). Before clock tree
synthesis that is the ideal clock edge. The clock uncertainty of 0.255 ns is
charged to the engine side. Every budget is a share of the period, so it
follows the period of the release.

- A registered port gets half of the period outside the engine, which is the
  top's share. Inside, an input must reach its register, setup included, and
  an output its pin, within the rest of the period less the uncertainty.
- A through port gets 65% of the period outside and the rest, less the
  uncertainty, inside. These are ``rst_n``, ``scan_en``, ``test_mode``,
  ``scan_in`` and ``scan_out``, which the top can connect to its own ports
  with no register between (the reset through the test bypass of its
  synchronizer, the scan controls directly, and the chain ends if the
  engine's chain is the first or the last part of a top chain). The top's
  own port budget of 40% of the period then comes off the outside share, and
  the rest is the top's wire.
- In mode ``shift`` (40 ns) a registered port gets 20 ns outside and a
  through port 26 ns.
- The minimum input delay is 0.05 ns and the minimum output delay 0 for every
  port in both modes. The engine's sign-off configuration writes the budget
  as shares of the period, and sign-off holds the constraints to it. Its
  input minimum is 1.25% of the period (0.1 ns at 8.00 ns), which the 0.05 ns
  of the constraints meets. Releases 1.0 and 1.1 used 1.18% (0.1 ns at
  8.51 ns).
- Every output is closed against a load of 20 fF. In place the top drives
  none of them further than a buffer of its own (``sg13g2_buf_4``) and an
  antenna diode, both fixed within 15 um of the pin, so the load stays at
  6.8 to 9.9 fF (flat timing of the closure layout, commit 73cf78b). The floorplan check holds the
  buffers and the budget check holds each load.

In mode ``func`` the rule gives these times, in ns. Release 2.0 runs ``clk``
at 8.00 ns, and releases 1.0 and 1.1 ran it at the specification's 8.51 ns.

.. list-table::
   :header-rows: 1

   * - Part of a boundary path
     - Rule
     - Release 2.0
     - Releases 1.0 and 1.1
   * - registered port, outside (top)
     - 50% of the period
     - 4.00
     - 4.255
   * - registered port, inside (engine)
     - period - outside - 0.255
     - 3.745
     - 4.00
   * - through port, outside (top)
     - 65% of the period
     - 5.20
     - 5.53
   * - through port, inside (engine)
     - period - outside - 0.255
     - 2.545
     - 2.72
   * - through port, the top's wire behind its own port
     - 65% - 40% of the period
     - 2.00
     - 2.13
   * - fail stream port to the top's first register, and the top's last
       register to the abort port
     - period - 4.25 - 0.255
     - 3.495
     - 4.005

The fail streams and aborts have an absolute delay of 4.25 ns at the top's
ports, so the top's paths behind them lose the whole of a shorter period.
Every other inside time grows with the period, so an engine that meets its
budgets at 8.00 ns meets those of 8.51 ns too.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Face (R0)
     - Class
     - Path inside the engine
   * - ``fail_valid``, ``fail_data``
     - in
     - 1, 34
     - west, south end
     - registered
     - input register of ``u_front``
   * - ``abort``
     - out
     - 1
     - west, south end
     - registered
     - abort output register
   * - ``cfg_spare_rows``, ``cfg_spare_cols``, ``cfg_thr_rows``,
       ``cfg_thr_cols``
     - in
     - 3, 3, 4, 4
     - east, north end
     - registered
     - configuration input registers
   * - ``res_ready``
     - in
     - 1
     - east, north end
     - registered
     - input register of ``u_result``
   * - ``res_valid``, ``res_data``, ``stat_busy``
     - out
     - 1, 8, 1
     - east, north end
     - registered
     - output registers
   * - ``rst_n``
     - in
     - 1
     - east, north end
     - through
     - reset tree to every reset pin, recovery and removal
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - east, north end
     - through
     - scan enable tree to every scan register and clock gate
   * - ``scan_in``
     - in
     - 2
     - east, north end
     - through
     - first register of each chain
   * - ``scan_out``
     - out
     - 2
     - east, north end
     - through
     - last register of each chain

``scan_en`` is held at 0 in mode ``func`` and at 1 in mode ``shift`` by case
analysis. The layout constraints leave it free, and then time it with this
budget.

Derivation
----------

We measured the parts of a boundary path at the slow corner
(slow_1p08V_125C) with the 5% late derate, on a register, a chain of repeated
wire and a register. The wire takes the platform's averaged signal RC
(2.07 ohm and 0.173 fF per um), which is pessimistic for the Metal4 and Metal5
tracks that long boundary nets will use.

.. list-table::
   :header-rows: 1

   * - Part
     - Slow corner
   * - register clock to output (``sg13g2_dfrbpq_1``)
     - 0.27 ns
   * - register setup
     - 0.20 to 0.25 ns
   * - wire repeated by ``sg13g2_buf_8`` every 250 um
     - 0.64 ns per mm
   * - wire repeated by ``sg13g2_buf_4`` every 250 um
     - 0.91 ns per mm

When the budgets were set the outline was not fixed. The first floorplan of
the specification has engines of about 1,100 um on a side, but the first
synthesis points to about 1,450 um (2.1 mm2 at 52%), so we take that, with
40 um channels and the same arrangement. Each entry is the longest single
register-to-register hop outside the engine, with the top's own pipeline
stages in place. We take 0.65 ns per mm and add the launch register, or the
setup of the capturing register. The budget is that of 8.00 ns.

.. list-table::
   :header-rows: 1

   * - Placement
     - Longest hop outside
     - Length
     - Estimate
     - Budget
   * - ``u_eng0`` (northwest, MX)
     - top-side pins at the channel crossing to the strip (results)
     - 1.7 mm
     - 1.4 ns
     - 4.00 ns
   * - ``u_eng1`` (southwest, R0)
     - configuration registers in the AXI corridor to the top-side pins at
       the crossing
     - 3.0 mm
     - 2.3 ns
     - 4.00 ns
   * - ``u_eng2`` (south-centre, R0)
     - top-side pins to the strip
     - 0.3 mm
     - 0.5 ns
     - 4.00 ns
   * - ``u_eng3`` (north-centre, R0)
     - quadrant 3's channel stage to the quadrant-side pins at the crossing
     - 0.75 mm
     - 0.8 ns
     - 4.00 ns
   * - every placement
     - top port ``rst_n`` (through the test bypass) or ``scan_en`` to the
       engine pin at the crossing, after the top's port budget of 3.20 ns
     - 2.5 mm
     - 5.1 ns
     - 5.20 ns

Inside the engine, the port registers must be placed within about 200 um of
their pins, which gives 0.27 + 0.13 + 0.25 = 0.65 ns against 3.745 ns. This
holds for the first and last register of each scan chain too, against
2.545 ns, so the chains must start and end at the top-side pins. The reset
and scan enable trees are the long paths inside: about 8,200 sinks at a
fan-out of 8 need five levels of buffers across the 1.45 mm core, about
1.8 ns plus a recovery or setup time of 0.2 to 0.25 ns, against 2.545 ns.
The reset recovery from ``rst_n`` was the engine's worst setup path in the
flow's reports at its first route (run record "First route of the engine").

On registered ports the top keeps at least 1.7 ns of its 4.00 ns (the
configuration hop to ``u_eng1``) and the engine about 3.1 ns of its
3.745 ns. We split the period evenly rather than give the top more, for
these reasons:

- The margin covers the offset between the top's clock tree and the engine's
  own tree, which flat timing sees and the budgets do not.
- Hold buffers on the boundary nets, which both levels may add, cost setup
  time on the same nets.
- The same split holds in mode ``shift``, where only scan paths are timed.

The through ports are tight on both sides, with about 0.1 ns outside and
0.5 ns inside. In sign-off mode ``func`` only ``scan_out``, and ``rst_n`` from
the synchronizer, are timed at the functional period, because the scan
controls are constant there. The layout constraints time all of them at the
functional period, which is stricter than sign-off needs. If the top cannot
meet the chain ends, it adds a register to its own segment of each chain next
to the engine pins.

Each side repairs its own hold. The engine must meet hold at its input
registers for data that changes 0.05 ns after its mean clock arrival, and the
top must not change an engine input earlier than that. The minimum was 0 in
the first budget and 0.1 ns in the second. Flat timing of the first routed top then found the engine
2 ps short of hold at ``u_eng0/fail_data[4]``, because the top's tree skews
the engine's registers against their mean, while the top kept at least
0.23 ns after the mean on every engine input (see "Flat timing"). An engine
output may change at the mean arrival itself, and the top's capture
registers must hold against that.

Both levels now repair hold a second time after detailed routing, on
extracted wires with 0.1 ns in hand. With a minimum of 0.1 ns the top was
left 0.7 ps short of its share at ``u_eng1/fail_data[14]`` while the engine
kept 0.146 ns there, so the minimum is now 0.05 ns. The closure layout then
leaves the top at least 0.047 ns and the engine at least 0.055 ns of hold
at every engine pin (flat timing, commit 73cf78b, run record "Hold, engine
outputs and drop at closure").

The first 8.00 ns layout left the engine 29 ps short of its share at
``scan_in[1]`` in mode ``shift``. In place the top's tree and the variation
on its longer insertion took up to 0.25 ns of hold from the engine's side,
more than the routed repair keeps in hand. The budget stays at 0.05 ns, and
the engine's layout constraints repair the hold of ``fail_*``, ``cfg_*``,
``res_ready`` and ``scan_in`` against a minimum 0.2 ns below it. The reset
and the scan controls keep 0.05 ns, to leave the reset recovery alone. The
second layout leaves the engine at least 0.083 ns and the top at least
0.078 ns of hold at every engine pin (run record "Closure at 8.00 ns").

Margins at 8.00 ns
------------------

Release 1.0 left 0.571 ns of setup in the engine and 0.697 ns in the top at
8.51 ns, and the budget check left the engine 0.420 ns and the top 1.045 ns
of setup (``make signoff`` of release 1.0, run record "Release 1.0"). The
0.51 ns cut to 8.00 ns falls on a path as follows:

- A register-to-register path inside either level loses all of it.
- Each side of a registered boundary path loses half, 0.255 ns.
- A through port loses 0.1785 ns inside the engine (35%) and 0.3315 ns
  outside (65%). Behind a top port, 0.1275 ns of that falls on the top's
  wire.
- The top's paths behind the fail-stream and abort ports lose all of it.

With the layouts of release 1.0, no setup slack would fall by more than
0.51 ns, which leaves the engine at least 0.061 ns and the top at least
0.187 ns. The budget check's margins would fall by at most 0.255 ns on the
engine's side and 0.3315 ns on the top's, to at least 0.165 ns and 0.71 ns.
These figures are derived, not measured. The second 8.00 ns layout, on
which release 2.0 is built, measured setup +0.250 ns in the engine and
+0.289 ns in the top at sign-off, and budget-check margins of at least
0.166 ns (engine) and 1.379 ns (top) at the slow corner (run record "Closure
at 8.00 ns"). Hold does not depend on the period; the new layout changed it
as above.

Clock latency target
--------------------

The top's clock tree is balanced to the engine's clock latency, which we set
as a target before the engine is laid out:

- The mean clock arrival at the engine's registers is 1.4 ns after the edge
  at its ``clk`` pin, at the slow corner. Registers behind the engine's own
  clock gates count in the mean.
- Every port register of the engine is within 0.15 ns of that mean.
- The top delivers ``clk`` to each engine pin 1.4 ns before it reaches the top
  registers that exchange data with that engine.

The target comes from the tree that the engine needs: an input buffer and
about 0.75 mm of repeated trunk to the middle of the core (0.5 ns), five
levels of ``sg13g2_buf_8`` at a fan-out of 8 for about 8,200 registers
(0.15 ns each), and one ``sg13g2_slgcp_1`` on gated branches (0.18 ns). Once the engine is routed,
the latencies in its timing views replace this target at each corner, and the
top is balanced to those.

Issued again for release 2.5 from the ``make signoff`` run of f24fee0: the
engine's mean register arrival is 1.403 ns at the slow corner (0.914 ns
typical, 0.637 ns fast; 1.366, 0.887 and 0.617 ns in 2.4), at the 1.4 ns
target, and its port registers are within 0.114 ns of it (sign-off
``port_skew_ns``). The top, rebuilt on these views, delivers ``clk`` to the
engine pins 1.565 to 1.616 ns after its own ``clk`` pin and reaches its own
registers at 2.820 ns (slow), so the engine registers see the edge 2.899 to
2.957 ns after the top's pin. The budget check passed at 8.00 and 8.51 ns on
these trees.

Constraint files and modes
--------------------------

Each level has one constraint file (``constraints/bira_engine.sdc`` and
``constraints/bira_top.sdc``), and the mode is chosen by the variable
``SIGNOFF_MODE``:

- ``func``: ``clk`` at 8.00 ns (8.51 ns in releases 1.0 and 1.1),
  ``axi_clk`` on the gate output of ``u_clkrst.u_axi_gate``, ``scan_en`` and
  ``test_mode`` held at 0.
- ``shift``: ``clk`` at 40 ns, ``scan_en`` and ``test_mode`` held at 1, no
  ``axi_clk`` because the open gate passes ``clk``, and every port at 40% of
  the period at the top.
- unset, for synthesis and layout: the clocks of ``func`` with ``scan_en``
  and ``test_mode`` left free.

We chose one file per level because the port lists and budgets then stand
once, and because the flow needs the third set anyway. With the scan controls
free, shift paths and the test bypass of the reset synchronizers are timed and
hold-repaired at the functional period, which covers the slower shift clock.
After clock tree synthesis the flow sources the same file again with
``clock_tree_built`` set, and every port delay then takes the register nearest
the mean arrival as its reference pin. Timing views are written with
``timing_view`` set to 1, which leaves out the port drivers.

``axi_clk`` is defined as the high phase of every second ``clk`` period
(edges 1, 2 and 5 of ``clk``), which is the pulse that the gate passes. Paths
between ``clk`` and ``axi_clk`` are timed as ordinary paths. Neither level has
a false path or a multicycle path. The only exceptions are the case analysis
of the scan controls and the generated clock, each with its reason in the
file.
