First syntheses
===============

We synthesized both levels at full size from the first complete RTL, at the
slow corner (slow_1p08V_125C) with the process's wire estimate, the layout
constraints (functional clocks, scan controls free) and 5% of extra derate
for layout. Registers were kept as written, and no clock gates were inferred
beyond the 665 that the engine's RTL places and the 34 of the top. The top
was built with ``bira_engine`` as a black box, so its count is the top's own
logic. Cell counts leave out buffers and tie cells.

Results
-------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Registers
     - Clock gates
     - Buffers
     - Memories
     - Area (um2, memories included)
     - Estimated slack (ns)
   * - ``bira_engine`` (``MATRIX_N`` = 32)
     - 33,844
     - 8,176
     - 665
     - 2,228
     - 3
     - 903,416
     - +0.02
   * - ``bira_top``, engines as black boxes
     - 4,798
     - 1,216
     - 34
     - 206
     - 2
     - 222,947
     - +0.64

The engine is twice the 17,000 cells of the requirements' estimate, and just
above the 34,000 that the limits plan for. It stays well within the size bar
of one and a half times the plan. The top's own logic is a third of its
estimate of 14,000.

A second build with the hierarchy kept shows where the engine's cells go.
Only the matrix in ``u_compact`` and the search in ``u_match`` follow
``MATRIX_N``. The 120-entry duplicate table, the 256 column counters and the
two 64-entry tag tables are fixed by the spares and thresholds.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Contents
   * - ``u_compact``
     - 10,863
     - 2,902
     - tag tables of 64 rows and 64 columns, 32 x 32 matrix
   * - ``u_match``
     - 5,994
     - 750
     - search, pointer arrays, parents
   * - ``u_front.u_dedup``
     - 5,638
     - 2,160
     - 120 entries of row and column
   * - ``u_front`` without the table
     - 3,905
     - 1,420
     - column counters, counter-word valid flags, pipeline
   * - ``u_cover``
     - 2,987
     - 166
     -
   * - ``u_result``
     - 1,477
     - 245
     -
   * - ``u_ctrl``
     - 1,327
     - 257
     -
   * - ``u_reduce``
     - 804
     - 173
     -
   * - clock gates, memory wrappers, ``u_log``, port registers
     - about 830
     - 85
     -

Matrix dimension
----------------

We built the engine at every legal ``MATRIX_N`` to find the value nearest
17,000 cells. The RTL default was left at 32.

.. list-table::
   :header-rows: 1

   * - ``MATRIX_N``
     - Cells
     - Registers
     - Area (um2)
   * - 24
     - 29,910
     - 7,458
     - 831,346
   * - 25
     - 30,060
     - 7,541
     - 835,270
   * - 26
     - 30,642
     - 7,626
     - 845,635
   * - 27
     - 31,139
     - 7,713
     - 855,313
   * - 28
     - 31,397
     - 7,802
     - 862,801
   * - 29
     - 31,995
     - 7,893
     - 872,752
   * - 30
     - 32,729
     - 7,986
     - 884,735
   * - 31
     - 34,271
     - 8,081
     - 901,476
   * - 32
     - 33,844
     - 8,176
     - 903,416
   * - 33
     - 35,133
     - 8,377
     - 920,615
   * - 34
     - 36,191
     - 8,481
     - 935,854
   * - 35
     - 37,238
     - 8,587
     - 949,690
   * - 36
     - 38,415
     - 8,695
     - 962,441
   * - 37
     - 39,176
     - 8,805
     - 973,880
   * - 38
     - 39,336
     - 8,917
     - 986,610
   * - 39
     - 40,694
     - 9,031
     - 999,325
   * - 40
     - 41,049
     - 9,147
     - 1,011,115

