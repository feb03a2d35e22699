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

![bira_top routed](runs/bira_top_routed.png)

## RTL freeze

The RTL is frozen as of commit b3fc343, the last commit that changed `rtl/`,
and the freeze is declared in the commit that adds this section. A later RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Coverage (90% of lines and branches) runs in CI from here on.

| Level | Die (um) | Die area (um2) | Set by |
|---|---|---|---|
| `bira_engine` | 1319.04 x 1455.30 | 1,919,599 | 52% start utilization, height over width 1.1 |
| `bira_top` | 3888.00 x 2993.76 | 11,639,739 | two engines high with 40 um channels, 1.3:1; 69% with the engines and memories |

Both outlines stand as goals on `die_area_um2` in the sign-off
configurations.

## Targets and results

Not signed off: both levels stay open on the mutant score over all modules
(see below). Every other check of the sign-off command passes at both levels
in the runs named here, which were made on commit 48fde6e. Figures name the
run and the commit that made them.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, slow corner | 8.51 ns | engine +0.560 ns, top +0.688 ns setup slack | sign-off runs, 48fde6e |
| hold, fast corner | met | engine +0.066 ns, top +0.018 ns | sign-off runs, 48fde6e |
| flat timing, assembled block | met, budget at all four placements | setup +0.67 ns top, +0.80 ns in each engine; budget check passes (top +0.40 / engine +0.41 ns setup, +0.003 / +0.012 ns hold) | "Flat timing", run after the fixes, 48fde6e |
| abort latency | at most 11 cycles | 9 cycles in every quadrant | testbench, sign-off runs, 48fde6e |
| analysis latency | at most 2,000 cycles | 487 cycles at most over the runs, including the AXI polling | testbench, sign-off runs, 48fde6e |
| fail records per cycle | 4 | 4.00 | testbench `test=workload`, sign-off runs, 48fde6e |
| engine cells | estimate 17,000, ceiling 34,000 | 29,107 without buffers and ties | synthesis, b3fc343 |
| top cells (engines excluded) | estimate 14,000, ceiling 28,000 | 4,795 | synthesis, b3fc343 |
| engine start utilization | 52% | 52%; 56.8% routed | engine sign-off run, 48fde6e |
| outline | 1.3:1, 25% x 30% northeast keep-out | 3888.00 x 2993.76 um, keep-out blocked below TopMetal2 | top sign-off run, 48fde6e |
| channels | at most 40 um | 40 um both ways | top route, 48fde6e |
| static IR drop | 1.5% per level, at the feed points of the floorplan notes | engine 0.018%, top 0.635% | sign-off runs, 48fde6e |
| DRC and LVS | clean | clean at both levels | sign-off runs, 48fde6e |
| power, testbench workload | reported | engine 13.84 mW, top 60.68 mW with four engines | sign-off runs, 48fde6e |
| mutants over all modules | 85% | engine 83.3% (25 of 30), top 76.7% (23 of 30; 22 in an earlier run) | sign-off runs, 48fde6e |
| sign-off | SIGNOFF PASS at both levels | engine OPEN (mutants); top OPEN (mutants, and levels through the engine) | runs/signoff.csv, record "First whole sign-off of both levels" |

## What is closed and what is open

Closed:

- Specification, interface, review table (every fault R1 to R13 names a
  passing test or run), and the reference model with its exhaustive optimum
  and self-test.
- RTL of both levels at full size, with clock gating and scan ports; frozen.
- The self-checking testbench (12 runs) passes on the RTL, on the netlist as
  the mutant check reads it, and on both levels' routed netlists; coverage
  is 99.4% of lines and 99.3% of branches in the engine.
- Both levels routed to GDS with scan chains stitched by location, clock
  trees balanced to the engine's timing views, edge diodes at the engine
  boundary (the stricter antenna deck finds no marker in the top's GDS, and
  80 without the top's diodes), fill, feed points that a chip would give, and
  hand-off views (`make handoff`).
- Whole sign-off runs of both levels on the final layout, in both modes at
  every corner (record "First whole sign-off of both levels"): SIGNOFF OPEN
  at both, on the mutant scores alone (and, at the top, on the engine being
  open).
- Flat timing of the assembled block in both modes at every corner, and the
  budget check at all four placements (`make check-budget`).
- Scan shift through every chain of both routed netlists, and the four-state
  run with no unknown control output after reset (`make scan-engine scan-top
  xprop`, notes in `doc/gate_sims.rst`).

Open (each miss stands in `signoff/pending` with its figure):

- Mutant scores over all modules: engine 25 of 30 and top 23 of 30 (22 in
  an earlier run, where the store's write-enable mutant was drawn), against
  85%. The survivors and the reason each survives are in `signoff/pending`
  and `doc/testbench.rst`; one top survivor (a parent-pointer fault) is not
  yet shown to be harmless.
- The engine's proofs let an x of the RTL take any value, because the 5-bit
  pointers of the 24-entry matching tables can name entries past the end.
- In place, the engine's output paths lose up to 0.47 ns of setup against the
  engine alone, because its output buffers are sized for the budget's 20 fF
  and drive channel wires; 0.41 ns of the engine's budget margin remains.
- The top's hold margin on the engine's stream inputs is 3 ps in flat timing
  (after the budget gave the engine 0.1 ns), and the flat run reads -6 ps on
  one AXI input path, which the top's own sign-off judges with its own
  reference register.
- The top's hold slack at sign-off is +0.018 ns, though the flow repairs hold
  with 0.15 ns in hand; detailed routing and sign-off's extraction take most
  of it.
- The engine came out at 1.92 mm2 against the first estimate of 1.1 to
  1.3 mm2, mostly because of the duplicate table and the reduction's tag
  tables, and the die grew with it.

## Use

The test command is `.ci/run`, which runs `make` targets in order: the
model's self-test, the sign-off command's function checks (RTL, testbench,
coverage, mutants) at both levels side by side with the layout steps, both
levels routed to GDS, the engine's equivalence proof, the early constraint
checks, the floorplan checks of both levels, the scan shift and four-state
runs, and the flat timing budget check. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the machine's `signoff` command,
which is the project's sign-off.

- `make signoff`: every level from the sources to GDS, the sign-off command
  whole on the engine and then the top, and the project's own checks.
- `make route-top`: synthesis, placement and routing of both levels.
- `make check-budget`, `make scan-top`, `make xprop`, `make strict-antenna`:
  the project's own checks on the routed layouts.
- `make model-test`, `make sim`: the reference model's self-test and the
  testbench in the simulator.

Documents are in `doc/` (specification, interface, review table, budgets,
floorplan, flat timing, gate-level runs, model and testbench notes) and run
records in `runs/`. Everything that names a particular tool is in `tools/`.
