Hold, engine outputs and drop at closure
=======================================

The first whole sign-off (layout of 48fde6e) passed timing and drop at both
levels, but with little hold left at the top, with engine outputs loaded far
beyond their budget, and with a drop figure from the flow that disagreed
with sign-off's by a factor of seven. This record covers the three layout
fixes and the changes to flat timing that came with them. Each "after"
figure comes from the layout of commit 73cf78b, which ``make route-top``
rebuilds exactly (4 threads).

Hold after routing
------------------

Sign-off read +0.018 ns of hold at the top's fast corner, into the solution
store:

.. code-block:: text

   Startpoint: u_coll.write_data[25]$_DFF_P_
   Endpoint: u_store.u_mem (rising edge-triggered flip-flop clocked by clk)
        1   44.6069    0.0666    0.0892    1.1515 ^ load_slew1405/X (sg13g2_buf_2)
        1    2.9843    0.0173    0.1391    1.2907 ^ hold3585/X (sg13g2_dlygate4sd2_1)
                              0.3354    1.3264   library hold time
                                        0.0180   slack (MET)

We timed the same path on the flow's own databases. The hold repair at
global route had left it at +0.154 ns, and the flow's extraction after
detailed routing read +0.030 ns. The estimate at global route put 81 fF on
the net that ``load_slew1405`` drives, which extraction finds at 51 fF, so
the slew into the delay cell fell from 0.096 to 0.072 ns and the cell ran
70 ps faster (0.209 to 0.139 ns). The capture clock at the memory also came
15 ps later than estimated. Sign-off extracts the fast corner with 0.88
times the nominal capacitance, which took the last 12 ps.

The loss arises at the estimate, so hold is now repaired a second time on
the routed database (``flow/common/hold_eco.tcl``, a stage between detailed
routing and fill at both levels): extraction, ``repair_timing -hold`` with
0.1 ns in hand and no setup margin, slew repair of the new nets (one delay
cell had broken the 0.75 ns limit on its routed wire), legalization, and an
incremental route of every net on a new or moved cell. On the top it
inserted 72 delay cells for 15 endpoints and rerouted 141 nets, with no
router violation after the second pass.

Engine outputs in place
-----------------------

The engine is closed against 20 fF on each output, but in place
``u_eng0/stat_busy`` drove 0.11 pF and ``u_eng1/abort`` had driven 0.25 pF
on an earlier layout, and the engine lost up to 0.47 ns of its own setup
margin there. The top now buffers each of the 52 engine outputs with an
``sg13g2_buf_4`` of its own and fixes it, with the antenna diode that the
buffer's input needs, on the nearest free sites outside the pin's face
(``flow/bira_top/engine_outputs.tcl``, after scan stitching). The net from
the pin to the buffer is kept from repair. A first version left the diodes
to the later diode step, whose legalization put one 170 um away, and repair
put a ``buf_8`` 150 um down one scan output, so both are placed here now.

.. code-block:: text

   ok   52 engine outputs buffered, at most 14.9 um from the pin
   engine output loads in place (fF): instance pin wire pins load budget
     u_eng2 res_data[0] 1.1 5.7 6.8 20.0
     u_eng1 stat_busy 4.2 5.7 9.9 20.0

Flat timing and the budget
--------------------------

Three changes to flat timing came with these runs:

- The top's port delays now take the reference register of the top alone,
  as the top's sign-off does, where the flat session had taken the mean over
  the engines' registers as well.
- An output's engine margin takes the engine's mean with the launch's own
  arrival at the ``clk`` pin. The buffered outputs are faster than the
  engine alone sees them, and the late derate on the top's tree then charged
  the engine 0.13 ns of pessimism that no real path has:
  ``ENGINE fast func u_eng1/res_data[0] hold: ... top +0.2963 engine -0.0087 ns``.
- The engine's minimum input delay is 0.05 ns, down from 0.1 ns, because
  the top was left short of its share with 0.1 ns while the engine, which
  now repairs hold after routing, kept 0.146 ns:
  ``TOP fast func u_eng1/fail_data[14] hold: ... top -0.0007 engine +0.1509 ns``.

Drop on the channel rail
------------------------

The flow's final report read 4.52% on VSS on the layout of 48fde6e, and
sign-off 0.64%. With both voltage files sorted, the worst nodes are the same
rail, the lowest row of the horizontal channel at y = 1477.98 um:

.. code-block:: text

   clkbuf_4_0_0_clk,VSS,Metal1,2227.4170,1478.4080,0.054300   (flow)
   clkbuf_4_0_0_clk,VSS,Metal1,2227.4170,1478.4080,0.007620   (sign-off)

The core grid's TopMetal1 straps in the channel start 9.6 um above the south
engines (at 1484.91 um on VSS), so that row's ground rail had no via over the
engines' width and was fed along 1.3 mm of Metal1. The two analyses differ
in their feed (the flow has no feed-point file and uses its own default,
sign-off the points of ``power.sources``) and in their load (the flow counts
11.6 mW of the top's own cells, sign-off 60.7 mW with the engines and a
testbench activity). We did not find which of these made the flow's figure
the larger, and both figures fell once the rail was fixed. A 2 um gap of the engine macro grid to the core grid was tried
first and made things worse (3.57% on VDD), because the straps then stopped
short of the channel's top rail too. The fix cuts the channel's lowest row
over the south engines (``flow/bira_top/channel_rows.tcl``).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 48fde6e
     - 73cf78b
   * - top hold slack at sign-off, fast (ns)
     - +0.018
     - +0.139
   * - top setup slack at sign-off, slow (ns)
     - +0.688
     - +0.697
   * - engine hold / setup slack at sign-off (ns)
     - +0.066 / +0.560
     - +0.130 / +0.571
   * - top drop at sign-off, worst net
     - 0.635%
     - 0.134%
   * - flow's drop at the top, VSS / VDD
     - 4.52% / 0.19%
     - 0.10% / 0.15%
   * - engine drop at sign-off
     - 0.018%
     - 0.017%
   * - largest load on an engine output in place
     - 0.11 pF (0.25 pF on 7046d4b)
     - 9.9 fF
   * - flat timing, least slack of the assembled block (ns)
     - +0.011 (hold, from a top input)
     - +0.085 (hold, ``s_axi_wready``)
   * - budget check, least top / engine margin (ns)
     - +0.003 / +0.074 (hold)
     - +0.047 / +0.055 (hold)
   * - power at sign-off, top with engines / engine (mW)
     - 60.68 / 13.84
     - 61.54 / 14.11

The "after" sign-off figures come from runs with ``--only`` of every layout
and timing check (build/signoff/eng_phys and top_phys), which passed every
check they ran. The top's ``goals`` failed in that run only because the
testbench figures were not measured, and the testbench, coverage, mutants,
gate-level runs and ``levels`` were not run. The whole runs are in the
README's targets table.

.. image:: bira_top_closure.png

The routed top of 73cf78b without its supply grid. The engine output
buffers sit at the engines' east faces beside the vertical channel and the
corridor, where the result and configuration pins are, and at the west
faces for ``abort``.

What failed or was not checked
------------------------------

- The hold stage uses the flow's nominal extraction with a fixed 0.1 ns
  margin for sign-off's minimum RC; the margin is not derived per path.
- The delay cells that the hold stage adds to ``scan_en`` and ``scan_in``
  paths in the flow are not timed at sign-off, where case analysis holds
  those ports, and cost setup only in the flow.
- The channel's other rows, and the rows between the engines and the die
  edges, were not checked rail by rail. Their drop is in both analyses'
  maps and stays below the figures above.
