Release 2.2
===========

Release 2.2 is the release 2.1 design with less power on the same
workload, at the same period, function, latency and outline. Two engine
changes, each aimed at a line of the run record "Power at release 2.1",
took the engine from 14.91 to 10.44 mW (-30.0%) and the top from 65.30 to
46.94 mW (-28.1%), against goals of 13.40 and 58.75 mW. ``make signoff``
from a clean checkout of a0bebbc gave SIGNOFF PASS at both levels.
``make release`` did not pass: the top's release run failed its mutant
item twice, at 25 of 30. Release 2.2 is therefore not declared, and release
2.1 stands. This record gives the changes, the runs and what stays open.

.. image:: bira_engine_2_2.png
   :width: 50%

The routed 2.2 engine (``scripts/routed_picture.tcl`` on the layout of the
``make signoff`` run of a0bebbc). The floorplan is release 2.1's.

Changes
-------

Both changes are in 019a138. Each was judged on a routed layout with a
power-only sign-off run (``signoff run ... --only power`` with its own
``--out``) before the whole runs.

1. Row counter memory writes (breakdown line: u_front, macros,
   3.122 mW). The two-port memory was written back on every fail record,
   counted or not, at 18.46 pJ a write. Now only an accepted fail writes
   its word and marks it valid. A dropped or duplicate fail leaves the word
   as it read it: the memory holds that word if it is valid, and a word
   not yet valid reads as zero either way. The forwarding selects still
   take every fail record, since the history then holds the word that the
   memory holds. Expected: nearly all of the write power, since the
   workload accepts few fails. Measured: u_front's macro 3.122 to
   1.169 mW (-1.95 mW).
2. Duplicate table write data (breakdown line: u_dedup, flops, 2.075 mW).
   Each group of eight entries now sees the written cell only while one of
   its entries is written, and zeros otherwise, so the 2,160 entry flops'
   data inputs hold still between writes. An entry still loads only when
   its own gate opens, and then takes the same cell. Expected: almost all
   of that line, since the entries load 49 times in the workload. Measured:
   u_dedup's flops 2.075 to 0.009 mW, and its other logic (the broadcast
   buffers) 0.355 to 0.146 mW. The 15 groups' select and AND gates added
   336 cells (30,668 to 31,004 synthesized); the engine started at 51.8% in
   the flow and 52.0% in the floorplan check, inside 52 +/- 1%.

The power-only run of the working build's layout gave 10.439 mW at the
engine; the clean ``make signoff`` rebuilt the same final DEF
(``b694fb3c...``) and gave the same figure.

Levers not used, and attempts
-----------------------------

No attempt was discarded: both changes were kept as first built. The other
levers of the plan were not used, because the target was met with margin
and each carries a risk that the breakdown did not justify:

- Clock tree (4.212 mW, the largest line left: 4.060 mW now). Not changed:
  the engine's tree settings are release 2.1's, and the flow rebuilt both
  trees on the new netlists (H3 below).
- Clock enables on the flops of the free-running clock (about 5.3 uW each;
  ``written1_word``, ``written2_word``, ``ovr_mask``). Their registers do
  not reload their own value, so an enable would change their content when
  unused and give long mutant proofs (review row H1).
- Cell sizes after routing (H5) and the hold margins (H4): not changed.
- The top's own logic: not changed. With its two SRAMs it fell from 5.64
  to 5.19 mW without a change of its own, as the top's clock tree was
  rebuilt against the new engine views (clock buffers 2.568 to
  2.155 mW).

Runs
----

A clean clone of a0bebbc beside the project's lock (the two limits files
and the locked bench), with its own empty build folder and an empty home
folder, on a host with 15 cores and 47 GB and no other job. The sign-off
command ran at the pinned 6 cores. ``make signoff`` exited 0 after
1 h 01 min (08:06 to 09:09 UTC):

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 1.39 s; Property proved.
   SIGNOFF PASS bira_top: 31 passed; not applicable: frozen, rebuilt, record
   column-check: exit 0 in 19 s
   rtl-compare: exit 0 in 40 s against ca10d38   (12 runs, the same traces)
   FLOORPLAN CHECK PASS   (engine 52.0 %, top, top's final DEF)
   SCAN PASS              (engine, top)
   XPROP PASS             (RTL and netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.00 ns)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.51 ns)
   Power breakdown of bira_engine: power_mw 10.439 in the run's report, 10.439 summed here
   Power breakdown of bira_top: power_mw 46.945 in the run's report, 46.945 summed here
   strict antenna deck: 31 rules, 0 markers
   handoff: release 2.2, 67 files in build/handoff, commit a0bebbc... with uncommitted changes

