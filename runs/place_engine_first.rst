First placement of the engine
=============================

The first full-size engine netlist (25,003 logic cells, 8,176 registers,
665 clock gates, three memories) was placed with the floorplan, scan swap,
stitching and grid of the floorplan page. The flow stopped after detailed
placement, where the stock flow leaves timing unrepaired until the clock
tree.

Setup at the slow corner missed by 2.16 ns. The worst paths start at the
front end's S3 valid register and end at the column count register, through
the 256-way read of the column counters::

    Startpoint: u_front.s3_valid$_DFF_PN0_
    Endpoint: u_front.s3_col_count[1]$_DFF_PN0_
    clk  -2.16

The cause was the missing repair, not the floorplan. The placement overflow
was 0.0998 and the endpoints were spread over the core. We added the flow's
timing repair after detailed placement to the placement targets, and read
timing after it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before repair
     - After repair
   * - setup WNS, slow (ns)
     - -2.16
     - 0.58
   * - setup TNS, slow (ns)
     - -1334.10
     - 0.00
   * - hold WNS, fast (ns)
     - -0.17
     - 0.04
   * - cell area with memories (um2)
     - 1,124,781
     - 1,126,913

The repaired figure is from ideal clocks and placement parasitics. Clock
tree, routing and extraction were not run, and the IR drop of the grid was
not analyzed. The same targets then placed the top at -0.03 ns of setup
slack and 0.04 ns of hold slack.

.. image:: bira_engine_placed_first.png
