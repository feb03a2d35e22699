# Limestone-BIRA

State: release 1.0 is declared on commit eb49f91. In one `make signoff`
run from a clean checkout of eb49f91, alone on the host at the pinned 6
sign-off cores, both levels gave SIGNOFF PASS, each run whole with
`--record` (`runs/signoff.csv`). The release runs that followed on the same
checkout and layout (`make release`) gave SIGNOFF PASS for `bira_engine`
and SIGNOFF PASS for `bira_top`, every check passing. The engine's mutant
item keeps a `tool:` row in `signoff/pending`: the sign-off command's
equivalence proof of one engine mutant finishes in some runs and not in
others. It finished in every run of this release, where the row only
printed a note (section What is closed and what is open).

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


## Release 1.0

Release commit: eb49f91. Runs, all from one clean checkout of eb49f91,
alone on the host, every sign-off command run at `-j 6`:

- "Sign-off run": `make signoff`, which rebuilt both levels from the
  sources, ran the sign-off command whole on `bira_engine` and then on
  `bira_top` with `--record`, and then the project's own checks. It
  rebuilt the closure layout of 73cf78b exactly, and wrote the same figures
  as the committed `runs/signoff.csv`, which is unchanged.
- "Release runs": `make release` right after it, on the same layout: the
  sign-off command whole with `--release` on each level, the top's whatever
  the engine's gave, then `make handoff`.