Each level's ``goals`` check passed, with ``power_mw`` under its goal and
``period_ns`` 8.0. The ``--record`` runs wrote the 2.2 figures into
``runs/signoff.csv``, which was committed after the run (53f0372); that
file is the uncommitted change that the manifest marks.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bira_engine`` 2.1
     - ``bira_engine`` 2.2
     - ``bira_top`` 2.1
     - ``bira_top`` 2.2
   * - power_mw
     - 14.915
     - 10.439
     - 65.298
     - 46.945
   * - internal / switching / leakage (mW)
     - 11.401 / 3.503 / 0.012
     - 7.128 / 3.299 / 0.012
     - 4.058 / 1.578 / 0.002
     - 3.583 / 1.603 / 0.002
   * - clock / sequential / combinational (mW)
     - 5.416 / 4.366 / 1.799
     - 5.256 / 2.263 / 1.539
     - 2.649 / 2.590 / 0.245
     - 2.237 / 2.550 / 0.247
   * - macro (mW)
     - 3.335
     - 1.382
     - 59.813
     - 41.910
   * - workload_ns
     - 57,484
     - 57,484
     - 57,484
     - 57,484
   * - workload_energy_nj
     - 857.36
     - 600.08
     - 3,753.58
     - 2,698.57
   * - setup / hold at sign-off (ns)
     - +0.250 / +0.130
     - +0.416 / +0.120
     - +0.289 / +0.090
     - +0.271 / +0.129
   * - static IR drop
     - 0.018%
     - 0.020%
     - 0.151%
     - 0.135%
   * - synthesized cells
     - 30,668
     - 31,004
     - 5,145
     - 5,145
   * - testbench time (s)
     - 28.9
     - 23.1
     - 27.3
     - 26.1
   * - lines / branches covered
     - 99.40 / 99.32%
     - 99.40 / 99.32%
     - 99.61 / 99.17%
     - 99.61 / 99.18%
   * - mutants, all / control
     - 26 / 19 of 30 / 20
     - 26 / 18 of 30 / 20
     - 26 / 17 of 30 / 20
     - 26 / 17 of 30 / 20

The 2.1 columns are the ``make signoff`` and ``make release`` runs of
ca10d38 (run records "Release 2.1" and "Power at release 2.1"). The top's
macro figure holds each engine at its own run's 10.439 mW.

FIGURE lines and workload
~~~~~~~~~~~~~~~~~~~~~~~~~

Every bench run printed the FIGURE lines of release 2.1, run by run: abort
9 or 0, analysis 336 in the workload and 506 at most, 4.00 records per
cycle. They were compared line by line with the 2.1 logs before the changes
were committed, and again on the bench logs of both levels' first release
runs of a0bebbc (12 of 12 runs the same at each level). workload_ns is
57,484 ns at both levels, as in 2.1, so the figures compare. The RTL
compare (``make rtl-compare``) ran all twelve bench runs on the 2.2 RTL and
on ca10d38's with an output trace bound into both: each engine's outputs,
the top's outputs, the bank status table and every access of the log
memories, the result store and the staging memory. The traces were the
same in all twelve runs (1,172 to 18,963 lines each). The compare was seen
to fail on a planted fault (``tests/faults/valid_on_every_fail.patch``: the
valid flag set by every fail while the memory is written only on accepted
ones), which it caught in run 11 with X in a log memory's write data.

Breakdown after
~~~~~~~~~~~~~~~

``make power-breakdown`` on the runs of ``make signoff``:

.. code-block:: text

   engine unit          mW 2.1   mW 2.2   clock tree   gates   flops   macros   logic
   u_front               7.722    5.627        1.669   0.521   1.012    1.169   1.246
   u_compact             0.995    0.906        0.571   0.291   0.031    0.000   0.013
   u_dedup               3.039    0.837        0.456   0.224   0.009    0.000   0.146
   u_ctrl                0.590    0.667        0.313   0.004   0.332    0.000   0.019
   u_log                 0.653    0.606        0.165   0.000   0.167    0.213   0.057
   u_match               0.757    0.603        0.367   0.137   0.085    0.000   0.013
   bira_engine (own)     0.445    0.448        0.159   0.005   0.258    0.000   0.012
   u_reduce              0.420    0.429        0.210   0.006   0.213    0.000   0.001
   u_result              0.230    0.254        0.123   0.004   0.127    0.000   0.001
   u_cover               0.064    0.061        0.027   0.004   0.029    0.000   0.001

   engine class                  mW 2.1   mW 2.2
   clock buffers and inverters    4.212    4.060
   clock gates                    1.204    1.196
   flops                          4.366    2.263
   hold buffers                   0.029    0.029
   macros                         3.335    1.382
   other logic                    1.770    1.510

   top class                     mW 2.1   mW 2.2
   clock buffers and inverters    2.568    2.155
   clock gates                    0.081    0.082
   flops                          2.590    2.550
   hold buffers                   0.057    0.056
   macros (4 engines, 2 SRAMs)   59.813   41.910
   other logic                    0.188    0.191

The clock tree shares of u_ctrl, u_reduce and u_result rose a little while
others fell: the tree was rebuilt on the new netlist, and the script splits
each tree buffer by the sinks that it reaches.

