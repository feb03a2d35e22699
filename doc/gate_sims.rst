Scan shift and four-state simulations
=====================================

Every register of ``bira_top`` is on a scan chain. The engine has 2 chains
from ``scan_in[k]`` to ``scan_out[k]``. The top has 8, and chain 2q+k runs
from ``scan_in[2q+k]`` through its share of the top's flops into chain k of
``u_eng<q>`` and out at ``scan_out[2q+k]`` (*Floorplan and power plan*,
section Scan). Sign-off does not shift these chains, and it does not look for
unknown values at the ports after reset. We run two short simulations of our
own for that:

- a scan shift through every chain of the routed netlists of both levels,
- a four-state run of ``bira_top`` after reset, on the RTL and on the
  synthesized netlists, in which no control output may be unknown.

Both run in the simulator's four-state mode with the PDK's cell and memory
models and no specify blocks, so every cell has zero delay. A run passes only
when the simulator exits with 0 and the bench has printed its pass line. A
missing netlist or report, a module without a model, a crash or a run past
30 minutes fails the target.

Scan shift
----------

The bench ``tb/scan/scan_tb.sv`` holds the design in shift mode for the whole
run: ``scan_en`` = 1, ``test_mode`` = 1, ``rst_n`` and ``s_axi_aresetn`` high,
and every functional input at 0. ``clk`` runs at 25 MHz (40 ns). No capture
cycle is ever given.

Each chain's expected length comes from the stitch report of its level. A
top chain is as long as its top flops plus the engine chain that the report
names at its end. ``tb/scan/chain_lengths.tcl`` also counts the flops in the
netlists (the top's own, and four times the engine's), and the bench stops
before the first shift unless the chain lengths add up to that count, since
the *Limestone-BIRA interface* (section Scan) puts every register on a chain.

Each chain then gets its own random bit stream, twice as long as the longest
chain plus 64 bits. Bits are driven and sampled at the falling edge of
``clk``, half a period away from the shifting edge. The bench checks that:

- every flop starts unknown, so the first known bit at ``scan_out`` must come
  after exactly the expected number of shifts,
- from then on, every bit at ``scan_out`` equals the bit driven into that
  chain exactly one chain length earlier,
- no bit at ``scan_out`` is unknown once the chain is full.

Distinct streams make a chain that reads another chain's input fail, even
where both have the same length.

The PDK's flop models have no delay from clock to ``Q``. A flop at the end of
a deeper branch of the clock tree could then take the new value of the flop
before it and drop a bit. We saw no such loss in this simulator (engine runs
with 1 and 4 threads and seeds 1, 3 and 7), nor in Icarus Verilog 13, which
ran a copy of the engine bench in 3 min 53 s. A dropped bit would make the chain look shorter
than its report, so the check cannot pass through it.

The clock gate ``sg13g2_slgcp_1`` is taken from the PDK's cell models, which
contain it. The layout writes its netlists without fill, tap or antenna
cells, so none needs a model.

Results
~~~~~~~

The engine is the routed netlist of the run record "First route of the
engine". The top is its first routed netlist, read with that engine netlist
in all four places.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Length
     - Scan flops
     - Shifts
     - Bits compared per chain
     - Wall time
     - Result
   * - ``bira_engine``
     - 2
     - 3,729
     - 7,458
     - 7,522
     - 3,793
     - 2 s
     - pass
   * - ``bira_top``
     - 8
     - 3,881 (152 + 3,729)
     - 31,048 (1,216 + 4 x 7,458)
     - 7,826
     - 3,945
     - 5 s
     - pass

Every chain's first known bit came out after exactly its length, with no
mismatch and no unknown bit after that.

Four-state run after reset
--------------------------

The bench ``tb/xprop/xprop_tb.sv`` places ``bira_top`` with every input at a
known value. ``clk`` runs at the release 2.0 period of 8.00 ns (8.51 ns in
releases 1.0 and 1.1), and ``axi_clk_en`` alternates from the first cycle. ``scan_en``, ``test_mode``, the fail
streams and ``scan_in`` stay at 0, and ``fuse_ready``, ``s_axi_bready`` and
``s_axi_rready`` stay at 1.
The run goes as follows:

1. Both resets are low for the first 8 cycles of ``clk`` (4 of ``axi_clk``,
   the minimum of both) and are then released together.
2. Ten cycles later the bench reads ``STATUS``, which must return 0 with
   OKAY.
