Closure at 8.00 ns
==================

Release 2.0 is the release 1.1 function, merged into the sources, closed at
8.00 ns (125 MHz) on the release 1.0 floorplan and outline. This record
covers the two layouts that decided the grade: the first layout at 8.00 ns
on commit 600c16a (the period change alone), which met timing at both
levels and failed the budget check on the engine's side of ``scan_in[1]``,
and the second on commit 113e37a, which passes. Both were built with
``make route-top`` on the working build, 4 router threads, with nothing
else of weight on the host.

.. image:: bira_top_2_0.png
   :width: 70%

The top of the second layout (``scripts/routed_picture.tcl``). The engine
is ``bira_engine_2_0.png`` beside this record.

First synthesis at 8.00 ns
--------------------------

Synthesis keeps its area-driven mapping (design review G2). We read the
engine's size before any layout:

.. list-table::
   :header-rows: 1

   * - Engine
     - 8.51 ns (release 1.0 build, cfb979c)
     - 8.00 ns (600c16a)
   * - cells (synthesis estimate)
     - 30,542
     - 30,671
   * - area (um2)
     - 822,990
     - 824,973
   * - start utilization, floorplan hook
     - 51.7%
     - 51.8%
   * - start utilization, floorplan check
     - 51.8%
     - 51.9%
   * - estimate of the layout's setup
     - met by 0.02 ns
     - met by 0.02 ns

The netlist grew by 0.24% of area, well inside the 53% bound of the
floorplan check and the 34,000-cell ceiling, so the outline and the
die-area goals stay. The top synthesized to 5,151 cells (5,010 at
8.51 ns; the two flops and the cones of the merged change account for
most of it).

First layout
------------

The flow met 8.00 ns at every stage at both levels with no change but the
period. Worst setup slack in the flow, slow corner, per path group:

.. list-table::
   :header-rows: 1

   * - Level, group
     - placed
     - clock tree
     - global route
     - final
   * - engine, ``clk``
     - +0.38
     - +0.34
     - +0.42
     - +0.41
   * - engine, reset recovery
     - +0.37
     - +0.37
     - +0.43
     - +0.47
   * - top, ``clk``
     - +0.12
     - +0.01
     - +0.28
     - +0.34

Sign-off's timing of that layout (``--only slack,electrical``, own output
folders) read setup +0.369 ns and hold +0.126 ns at the engine, +0.319 and
+0.118 ns at the top, with ``period_ns`` 8.0. The flat timing of the four
engines in place then failed the budget check:

.. code-block:: text

   ENGINE fast shift u_eng3/scan_in[1] hold: arrival 1.6157 required 1.2216 budget time 1.1928 top +0.4229 engine -0.0288 ns
   fast shift: 264 timed, ... 4 violations; ... hold engine -0.029 (u_eng3/scan_in[1]), hold change -0.184 (u_eng3/scan_in[1])
   check_budget: FAIL, 8 violations in 6 reports and the output loads

The path itself held by 0.39 ns in place. The fault was in the split. Each
engine's first flop of chain 1 sits behind ``scan_in[1]`` with a short path,
and the engine's hold repair left it at about the repair's own margin
against the budget's 0.05 ns minimum. In place, the top's tree and the 5%
variation on its longer insertion took 0.18 ns (fast) to 0.25 ns (typical)
of hold from the engine's side, more than that margin. Release 1.0 had
passed with 0.055 ns, so the new placement of the chain's first flop was
enough to tip it.

Fix
---

The budget stays as it is: the top keeps delivering data no earlier than
0.05 ns after the mean clock arrival. The engine's layout now repairs the
hold of its data inputs and of ``scan_in`` against a minimum 0.2 ns below
that (mode ``layout`` of the engine constraints only). Sign-off and the
budget check read modes ``func`` and ``shift``, which keep 0.05 ns. The reset
and the scan controls are left out, because padding ``rst_n`` would cost the
reset recovery, the engine's worst setup group. The engine's hold stage
inserted 111 buffers on the routed database.

Second layout
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 8.51 ns, release 1.0 (make signoff of cfb979c)
     - 8.00 ns, first layout
     - 8.00 ns, second layout
   * - engine setup / hold at sign-off (ns)
     - +0.571 / +0.130
     - +0.369 / +0.126
     - +0.250 / +0.130
   * - top setup / hold at sign-off (ns)
     - +0.697 / +0.139
     - +0.319 / +0.118
     - +0.289 / +0.090
   * - flat timing, least setup / hold (ns)
     - +0.085 (hold)
     - not read
     - +0.259 / +0.097
   * - budget check, engine hold (ns)
     - +0.055
     - -0.029
     - +0.083
   * - budget check
     - PASS
     - FAIL, 8 violations
     - PASS

Worst path of each group at sign-off, slow corner, mode ``func``:

.. list-table::
   :header-rows: 1

   * - Level, group
     - 8.51 ns, release 1.0
     - 8.00 ns, second layout
   * - engine, reset recovery
     - ``rst_n`` to ``u_front.u_dedup.g_entry[18].entry[5]``, +0.571
     - ``rst_n`` to ``u_result.cols[4]``, +0.394
   * - engine, ``clk``
     - ``u_front.s3_valid`` to ``u_front.s2_table_groups[5]``, +0.889
     - ``u_match.frontier[16]`` to ``u_match.state[0]``, +0.250
   * - top, ``clk``
     - ``u_store.u_mem`` to ``u_store.rdata[25]``, +0.697
     - ``u_store.u_mem`` to ``u_store.rdata[2]``, +0.289
   * - top, ``axi_clk``
     - reset synchronizer to ``u_axi.s_axi_rvalid``, +2.689
     - the same, +2.677
   * - top, reset recovery
     - reset synchronizer to ``u_ingress1.g_out[0].abort``, +1.409
     - reset synchronizer to ``u_ingress1.g_out[2].abort``, +1.455

The groups that the plan named as the likely fights all hold with room. The
reset recovery at its through-port budget (2.545 ns inside) leaves +0.39 ns.
u_match's level step is now the engine's worst ``clk`` path at +0.25 ns.
In the flow's final endpoint list u_front's S3 counts read +1.02 ns, and no
data endpoint of u_result is among the 5,000 worst ``clk`` endpoints, which
reach +1.08 ns. At the top the store's read data is the worst path, while
u_coll's write data holds +6.9 ns at the store's data pins. No
RTL change and no sizing or placement change was needed, so no equivalence
proof beyond the usual ones was due.

The same layout timed flat at the specification's 8.51 ns (``make
check-budget-spec``) passes the budget check with least setup +0.769 ns and
hold +0.097 ns, so release 2.0 meets the specification's clock as well.

Own checks on the second layout, working build: floorplan check of both
levels (also the routed top's final DEF), scan shift, four-state runs,
placed-engine equivalence and the budget check at 8.00 and 8.51 ns, all
passing. The early checks passed on the first layout and were not run again
on the second. The column counter check and the testbench runs of both
levels' function checks passed at 8.00 ns on the merged RTL (12 of 12 and
15 of 15 items). The function checks' mutant runs were stopped to leave the
host to the clean-checkout ``make signoff``, which runs them whole.

What was not done
-----------------

- The strict antenna deck was not run on either working layout; the
  clean-checkout ``make signoff`` runs it.
- The hold margin of 0.2 ns is one step sized from the first layout's loss
  (0.25 ns at most); it was not tuned further.
- The engine's ``clk`` setup fell from +0.369 to +0.250 ns between the two
  layouts. Its worst path moved into u_match, on a placement that the added
  hold buffers changed; we did not trace it further, since it meets with
  room.
