# Limestone-BIRA

Limestone-BIRA is the built-in redundancy analyzer of an SRAM compiler test
die in IHP SG13G2 at 117.5 MHz. Four BIST controllers, one per quadrant,
stream fail records at one per cycle. For every tested bank (up to 1,024 rows
by 256 columns, 4 spare rows and 4 spare columns) the block counts fails by
line, drops fails in lines already past their must-repair threshold, logs the
rest, and then finds a repair by must-repair reduction, compaction into a
24 x 24 matrix, maximum bipartite matching and the row-heavy and column-heavy
minimum vertex covers. Results go to a solution store that software reads
over AXI4-Lite, and a formatter sends a fuse image with CRC-8 check codes to
the fuse programmer.

The block is one hardened engine partition (`bira_engine`, three SRAMs)
placed four times and a top level (`bira_top`, two SRAMs): 14 memories in
all.

![bira_top placed](doc/bira_top_small.png)

## Targets and results

Not signed off. The engine has been routed to GDS and run through the whole
sign-off once: every layout, timing and deck check passed, and it is open on
the testbench's mutant score and the run record. The top is placed but not
yet routed: its global route overflows in the horizontal channel. The figures below name the run record or testbench run and the
commit that made them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, slow corner | 8.51 ns | engine routed, extracted: +0.31 ns setup slack; top placed: +0.54 ns (ideal clocks, estimate) | route_engine_first, 9511fff; second placement, 7f49977 |
| hold, fast corner | met | engine routed: +0.045 ns; top placed: +0.03 ns (estimate) | route_engine_first, 9511fff; second placement, 7f49977 |
| abort latency | at most 11 cycles | 9 cycles in every quadrant | testbench, every run that aborts, 3abe791 |
| analysis latency | at most 2,000 cycles | 424 cycles at most over the runs, including the AXI polling | testbench, all runs, 3abe791 |
| fail records per cycle | 4 | 4.00 | testbench `test=workload`, 3abe791 |
| engine cells | estimate 17,000, ceiling 34,000 | 29,910 without buffers and ties | synthesis record, fdf5b0b |
| top cells (engines excluded) | estimate 14,000, ceiling 28,000 | 4,798 | synthesis record, 6ce592d |
| engine start utilization | 52% | 52.1% (56% routed) | second placement, 7f49977 |
| outline | 1.3:1, 25% x 30% northeast keep-out | 3888.0 x 2993.8 um, keep-out blocked below TopMetal2 | second placement, 7f49977 |
| channels | at most 40 um | 40 um | second placement, 7f49977 |
| static IR drop | 1.5% per level | engine 0.018%; top not analyzed | route_engine_first, 9511fff |
| DRC and LVS | clean | engine clean; top not run | route_engine_first, 9511fff |
| sign-off | SIGNOFF PASS at both levels | engine SIGNOFF FAIL (mutants, record); top not run | route_engine_first, 9511fff |

## What is closed and what is open

Closed:

- Specification, interface, review table, and the reference model with its
  exhaustive optimum and self-test.
- RTL of both levels at full size, with clock gating and scan ports.
- The self-checking testbench: all twelve runs pass on the RTL, on the netlist
  as the mutant check reads it, and on the engine's synthesized and routed
  netlists from every start state.
- Constraints of both modes at both levels, and the written engine budget.
- Synthesis of both levels, equivalence of the engine's synthesized and
  placed netlists, and both levels placed on their floorplans with scan
  chains stitched.
- The engine routed to GDS, with DRC, LVS, antennas, grid, IR drop and timing
  clean at sign-off.

Open (each miss stands in `signoff/pending` with its figure):

- Mutant scores over all modules: 22 of 30 at the top and 20 of 30 in the
  engine, against 85%. The control draws are met (14 and 16 of 20).
- The top's routing: global routing overflows where the channels cross
  (167 nets against 128 usable tracks in the horizontal channel's east
  half), so review fault R11 is open and the channel plan goes back to
  review. Then the top's GDS, decks and IR drop, flat timing of the
  assembled block, and the scan shift simulation through every chain.
- Coverage, which joins CI at RTL freeze.
- The engine's proofs let an x of the RTL take any value, because the 5-bit
  pointers of the 24-entry matching tables can name entries past the end.
- The engine came out at 1.92 mm2 of core against the first estimate of 1.1
  to 1.3 mm2, mostly because of the duplicate table and the reduction's tag
  tables, and the die grew with it.

## Use

The test command is `.ci/run`, which runs `make` targets in order: the model's
self-test, the sign-off command's function checks (RTL, testbench, mutants)
at both levels, the engine's layout through placement, its equivalence proof,
the early constraint checks of both levels, and the floorplan check. The
two function checks run side by side with the layout steps. It needs
the tools listed in [tools/README.rst](tools/README.rst) and the machine's
`signoff` command, which is the project's sign-off.

- `make layout-top`: synthesis and placement of both levels.
- `make pnr-engine-route pnr-engine-views`: the engine's clock tree, routing,
  GDS and timing views, from its placement.
- `make model-test`: the reference model's self-test.
- `make sim`: the testbench in the simulator.

Documents are in `doc/` (specification, interface, review table, budgets,
floorplan, model and testbench notes) and run records in `runs/`. Everything
that names a particular tool is in `tools/`.