3. It then writes 1 to ``FUSE_CTRL``. The write must get OKAY, and since no
   bank has been tested, exactly one end word must follow, with a count of 0,
   its check code, and ``fuse_addr`` = 0.
4. The streams stay idle until cycle 1,200.

Checks start at the falling edge of cycle 5, when both resets are in effect,
and go on at every falling edge to the end. The control outputs are chosen
from the *Limestone-BIRA interface*, section Ports.

.. list-table::
   :header-rows: 1

   * - Output
     - Checked
   * - ``q<q>_abort``
     - every cycle
   * - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``
     - every cycle
   * - ``s_axi_bvalid``, ``s_axi_bresp``, ``s_axi_rvalid``, ``s_axi_rresp``
     - every cycle
   * - ``fuse_valid``
     - every cycle
   * - ``s_axi_rdata``
     - while ``s_axi_rvalid`` is high
   * - ``fuse_data``, ``fuse_addr``
     - while ``fuse_valid`` is high
   * - ``scan_out``
     - not checked

``fuse_addr`` belongs with the data, because the interface defines it only
with ``fuse_valid`` and the formatter loads it, without a reset, only when it
puts out a word. ``scan_out`` is a test output and carries nothing in
functional mode.

Results
~~~~~~~

These runs were made at 8.51 ns, before release 2.0.

.. list-table::
   :header-rows: 1

   * - Design
     - Cycles
     - Cycles checked
     - ``STATUS`` read
     - End word
     - Wall time
     - Result
   * - RTL
     - 1,200
     - 1,196
     - 0, OKAY, 11 cycles
     - 0x40000086 at 0, 139 cycles after the write
     - 1 s
     - pass
   * - synthesized netlists
     - 1,200
     - 1,196
     - 0, OKAY, 11 cycles
     - 0x40000086 at 0, 139 cycles after the write
     - 1 s
     - pass

We also ran the netlist target once on the routed netlists of both levels
(``XPROP_ENGINE_NETLIST`` and ``XPROP_TOP_NETLIST``), and it passed with the
same figures.

Running them
------------

From the project's root::

    make scan-engine
    make scan-top
    make xprop

``xprop`` runs ``xprop-rtl`` and ``xprop-netlist``. The netlist target
depends on both synthesized netlists, so make synthesizes again where the RTL
is newer. Logs go to ``build/checks/<run>/sim.log``. These variables select
other inputs:

.. list-table::
   :header-rows: 1

   * - Variable
     - Default
   * - ``SCAN_ENGINE_NETLIST``
     - the routed engine, ``6_final.v`` of the layout's ``route`` variant
   * - ``SCAN_TOP_NETLIST``
     - the routed top, ``6_final.v`` of the layout's ``route`` variant
   * - ``SCAN_ENGINE_REPORT``
     - ``scan_chains.rpt`` of the engine's placement, where its chains are
       stitched
   * - ``SCAN_TOP_REPORT``
     - ``scan_chains.rpt`` of the top's ``route`` variant
   * - ``XPROP_RTL``
     - every file in ``rtl/``
   * - ``XPROP_ENGINE_NETLIST``, ``XPROP_TOP_NETLIST``
     - the synthesized netlists
   * - ``CHECKS_DIR``, ``CHECKS_SEED``, ``CHECKS_THREADS``,
       ``CHECKS_TIMEOUT``
     - ``build/checks``, 1, 4, 1800 s

Note that the top's netlist and report must come from the same layout run,
so the scan targets should not run while the top is being laid out again.

Failing inputs
--------------

Each check was run once on a bad input and failed. The copies go to
``build/checks/bad``. The bench's messages below are cut to a few lines.

A scan connection cut in the engine. The first ``SCD`` pin of the netlist is
left open::

    mkdir -p build/checks/bad
    E=build/flow/bira_engine/results/ihp-sg13g2/bira_engine/route
    sed '0,/\.SCD(/s/\.SCD([^)]*)/.SCD()/' $E/6_final.v > build/checks/bad/engine_cut.v
    make scan-engine SCAN_ENGINE_NETLIST=build/checks/bad/engine_cut.v

::

    ERROR: tb/scan/scan_tb.sv:161: chain 1: scan_out is x after 3729 shifts
    ERROR: tb/scan/scan_tb.sv:180: chain 1: scan_out never known
    FATAL: tb/scan/scan_tb.sv:192: SCAN FAIL
    chain 0  length 3729  measured 3729  compared 3793  mismatches 0  unknown 0
    chain 1  length 3729  measured none  compared 3793  mismatches 0  unknown 3793
    scan_engine: exit 1 in 1 s