The run record "Release 1.0" gives each level's verdict lines, the proof
times and the own checks' results.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, each whole, with `--record` | sign-off run, eb49f91 |
| release | SIGNOFF PASS with the release bars | engine SIGNOFF PASS, top SIGNOFF PASS | release runs, eb49f91 |
| clock, slow corner | 8.51 ns | engine +0.571 ns, top +0.697 ns setup slack | sign-off run, eb49f91 |
| hold, fast corner | met | engine +0.130 ns, top +0.139 ns | sign-off run, eb49f91 |
| flat timing, assembled block | no negative slack in any mode or corner, budget at all four placements | least slack +0.085 ns (removal at the fast corner, AXI reset synchronizer to a `QCFG3` register); budget check passes (top +1.045 / engine +0.420 ns setup, +0.047 / +0.055 ns hold) | `make check-budget` in the sign-off run, eb49f91 |
| engine output loads in place | budget's 20 fF | 6.8 to 9.9 fF | `make check-budget` in the sign-off run, eb49f91 |
| abort latency | at most 11 cycles | 9 cycles in every quadrant | testbench, sign-off run, eb49f91 |
| analysis latency | at most 2,000 cycles | 336 cycles in the workload run, 506 at most over all runs, including the AXI polling | testbench, sign-off run, eb49f91 |
| fail records per cycle | 4 | 4.00 | testbench `test=workload`, sign-off run, eb49f91 |
| testbench time | 40 s | 27.0 s (engine), 28.3 s (top); 32.3 s and 35.6 s in the release runs | sign-off run and release runs, eb49f91 |
| engine cells | estimate 17,000, ceiling 34,000 | 30,539 (the sign-off command's count of the synthesized netlist) | sign-off run, eb49f91 |
| top cells (engines excluded) | estimate 14,000, ceiling 28,000 | 5,004 (the same count) | sign-off run, eb49f91 |
| engine start utilization | 52% | 51.9% in the frozen core; 57.1% routed | sign-off run, 7c05882 (same layout) |
| outline | 1.3:1, 25% x 30% northeast keep-out, frozen | 3888.00 x 2993.76 um (die-area goal of the locked limits met), keep-out blocked below TopMetal2 | sign-off run, eb49f91 |
| channels | at most 40 um | 40 um both ways | closure layout, 73cf78b |
| static IR drop | 1.5% per level, at the feed points of the floorplan notes | engine 0.017%, top 0.134% | sign-off run, eb49f91 |
| DRC and LVS | clean | clean at both levels | sign-off run, eb49f91 |
| power, testbench workload | reported | engine 14.19 mW, top 61.85 mW with four engines | sign-off run, eb49f91 |
| equivalence | proved | both levels without any don't-care | `make eq-engine eq-engine-placed eq-top`, c69650f; the sign-off command's `equiv` and `rtl` checks in the sign-off run, eb49f91 |
| coverage | 90% of lines and branches | engine 99.4% / 99.3%, top 99.4% / 98.9% | sign-off run, eb49f91 |
| mutants over all modules | 85% | engine 86.7% (26 of 30), top 86.7% (26 of 30); control logic 19 of 20 and 17 of 20 | sign-off run, eb49f91 |
| mutants over all modules, release bars | 85% | engine 86.7% (26 of 30, mutant 26 proved in 17.5 s of CPU), top 86.7% (26 of 30); control logic 19 of 20 and 17 of 20 | release runs, eb49f91 |
| strict antenna deck, top GDS | no marker | 0 markers (31 rules) | `make strict-antenna` in the sign-off run, eb49f91 |
| hand-off views | built from the judged runs | 66 files, both levels' release verdicts PASS, clean checkout | `make handoff` in the release runs, eb49f91 |

The engine's mutant item keeps a `tool:` row in `signoff/pending`. In a
run whose proof of mutant 26 finishes, the item passes and the command
prints "nothing fails under the pending row bira_engine:mutants:all in
signoff 1.6d: remove the row if its fault is mended"; in a run whose proof
stops at its CPU limit, the engine's level reads OPEN, and a release run
fails, as three did before this release. In release 1.0 the proof finished
in the sign-off run and in the engine's release run, so the item passed;
the row stays because other runs of the same inputs left the proof
undecided.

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
  xprop`, notes in *Scan shift and four-state simulations*).
- Hand-off views with a manifest (`make handoff`, built again in the release
  runs) and the *Integration notes*.
- Mutant scores over all modules at both levels (26 of 30 each in the
  sign-off run), with analysis cases that the reference model's fault search
  found, per-bank lower bounds on the analysis time, and resets asserted
  alone late in an analysis (run record "Mutant score and testbench time at
  closure").
- The testbench's runs under the sign-off command's 40-second budget
  (27.0 s and 28.3 s in the sign-off run, 32.3 s and 35.6 s in the release
  runs, alone on the host).
- The column counter check, which stands in for the engine's open mutant
  proof: `make column-check` runs the twelve testbench runs on the RTL in
  the simulator with a checker bound into each engine's front end, which
  fails a run if any of the 256 column counters reaches a drop decision
  before the design has written it since reset. It runs in CI and in
  `make signoff`, and a planted fault (column 254 misses the clear) makes it
  fail, in a scratch copy and in the engine's `faults` check of every whole
  run (*Limestone-BIRA testbench*, section Column counter check).
- Every sign-off command run uses 6 cores, set once in the Makefile, and
  `make signoff`, `make release` and the engine's function checks print the
  CPU time of each proof of mutant 26 from the run folder.

One row stands in `signoff/pending`, a `tool:` row on the engine's mutant
score. Open, and weaknesses:

- tool: the engine's mutant score depends on one equivalence proof
  (mutant 26, column 254's counter without its reset) that the sign-off
  command decides in some runs and not in others with the same design,
  bench and configuration. When it proves the mutant, the score is 26 of
  30, the item passes, and the command only prints a note on the row; when
  the proof stops at its 23 s CPU limit, the score is 25 of 30 and the
  engine reads OPEN on the row. Seen: proved in the sign-off run (16.5 s
  of CPU), in the engine's release run (17.5 s), in CI of eb49f91
  (13.7 s) and in one CI run of 50467ae (15.3 s); undecided in another CI
  run of 50467ae (which shared the host with a left-over run of an earlier
  CI), where the first stage was the sequential one and the second stopped
  at the limit, in three earlier release runs, in the CI run of bb715b0,
  which had the engine's function checks alone on the host at 6 cores,
  and in the CI run of 564d6f3 (sequential first stage again); so neither
  the core count nor the load explains it, and the row stays. The column counter check stands in; the command
  cannot run it itself, because a bench that it runs may not reach inside
  the design. No test can catch the mutant, which is equivalent.
- Both mutant scores are 26 of 30, the least that 85% allows: one more
  survivor in a later draw fails the check. Four survivors stay at each
  level; *Limestone-BIRA testbench*, section Mutation check, gives each
  one's reason and whether it rests on a proof, the model's search or
  reasoning alone. The top's column-excess survivor only lengthens an
  analysis, and the bench holds a lower bound on each bank's analysis time
  but no upper bound short of the specification's 2,000 cycles.
- The column counter check runs in the project's own simulator runs, not in
  the sign-off command's bench, coverage and mutant runs.
- The top's testbench time was 35.6 s in its release run, alone on the
  host: 4.4 s under the 40-second budget. It varies by several seconds
  from run to run (28.3 s in the sign-off run an hour earlier).
- The hold stage keeps a fixed 0.1 ns for sign-off's minimum-RC extraction
  rather than a derived margin, and the flat timing budget credits the
  engine with the early-to-late spread at its clock pin on outputs only
  (*Flat timing*).
- The engine came out at 1.92 mm2 against the first estimate of 1.1 to
  1.3 mm2, mostly because of the duplicate table and the reduction's tag
  tables, and the die grew with it.

## Use

The test command is `.ci/run`, which runs `make` targets in two lanes side
by side: the top's function checks of the sign-off command (RTL,
testbench, coverage, mutants) in one; in the other, the model's self-test,
the column counter check, both levels routed to GDS, the engine's
equivalence proof, the early constraint checks, the floorplan checks of
both levels, the scan shift and four-state runs, the flat timing budget
check, and then the engine's function checks. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the machine's `signoff` command,
which is the project's sign-off.

CI on a clean clone of 564d6f3 (the commit after it changes only this
README and the run record "Release 1.0"): 14 steps passed, 0 failed, in
19.7 minutes, with the engine's mutant item OPEN on its `tool:` row (the
proof of mutant 26 undecided, 25 of 30) and the top's mutants passing
(26 of 30). On eb49f91 it had passed in 18.6 minutes with the proof
finishing. The top's function step (18 to 20 minutes) sets the time.

- `make signoff`: every level from the sources to GDS, the sign-off command
  whole on the engine and then the top (recorded in `runs/signoff.csv`), and
  the project's own checks (column counter, floorplan, scan shift,
  four-state, flat timing and budget, strict antenna), then `make handoff`.
- `make release`: after `make signoff`, the sign-off command whole with
  `--release` on the engine and then the top, then `make handoff`.
- `make handoff`: the hand-off views of both levels in `build/handoff`, with
  a manifest; it needs the sign-off runs of the same layout.
- `make route-top`: synthesis, placement and routing of both levels.
- `make column-check`, `make check-budget`, `make scan-top`, `make xprop`,
  `make strict-antenna`: the project's own checks.
- `make mutant-proof-times`: the CPU time of each proof of the engine's
  mutant 26 in the last engine run.
- `make model-test`, `make sim`: the reference model's self-test and the
  testbench in the simulator.

Documents are in `doc/` (specification, interface, review table, budgets,
floorplan, flat timing, gate-level runs, model and testbench notes,
integration notes) and run records in `runs/`. Everything that names a
particular tool is in `tools/`.