No legal value comes near 17,000, because about 26,000 cells do not depend on
``MATRIX_N``. The nearest is 24, which saves 3,900 cells and 72,000 um2
against 32. It still holds every repairable bank, which has at most 20
distinct lines after reduction with 4 and 4 spares. We set 24 as the RTL default, since it is the value nearest the estimate.
Counts move by up to 2% between neighbouring values (31 came out above 32),
as the mapping changes from build to build.

Timing
------

Every build met 8.51 ns by the estimate, with 0 to 0.2 ns to spare, because
synthesis spends all spare time on area. Depth shows better where layout
will struggle. The deepest register-to-register paths at the slow corner,
over the 18 engine builds:

.. list-table::
   :header-rows: 1

   * - Unit
     - Path
     - Cells deep
   * - ``u_result``
     - ``pending_mr_rows`` and ``pending_mr_cols`` to ``row_read_issued``
       and ``col_read_issued`` (merge of must-repair lines and cover)
     - 31 to 33
   * - ``u_front``
     - ``s3_valid``, ``s3_word_valid`` and ``s3_forward1`` to
       ``s3_col_count`` (forwarded counts)
     - 22 to 30
   * - ``u_match``
     - ``flip_col`` to itself and to ``state`` (one search level)
     - 20 to 27
   * - ``u_front`` to ``u_ctrl``
     - ``s3_*`` to the must-repair lists and count of the open log
       (``g_log.rows_q``, ``cols_q``, ``count_q``)
     - 20 to 25
   * - ``u_compact``
     - ``row_mark`` and ``col_mark`` to the tag tables
     - 21 to 23
   * - ``u_front`` to ``u_log``
     - ``s3_valid`` and ``s3_word_valid`` to the fail log's ``A_MEN``
     - 18 to 20
   * - ``u_front``
     - ``s3_*`` to the enables of the duplicate table's clock gates
     - 12 to 20
   * - ``u_front``
     - input register ``fail_data_q`` to ``s2_table_groups`` (duplicate
       compare)
     - 13 to 19

Builds of an earlier version of the RTL also showed ``u_match`` from
``frontier`` to ``flip_col`` at 34 cells and ``u_front.s3_row`` to
``u_ctrl.rows_q`` at 30. The duplicate compare missed by 0.27 ns in one build
at ``MATRIX_N`` = 24 before the extra 5% derate was added, and it does not
depend on the matrix. The clock-gate enables and the memory enable are due
about 0.8 ns before a register input. 50 nets drive 256 register pins or more
(the column counters), and their buffers are left to layout.

Equivalence and constraints
---------------------------

- The engine netlist is proved equivalent to the RTL, in about 10 s.
- The top netlist is proved equivalent with the engines as black boxes. The
  first check ended without an answer at ``u_axi.g_qcfg[0].spare_cols[2]``,
  a register behind an AXI clock gate whose enable reads the reset, where the
  guard against new pulses on clocks and resets stopped. The top has two
  clocks, so its check runs without that guard, and glitches on the top's
  clocks and resets are left to timing.
- The early sign-off run held both constraint files to the limits in both
  modes (sdc, constrained and exceptions pass at both levels). The engine's
  port budgets were given in a scratch configuration, since the engine's own
  configuration had no port entries yet.

Open points
-----------

- Synthesis times only setup, so hold is unchecked until layout.
- The top was timed with the engine as a black box whose times are guessed,
  so paths through the engine pins (the chain ends into ``scan_out``, the
  reset into ``u_eng0``) are not yet judged.
- Synthesis warns that the test bypass of the reset synchronizers in
  ``u_clkrst`` is built from gates ahead of the reset pins, where it can
  pulse when its select and an input change together. A multiplexer cell
  placed in the RTL removes the warning. The log lines of these runs are kept
  with the tools.
- From the areas above, with scan flops and about 15% for the clock tree and
  repair, an engine at 52% needs a core near 2.2 mm2 (2.0 mm2 at
  ``MATRIX_N`` = 24), against the 1.1 to 1.3 mm2 of the first floorplan. This
  is an estimate from synthesis alone.