Two chain inputs of the top swapped, so chains 2 and 3 keep their length but
carry each other's stream::

    T=build/flow/bira_top/results/ihp-sg13g2/bira_top/route
    sed -e 's/(scan_in\[2\])/(scan_in_swap)/' -e 's/(scan_in\[3\])/(scan_in[2])/' \
        -e 's/(scan_in_swap)/(scan_in[3])/' $T/6_final.v > build/checks/bad/top_swap.v
    make scan-top SCAN_TOP_NETLIST=build/checks/bad/top_swap.v

::

    ERROR: tb/scan/scan_tb.sv:165: chain 2: bit 3 came out as 0 after 3884 shifts, expected 1
    ERROR: tb/scan/scan_tb.sv:165: chain 3: bit 3 came out as 1 after 3884 shifts, expected 0
    chain 2  length 3881  measured 3881  compared 3945  mismatches 1998  unknown 0
    chain 3  length 3881  measured 3881  compared 3945  mismatches 1998  unknown 0
    scan_top: exit 1 in 5 s

A stitch report that is wrong by one flop on each engine chain, with the same
total::

    R=build/flow/bira_engine/reports/ihp-sg13g2/bira_engine/base/scan_chains.rpt
    sed -e '/^chain 0 /s/ 3729 / 3728 /' -e '/^chain 1 /s/ 3729 / 3730 /' $R > build/checks/bad/engine_chains.rpt
    make scan-engine SCAN_ENGINE_REPORT=build/checks/bad/engine_chains.rpt

::

    chain 0  length 3728  measured 3729  compared 3796  mismatches 1916  unknown 1
    chain 1  length 3730  measured 3729  compared 3794  mismatches 1904  unknown 0
    scan_engine: exit 1 in 2 s

The reset of ``s_axi_rvalid`` removed from a copy of the RTL::

    sed "0,/s_axi_rvalid <= 1'b0;/{/s_axi_rvalid <= 1'b0;/d}" rtl/top/bira_axi.sv > build/checks/bad/bira_axi.sv
    make xprop-rtl XPROP_RTL="$(ls rtl/*/*.sv | grep -v '/bira_axi\.sv' | tr '\n' ' ') build/checks/bad/bira_axi.sv"

::

    ERROR: tb/xprop/xprop_tb.sv:105: cycle 5: s_axi_rvalid is x
    ERROR: tb/xprop/xprop_tb.sv:215: STATUS read: 0 responses in 40 cycles
    FATAL: tb/xprop/xprop_tb.sv:262: XPROP FAIL: 1197 errors
    xprop_rtl: exit 1 in 1 s

The same flop's reset pin tied high in a copy of the synthesized top::

    sed "/u_axi\.s_axi_rvalid/,/);/s/\.RESET_B([^)]*)/.RESET_B(1'b1)/" build/synth/bira_top/netlist.v > build/checks/bad/bira_top.v
    make xprop-netlist XPROP_TOP_NETLIST=build/checks/bad/bira_top.v

::

    ERROR: tb/xprop/xprop_tb.sv:105: cycle 5: s_axi_rvalid is x
    ERROR: tb/xprop/xprop_tb.sv:105: cycle 22: s_axi_arready is x
    ERROR: tb/xprop/xprop_tb.sv:215: STATUS read: 0 responses in 40 cycles
    ERROR: tb/xprop/xprop_tb.sv:239: FUSE_CTRL write: 0 responses, response xx
    FATAL: tb/xprop/xprop_tb.sv:262: XPROP FAIL: 4639 errors
    xprop_netlist: exit 1 in 1 s

In the netlist the unknown ``s_axi_rvalid`` also reaches ``s_axi_arready``
and the write path, where the RTL's ``if`` statements stop it.

What is not checked
-------------------

- Capture. No capture cycle is run and no test pattern is generated, so
  fault coverage is not known.
- Order within a chain. Two flops swapped inside one chain give the same
  stream at ``scan_out``, so the order rests on the stitch report alone.
- Timing. All cells have zero delay. Shift timing and hold on the chains are
  left to static timing in mode ``shift`` at sign-off.
- The four-state run covers idle streams and one phase of ``axi_clk_en``. The
  resets alone, in mid-traffic and at every phase are covered by the
  testbench (*Limestone-BIRA testbench*, section Resets).
- Unknown values inside the design that do not reach a checked output, such
  as the contents of the memories, are not looked for.
