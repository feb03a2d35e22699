Power at release 2.1
====================

This record is the basis of the release 2.2 power work: the power of both
levels of release 2.1 on the workload, broken down below the total by unit
and by cell class. Each release 2.2 change names the line of it that it
attacks.

The run
-------

The figures come from the whole sign-off runs of both levels in
``make release`` on a clean checkout of ca10d38 (run record "Release 2.1",
section make release), alone on the host at 6 cores: the run named
``test=workload,phase=0``, mode ``func``, corner ``typ_1p20V_25C``, clk at
8.00 ns, 100% of 150,466 engine pins annotated. The ``make signoff`` run of
the same checkout gave the same power_mw at both levels, since both final
DEFs are the same files. A power-only sign-off run
(``signoff run signoff/bira_engine.toml --only power``) of the same engine
layout in the working build gave 14.9148 mW again, to the last digit, in
3 min 22 s.

The tables below were written by ``make power-breakdown`` (script
``scripts/power_breakdown.py``) from each run's report, its per-instance
power file and the final netlists of ca10d38. The script's rules:

- A named instance belongs to the deepest listed unit in its hierarchical
  name (``u_front.u_dedup.*`` to u_dedup). A named register outside every
  unit is the level's own logic (engine: the input and configuration
  registers).
- Synthesis and the layout flow leave most gates and every inserted buffer
  without a unit in the name. Such a cell is split among the units of the
  registers, clock gates, macros and output ports that its output reaches
  through other unnamed cells, in proportion to their count. Clock tree
  buffers are therefore split by the sinks that they drive.
- Clock buffers and inverters are those whose input is on a clock net (the
  clock port, a clock buffer's output or a clock gate's output). Hold
  buffers are the cells of the flow's hold repair (named ``hold*``).
- The script exits 1 on a line of the power file or a netlist statement
  that it cannot read, on an instance of one file that the other lacks
  (fill, tap and antenna cells are not in the netlist), and when its sum
  differs from the run's power_mw by more than 0.05%. The model tests
  (``tests/model/test_power_breakdown.py``) saw each of these exits on a
  bad input of their own netlist, and the sums by unit and class on a good
  one.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bira_engine``
     - ``bira_top``
   * - power_mw
     - 14.915
     - 65.298
   * - internal_power_mw
     - 11.401
     - 4.058
   * - switching_power_mw
     - 3.503
     - 1.578
   * - leakage_power_mw
     - 0.012
     - 0.002
   * - clock_power_mw
     - 5.416
     - 2.649
   * - sequential_power_mw
     - 4.366
     - 2.590
   * - combinational_power_mw
     - 1.799
     - 0.245
   * - macro_power_mw
     - 3.335
     - 59.813
   * - workload_ns
     - 57,484
     - 57,484
   * - workload_energy_nj
     - 857.36
     - 3,753.58

The top's macro figure holds each engine at its own run's power_mw
(4 x 14.915 = 59.659 mW) and the two SRAMs of the top (0.154 mW). The top's
own logic draws 5.64 mW.

Engine by unit (mW)
-------------------

.. code-block:: text

   unit                 cells      mW  share  clock tree   gates   flops   hold  macros   logic
   u_front              10716   7.722  51.8%       1.718   0.529   1.050  0.007   3.122   1.296
   u_dedup               6188   3.039  20.4%       0.384   0.225   2.075  0.001   0.000   0.355
   u_compact            13230   0.995   6.7%       0.658   0.291   0.031  0.000   0.000   0.014
   u_match               5042   0.757   5.1%       0.522   0.137   0.085  0.000   0.000   0.013
   u_log                  534   0.653   4.4%       0.202   0.000   0.167  0.010   0.213   0.061
   u_ctrl                1409   0.590   4.0%       0.240   0.004   0.332  0.000   0.000   0.014
   bira_engine (own)      215   0.445   3.0%       0.158   0.004   0.257  0.010   0.000   0.015
   u_reduce              1072   0.420   2.8%       0.200   0.006   0.213  0.000   0.000   0.001
   u_result              1591   0.230   1.5%       0.099   0.004   0.127  0.000   0.000   0.001
   u_cover               2318   0.064   0.4%       0.030   0.004   0.029  0.000   0.000   0.001

Cells are counted fractionally where split; 73,918 fill, tap and antenna
cells draw 0.000 mW.

Engine by cell class
--------------------

.. code-block:: text

   class                         cells      mW  share  internal  switching  leakage
   clock buffers and inverters    2695   4.212  28.2%     1.991      2.219   0.0011
   clock gates                     633   1.204   8.1%     1.196      0.008   0.0003
   flops                          7458   4.366  29.3%     4.337      0.023   0.0058
   hold buffers                   2260   0.029   0.2%     0.019      0.009   0.0003
   macros                            3   3.335  22.4%     3.334      0.000   0.0005
   other logic                   29267   1.770  11.9%     0.523      1.243   0.0037

