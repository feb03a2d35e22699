Release 2.3
===========

Release 2.3 mends three faults of the release 2.2 design and holds every
bank to the analysis bound in the testbench. Both levels were rebuilt from
the sources at the same period, floorplan and workload. ``make signoff``
from a clean checkout of 2f50ff7 gave SIGNOFF PASS at the engine and SIGNOFF
OPEN at the top, where the command again left the store's read-enable
mutant undecided under the top's ``tool:`` row. This record gives the
faults, the mends, the runs and what stays open.

Faults and mends
----------------

1. Overrun result order (review row J1, 8672440 and f1119bb). An overrun
   result started only when no analysis was active, waiting or starting,
   and the next waiting analysis started as soon as a result's last beat
   was taken. So exactly one owed overrun result went out after each
   analysis result, and the others waited behind any number of later
   analysis results. A stale overrun result could then overwrite a
   retest's repair. Now ``u_ctrl`` keeps two masks: a bank that closes
   while an analysis waits or runs is held, and the held mask is owed once
   that analysis result is collected. ``u_result`` sends owed results
   whenever it is idle, also while the next analysis runs, and collects an
   analysis result only when none is owed. The engine grew by 212
   synthesized cells (32 flops and a clock gate).
2. Configuration at bank open (J2, c86044c). The engines take a bank's
   configuration two clk edges after the top's port samples its first
   record in quadrants 0 to 2, and three in quadrant 3, whose stream has a
   second input stage. A QCFG write reaches its register one axi_clk
   cycle after the handshake, which matched quadrants 0 to 2 only, and the
   AXI reset cleared the registers with no such delay. Now the QCFG
   registers load their reset value through their open clock gate while the
   slave is in reset, one axi_clk cycle after the reset takes effect, and
   quadrant 3's configuration passes one clk register in ``bira_top``.
3. Keep-out band (J3, 8672440). The routing obstructions started 1 um
   inside the notch's west and south faces, so the Metal2 and Metal4 track
   at x = 2916.48 um and the Metal3 and Metal5 track at y = 2095.80 um lay
   inside the notch and open to the router, and the final check searched
   only from 1 um inside. The obstructions now cover the whole notch and
   stand back 0.32 um only beside each fuse pin, on the pin's own layer,
   and along the cut rows on Metal1. The check requires that coverage on
   the placed top and searches every routed shape of the final top.
4. Analysis latency in the bench (J4, bd66580). FIGURE ``analysis_cycles``
   and the 2,000-cycle failure left out every bank that waited for another
   analysis. Now every polled bank counts, and the directed run holds two
   back-to-back cases near the worst.

Each bench test was seen to fail on the 2.2 RTL before the mend:

.. code-block:: text

   overrun order case: BANKSTAT0 02565230 shows bank 2 repaired ahead of an overrun result
   read of 940 gave 000000a5, expected 000001a2
   q0 bank 20 (first record at E-2 of the AXI reset, configuration e440): status 2, expected 4
   q3 bank 19 (first record at E-3 of the AXI reset, configuration e440): status 2, expected 4
   q3 bank 8 (first record at H-1 of the write of e440 over 4444): status 4, expected 2

The new final keep-out check on the 2.2 layout (rebuilt from 3544595, the
2.2 design with the new limits comment):

.. code-block:: text

   FAIL net fuse_addr[1] on Metal5 reaches into the keep-out at (2915.420 2095.700) to (2922.340 2095.900)
   FAIL net fuse_addr[7] on Metal2 reaches into the keep-out at (2916.380 2095.280) to (2916.580 2132.860)
   FAIL 12 more routed shapes reach into the keep-out
   FLOORPLAN CHECK FAIL: 11

That is 22 shapes of ``fuse_addr`` nets in the old band, most of them on the
track just inside the west face and along the south face. ``make
check-keepout-faults`` plants a wire on that track in the final top and
moves the obstructions of the placed top back to 1 um, and both checks fail
on them in every run.

.. image:: bira_top_notch_2_2.png
   :width: 45%

.. image:: bira_top_notch_2_3.png
   :width: 45%

The notch's southwest corner, 40 x 48 um, 2.2 on the left and 2.3 on the
right (``scripts/routed_picture.tcl`` with ``AREA``). In 2.2 a wire runs up
the first track inside the west face and others along the south face. In
2.3 no signal wire crosses either face.

Runs
----

A clean clone of 2f50ff7 beside the project's lock (the two limits files),
with its own empty build folder and an empty home folder, on a host with
15 cores and 47 GB and no other job. The sign-off command ran at the pinned
6 cores. ``make signoff`` exited 0 after 69 min (20:43 to 21:53 UTC):

