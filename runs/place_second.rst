Second placement: MATRIX_N of 24 and a squarer engine
=====================================================

Two changes since the first placement:

- ``MATRIX_N`` went from 32 to 24, the legal value nearest the engine's cell
  estimate (see the synthesis record). The engine netlist fell from 33,844 to
  29,910 cells without buffers and ties.
- The engine's core height over width went from 1.2 to 1.1. The top's die
  height is two engines plus the channel and edges, and its width is 1.3
  times that, so a squarer engine shrinks the die as long as the north row
  stays clear of the keep-out. The AXI corridor between ``u_eng3`` and the
  keep-out narrowed from 474 to 212 um, still twice the 100 um that the AXI
  logic needs.

The test-mode input was also held low in the layout constraints. It only
steers the reset bypass, and at the functional period its path to the
engines' resets was the top's worst (-0.38 ns) for a mode that never runs at
that period.

.. list-table::
   :header-rows: 1

   * - Figure
     - First
     - Second
   * - engine die (um)
     - 1320.0 x 1587.6
     - 1321.9 x 1455.3
   * - top die (um)
     - 4232.2 x 3258.4
     - 3888.0 x 2993.8
   * - engine setup WNS, slow (ns)
     - 0.58
     - 0.64
   * - engine hold WNS, fast (ns)
     - 0.04
     - 0.05
   * - top setup WNS, slow (ns)
     - -0.03
     - 0.54
   * - top hold WNS, fast (ns)
     - 0.04
     - 0.03

From the placed timing report of the top (ideal clocks, placement
parasitics)::

    Group                                  Slack
    axi_clk                                 2.01
    clk                                     0.54

All figures are from ideal clocks and placement parasitics, and the top's
rest on the engine's views from its placement, so they are estimates. The
clock trees, routing, extraction and IR drop were not run. The pictures show
every layer, so the power grids dominate them.

.. image:: bira_engine_placed.png

.. image:: bira_top_placed.png
