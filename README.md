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

Not signed off at the top, which stays open on its mutant score over all
modules (23 of 30 against 85%). The engine is signed off: SIGNOFF PASS in a
whole run on commit 0b29a45 (runs/signoff.csv), after the pending row for
its now passing mutant score was removed. Every other check of the sign-off command passes at both levels in
the closure sign-off runs named below.

![bira_top routed](runs/bira_top_closure.png)

## RTL freeze

The RTL was frozen at commit b3fc343. One change has followed, with its
reason from the equivalence report (commit ec3fcf0, run record "Equivalence
with every read defined"): pointer reads past the end of the 24-entry
matching and cover tables now read 0. Coverage (90% of lines and branches)
runs in CI.

| Level | Die (um) | Die area (um2) | Set by |
|---|---|---|---|
| `bira_engine` | 1319.04 x 1455.30 | 1,919,599 | 52% start utilization, height over width 1.1 |
| `bira_top` | 3888.00 x 2993.76 | 11,639,739 | two engines high with 40 um channels, 1.3:1; 69% with the engines and memories |

Both outlines stand as goals on `die_area_um2` in the locked limits, and the
outline hooks of the flow hold the frozen die and core.

## Targets and results

Figures name the run and the commit that made them. The closure sign-off is
the whole run of both levels by `make signoff` from a clean checkout of
a91f8bf (runs/signoff.csv), on the layout of 73cf78b, which that run
rebuilt exactly; its own checks (floorplan, scan shift, four-state, flat
timing and budget) passed in the same run. The strict antenna check of that
run had not finished when this README was written, and the hand-off there
was not judged.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, slow corner | 8.51 ns | engine +0.571 ns, top +0.697 ns setup slack | closure sign-off |
| hold, fast corner | met | engine +0.130 ns, top +0.139 ns | closure sign-off |
| flat timing, assembled block | no negative slack in any mode or corner, budget at all four placements | least slack +0.085 ns (hold); budget check passes (top +1.045 / engine +0.420 ns setup, +0.047 / +0.055 ns hold) | `make check-budget` in the closure run |
| engine output loads in place | budget's 20 fF | 6.8 to 9.9 fF | `make check-budget` in the closure run |
| abort latency | at most 11 cycles | 9 cycles in every quadrant | testbench, closure sign-off |
| analysis latency | at most 2,000 cycles | 487 cycles at most over the runs, including the AXI polling | testbench, closure sign-off |
| fail records per cycle | 4 | 4.00 | testbench `test=workload`, closure sign-off |
| testbench time | 40 s | 34.1 s (engine), 34.6 s (top) | closure sign-off |
| engine cells | estimate 17,000, ceiling 34,000 | 29,063 without buffers and ties | synthesis, ec3fcf0 |
| top cells (engines excluded) | estimate 14,000, ceiling 28,000 | 4,795 | synthesis, b3fc343 |
| engine start utilization | 52% | 51.9% in the frozen core; 57.1% routed | closure sign-off |
| outline | 1.3:1, 25% x 30% northeast keep-out, frozen | 3888.00 x 2993.76 um (die-area goal of the locked limits met), keep-out blocked below TopMetal2 | closure sign-off |
| channels | at most 40 um | 40 um both ways | closure layout |
| static IR drop | 1.5% per level, at the feed points of the floorplan notes | engine 0.017%, top 0.134% | closure sign-off |
| DRC and LVS | clean | clean at both levels | closure sign-off |
| power, testbench workload | reported | engine 14.11 mW, top 61.52 mW with four engines | closure sign-off |
| equivalence | proved | both levels without any don't-care | `make eq-engine eq-engine-placed eq-top`, c69650f |
| mutants over all modules | 85% | engine 86.7% (26 of 30), top 76.7% (23 of 30) | closure sign-off |
| sign-off | SIGNOFF PASS at both levels | engine PASS (whole run on 0b29a45; the closure run on a91f8bf failed only on the stale pending row, removed in 8841e5d); top FAIL (mutants open at 23 of 30, and `levels`, because the engine's run failed) | runs/signoff.csv |

## What is closed and what is open

Closed:

- Specification, interface, review table (every fault R1 to R13 names a
  passing test or run, and rows C1 to C5 the closure findings), and the
  reference model with its exhaustive optimum and self-test.
- RTL of both levels at full size, with clock gating and scan ports; frozen,
  with every table read defined.
- The self-checking testbench passes on the RTL, on the netlist as the
  mutant check reads it, and on both levels' routed netlists.
- Both levels routed to GDS with scan chains stitched by location, clock
  trees balanced to the engine's timing views, hold repaired again on the
  routed databases with extracted wires, a buffer of the top's own beside
  every engine output, edge diodes at the engine boundary, fill, and feed
  points that a chip would give (run record "Hold, engine outputs and drop
  at closure").
- Equivalence of both levels' netlists with the RTL without any don't-care
  setting, in CI.
- Flat timing of the assembled block in both modes at every corner with no
  negative slack, and the budget check at all four placements, with each
  engine output's load in place (`make check-budget`).
- Scan shift through every chain of both routed netlists, and the four-state
  run with no unknown control output after reset (`make scan-engine scan-top
  xprop`, notes in `doc/gate_sims.rst`).
- Hand-off views with a manifest (`make handoff`, after `make signoff`) and
  the integration notes (`doc/integration.rst`).

Open (each miss stands in `signoff/pending` with its figure):

- Mutant score over all modules at the top: 23 of 30 against 85%. The
  survivors and the reason each survives are in `signoff/pending` and
  `doc/testbench.rst`. Reasoning covers most of them; one parent-pointer
  fault is not yet shown harmless, and a stuck address bit of a fail log,
  new in this draw, is not yet analysed. Work on better tests for these
  (the model's search for a bank that needs the parent pointer, per-bank
  analysis times, resets alone in mid-analysis) was started and has not
  landed.
- The release run and release 1.0 (see below).
- The hold stage keeps a fixed 0.1 ns for sign-off's minimum-RC extraction
  rather than a derived margin, and the flat timing budget credits the
  engine with the early-to-late spread at its clock pin on outputs only
  (`doc/flat_timing.rst`).
- The engine came out at 1.92 mm2 against the first estimate of 1.1 to
  1.3 mm2, mostly because of the duplicate table and the reduction's tag
  tables, and the die grew with it.

## Release 1.0

Not made yet. The release run (`signoff run --release` at both levels) has
not been run on the closure commit: the sign-off command refuses `--release`
together with `--record`, so it needs whole runs of its own, and the top
would fail it on the open mutant score. No release is declared.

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
  whole on the engine and then the top (recorded in `runs/signoff.csv`), and
  the project's own checks (floorplan, scan shift, four-state, flat timing
  and budget, strict antenna), then `make handoff`.
- `make handoff`: the hand-off views of both levels in `build/handoff`, with
  a manifest; it needs the sign-off runs of the same layout.
- `make route-top`: synthesis, placement and routing of both levels.
- `make check-budget`, `make scan-top`, `make xprop`, `make strict-antenna`:
  the project's own checks on the routed layouts.
- `make model-test`, `make sim`: the reference model's self-test and the
  testbench in the simulator.

Documents are in `doc/` (specification, interface, review table, budgets,
floorplan, flat timing, gate-level runs, model and testbench notes) and run
records in `runs/`. Everything that names a particular tool is in `tools/`.