.. code-block:: text

   SIGNOFF PASS bira_engine: 30 passed; not applicable: frozen, rebuilt, levels, record
     spread26.log: CPU limit 23 s, last stage 'pdr', last time 15.69 s; Property proved.
   SIGNOFF OPEN bira_top (not signed off): 30 passed; open: mutants; not applicable: frozen, rebuilt, record
     fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent) [open: tool: ...]
     note: survivor 18 (all): rtl/common/bira_sram_1p512x32.sv:18: '~we' stuck at 1, in the logic of u_store.dout
   column-check: exit 0 in 18 s
   FLOORPLAN CHECK PASS   (engine, placed top, final top: keep-out free of routing up to TopMetal1, 43 fuse pin gaps of 0.32 um)
   check-keepout-faults: both bad layouts fail with their messages
   SCAN PASS              (engine, top)
   XPROP PASS             (RTL and netlists)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.00 ns)
   check_budget: PASS, 0 violations in 6 reports and the output loads   (8.51 ns)
   Power breakdown of bira_engine: power_mw 10.261 in the run's report, 10.261 summed here
   Power breakdown of bira_top: power_mw 46.557 in the run's report, 46.557 summed here
   strict antenna deck: 31 rules, 0 markers
   handoff: release 2.3, 67 files in build/handoff, commit 2f50ff7... with uncommitted changes

The uncommitted change is ``runs/signoff.csv``, which the ``--record`` runs
wrote and which was committed with this record. The commits after 2f50ff7
change only a fault script's library reading, the picture script, the
documents and the records.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``bira_engine`` 2.2
     - ``bira_engine`` 2.3
     - ``bira_top`` 2.2
     - ``bira_top`` 2.3
   * - power_mw
     - 10.439
     - 10.261
     - 46.945
     - 46.557
   * - workload_ns
     - 57,484
     - 57,484
     - 57,484
     - 57,484
   * - setup / hold at sign-off (ns)
     - +0.416 / +0.120
     - +0.367 / +0.125
     - +0.271 / +0.129
     - +0.187 / +0.110
   * - static IR drop
     - 0.020%
     - 0.022%
     - 0.135%
     - 0.117%
   * - synthesized cells
     - 31,004
     - 31,216
     - 5,145
     - 5,128
   * - testbench time (s)
     - 23.1
     - 36.5
     - 26.1
     - 29.3
   * - lines / branches covered
     - 99.40 / 99.32%
     - 99.41 / 99.33%
     - 99.61 / 99.18%
     - 99.61 / 99.18%
   * - mutants, all / control
     - 26 / 18 of 30 / 20
     - 26 / 18 of 30 / 20
     - 26 / 17 of 30 / 20
     - 25 / 17 of 30 / 20
   * - abort / analysis cycles, worst of the runs
     - 9 / 506 (idle engine only)
     - 9 / 1,691 (every bank)
     - 9 / 506 (idle engine only)
     - 9 / 1,691 (every bank)

The 2.2 columns are the ``make signoff`` run of a0bebbc (run record
"Release 2.2"). Flat timing of the 2.3 top at 8.00 ns reads +0.152 ns of
setup and +0.020 ns of hold (fast corner, ``q3_fail_data[31]`` into
``u_ingress3``), against +0.231 and +0.038 ns in 2.2, and +0.662 ns of
setup at 8.51 ns. The engine's survivors are 0, 3, 9 and 11 over all
modules and 109 and 111 in control logic, the same as in 2.2's release run.
The top's are 5, 10, 18, 24 and 28 over all modules and 92, 99 and 107 in
control logic. Mutant 24 (a bit of ``col_value`` inverted in the result's
insertion compare) is of the kind of 2.2's survivor 23, the insertion
compare of the fourth column. Whether it is the same draw was not checked,
since 2.2's mutant lists are not on this host.

The workload run and its stimulus are unchanged, and workload_ns is 57,484
ns at both levels as in 2.1 and 2.2, so the power figures compare. The
engine's 0.18 mW less comes with the new flops, whose held mask is gated.
The bench's cycles over all twelve runs grew by 5.0% (120,891 to 126,993),
mostly in the directed and resets runs, while the engine's testbench time
rose by 58% and the top's by 12%. The rise beyond the cycles was not
traced. The figure has moved with the host's load since release 2.1, and it
stays under the specification's 40 s and over the 36 s grade.

The top's mutant item
---------------------

In this run, as in both release runs of 2.2, the command left mutant 18 of
the top undecided (its proof log is empty at the 20 s CPU limit) and counted
it as a survivor. The store read check (``make column-check``) stands in
and passed. A trial top run on the same build with ``patience`` raised from
3 to 10 (``--only lock,design,bench,mutants`` with its own ``--out``, the
setting not committed) gave the proof the same 20 s CPU limit and left the
mutant undecided again, so the setting does not reach that limit. The top's verdict is therefore OPEN, not PASS, and release 2.3
cannot pass the release bars while the command does not decide that mutant.

Open
----

- The top's mutant item (above).
- Flat hold at ``q3_fail_data[31]`` is +0.020 ns at the fast corner.
- A bank that waits behind more than about 23 owed overrun results while
  all four engines send results can miss the 2,000-cycle bound (interface
  page, Timing of the analysis).
- ``STATUS`` shows an engine idle for one cycle between two overrun results
  sent back to back with no analysis, so a read in that cycle can see the
  engine idle while more than four overrun results are still owed. This is
  release 2.2's behaviour, not changed here.
- The random runs open no overrun bank.
- The engine's testbench time (36.5 s) is over the 36 s grade.