Flat timing and the trees
~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing of the four engines in place (``make check-budget`` and
``make check-budget-spec`` in the same run): least setup +0.231 ns at
8.00 ns and +0.741 ns at 8.51 ns, least hold +0.038 ns at the fast corner;
the budget check passed at both periods with 0 violations. The least hold
is a top input, ``s_axi_wdata[10]`` into ``u_axi`` (+0.119 ns in 2.1); the
least hold at an engine pin is +0.082 ns (``u_eng1/res_data[5]``, top side)
and +0.070 ns inside (``u_eng1/rst_n``).

The engine's tree gives a mean register arrival of 1.373, 0.885 and
0.610 ns (slow, typical, fast; 1.363, 0.885 and 0.617 in 2.1). The top's
tree, rebuilt by the flow against the new engine views, delivers ``clk``
earlier than in 2.1: 0.959 to 1.076 ns at the engine pins at the slow
corner, against 1.545 to 1.609 ns. The budgets' latency figures and the
integration notes' arrival table are issued again from these runs.

make release
------------

``make release`` ran on the same clone and build right after ``make
signoff`` (09:09 to 10:09 UTC, 59 min 36 s), alone on the host, and exited
2:

.. code-block:: text

   SIGNOFF PASS bira_engine: 31 passed; not applicable: frozen, rebuilt, levels
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 1.97 s; Property proved.
   FAIL  mutants      1 of 2 items passed, 2404 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
           note: survivor 18 (all): rtl/common/bira_sram_1p512x32.sv:18: '~we' stuck at 1, in the logic of u_store.dout
   SIGNOFF FAIL bira_top (not signed off): 31 passed; failed: mutants; not applicable: frozen, rebuilt
   column-check: exit 0 in 24 s
   Power breakdown of bira_engine: power_mw 10.439 in the run's report, 10.439 summed here
   Power breakdown of bira_top: power_mw 46.945 in the run's report, 46.945 summed here
   handoff: release 2.2, 67 files in build/handoff, commit a0bebbc... with uncommitted changes
   RELEASE: levels: bira_engine PASS, bira_top FAIL

The engine's release run passed with the release bars and ``record`` 17 of
17, bench 31.2 s, mutants 26 of 30 and 18 of 20. Its survivors over all
modules were release 2.1's four (0, 3, 9, 11). Mutant 0 was not proved
this time, so the replacement draw 33 did not come up.

The top's run passed every other item (``record`` 17 of 17, ``goals`` 6 of
6, ``faults``, bench 31.9 s). Mutant 18 holds the result store's read
enable high during writes, so it changes the store's read data only after
a write. The command sets such a mutant aside when its analysis shows that
no output uses that data. That analysis proved it in 0.61 s in release
2.1's release run, and set it aside in the ``make signoff`` run of a0bebbc
and in the function check before it. In this release run its PDR stopped
after 23.6 s at frame 2, undecided, and the mutant counted as a survivor.
The top level was then run again alone with ``--release`` (10:22 to
11:04 UTC). It failed the same way, with the same PDR trace (frame 2, 586
clauses at 23.6 s) and bench 34.7 s. The top's RTL is release 2.1's; its
mutant runs take the engines' RTL in, which 2.2 changed.

After these runs:

- The top's mutant item is a ``tool:`` row in ``signoff/pending``
  (9e53155).
- The store read check stands in for the analysis (``tb/bira_store_check.sv``,
  testbench notes, section Store read check). It is bound into both readers
  of the store and its arbiter in ``make column-check``, and asserts that
  each reader takes the read data only two edges after a read granted to it.
- It was seen to fail on the planted fault ``bridge_takes_store_data_early``,
  which the command's ``faults`` check passed.

The row turns the top's verdict from FAIL into OPEN in a ``make signoff``
run where the analysis is undecided. CI on a clean clone of 1428b1d (14
steps passed, 0 failed, 18.2 min) shows this: its top function step left
mutant 18 undecided and read OPEN under the row. A release run still needs the mutant
decided, so release 2.2 is not declared on a0bebbc. The release bars were
not weakened and the design was not changed to remove the mutant.

What stays open
---------------

- Release 2.2 is not declared: ``make release`` of a0bebbc failed at the
  top's mutant item (25 of 30, mutant 18 undecided in both release runs of
  the level). A tool: row and the store read check now stand for it.
  Declaring the release needs a release run in which the command decides
  the mutant.
- tool: the engine's mutant item stays a ``tool:`` row; mutant 26 was
  proved in this run (1.39 s), and ``make column-check`` stands in.
- New survivors against release 2.1 (testbench notes, section Mutants with
  the release 2.2 RTL): engine mutant 33 over all modules
  (``col_lowest[57]`` stuck at 1, a replacement draw) and control mutant
  109 (``sending_analysis`` without reset, proved in 2.1, undecided in both
  2.2 runs). The engine's control score fell from 19 to 18 of 20 (bar 14);
  the scores over all modules stay at 26 of 30, the least that 85% allows.
- The RTL compare reads release 2.1's RTL from the repository's history, so
  it runs in ``make signoff`` and not in CI, which may check out without
  history.
- Flat hold at the top's AXI write data input is down to +0.038 ns at the
  fast corner, with the shallower top tree.
- The clock tree (4.06 mW of the engine) and the flops of the free-running
  clock were not worked on.