Top by unit (mW)
----------------

.. code-block:: text

   unit                 cells      mW  share  clock tree   gates   flops   hold  macros   logic
   u_eng0 .. u_eng3        4   59.659  91.4%       0.055   0.000   0.000  0.000  59.659   0.005
   u_ingress3             269   0.928   1.4%       0.327   0.009   0.474  0.009   0.000   0.109
   u_coll                 589   0.877   1.3%       0.565   0.004   0.306  0.000   0.000   0.002
   u_fmt                 1567   0.630   1.0%       0.252   0.006   0.366  0.000   0.000   0.005
   u_ingress2             186   0.474   0.7%       0.153   0.005   0.262  0.025   0.000   0.029
   u_bridge               736   0.452   0.7%       0.198   0.000   0.251  0.000   0.000   0.003
   u_ingress1             213   0.451   0.7%       0.234   0.005   0.196  0.012   0.000   0.004
   u_ingress0             171   0.438   0.7%       0.214   0.006   0.204  0.010   0.000   0.003
   u_store                461   0.407   0.6%       0.128   0.000   0.169  0.000   0.106   0.004
   u_stage                355   0.355   0.5%       0.136   0.000   0.171  0.000   0.048   0.000
   u_seq                 2532   0.312   0.5%       0.167   0.030   0.113  0.000   0.000   0.001
   u_axi                  765   0.159   0.2%       0.086   0.007   0.062  0.000   0.000   0.004
   u_clkrst                15   0.081   0.1%       0.052   0.009   0.016  0.000   0.000   0.005
   bira_top (own)         159   0.013   0.0%       0.000   0.000   0.000  0.000   0.000   0.013

The four engine rows are summed here; each is 14.926 to 14.935 mW, its
engine's 14.915 mW and the top's buffers that reach only that engine.

Top by cell class
-----------------

.. code-block:: text

   class                         cells      mW  share  internal  switching  leakage
   clock buffers and inverters     330   2.568   3.9%     1.240      1.328   0.0002
   clock gates                      34   0.081   0.1%     0.071      0.010   0.0000
   flops                          1218   2.590   4.0%     2.515      0.075   0.0009
   hold buffers                    560   0.057   0.1%     0.047      0.011   0.0001
   macros (4 engines, 2 SRAMs)       6  59.813  91.6%     0.154      0.000   0.0003
   other logic                    6086   0.188   0.3%     0.032      0.155   0.0009

What the breakdown shows
------------------------

Read from the per-instance file, the activity file of the same run and the
kit's typical Liberty:

1. The row counter memory (u_front, 3.122 mW, 21% of the engine). The
   two-port macro is read on every fail record and written back on every
   fail record, counted or not. The kit's Liberty gives 14.19 pJ for a
   read and 18.46 pJ for a write at the typical corner. The write
   therefore costs more than the read, and the workload's fail records are
   mostly duplicates or dropped: the 120 duplicate table entries together
   load 49 times in the workload's 7,185 cycles (the activity of their
   clock pins), and a fail is logged only when it is accepted. So nearly
   every write stores the word that was read.
2. The duplicate table's entries (u_dedup flops, 2.075 mW, 14%). The 2,160
   entry flops draw 0.96 uW each on average, the same for entries that
   load once and entries that never load. The power is in the data input:
   every entry's D pin follows the S3 record's cell (row bits 8 to 13 draw
   1.5 to 2.1 uW a flop, the quieter column bits 0.24 to 0.3 uW), while a
   flop's gated clock is still.
3. The clock tree (4.212 mW, 28%). 283 buffers of sizes 8 and 16 make
   2.93 mW of it. The tree's sinks are the 633 clock gates and the flops
   on the free-running clock.
4. Flops on the free-running clock. Such a flop draws 5.2 to 5.4 uW with
   still data (the configuration copies, ``u_ctrl.ovr_mask``,
   ``u_front.written1_word`` and ``written2_word``, the row word's output
   register), against under 0.05 uW for a flop behind a closed gate. A clock
   gate draws 1.88 uW. The 256 column counter gates (0.481 mW) each serve
   four flops that draw 0.129 mW all together.
5. At the top, the four engines are 91.4%. The top's own logic (5.64 mW)
   is clock tree (2.57 mW) and flops (2.59 mW), led by the ingress FIFOs
   (2.29 mW together) and u_coll (0.88 mW).

The target of the next release (the engine at most 13.40 mW, the top at
most 58.75 mW) needs 1.51 mW from each engine. If the top's own logic is
unchanged, each engine needs to give 1.64 mW (13.28 mW), since
4 x 13.28 + 5.64 = 58.75.
