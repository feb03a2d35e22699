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

The recorded sign-off gave SIGNOFF PASS for `bira_engine` and for
`bira_top` in one `make signoff` run from a clean checkout of commit
7c05882, which rebuilt both levels from the sources, ran the sign-off
command whole on each (recorded in `runs/signoff.csv`) and then the
project's own checks. Since then the engine's mutant score stands as a
`tool:` row in `signoff/pending`: the sign-off command's verdict on one
equivalent mutant is not repeatable, and most later runs score 25 of 30.
Release 1.0 is not made (see Release 1.0).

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

Figures name the run and the commit that made them. "Sign-off run" is the
`make signoff` run from a clean checkout of 7c05882 (whole sign-off runs
of both levels with `--record`, runs/signoff.csv, run record "Mutant score
and testbench time at closure"). It rebuilt the closure layout of 73cf78b
exactly: every timing, area and wire figure equals that of the earlier
closure runs. Its own checks (floorplan, scan shift, four-state, flat
timing and budget, strict antenna, hand-off) ran in the same `make` call.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| clock, slow corner | 8.51 ns | engine +0.571 ns, top +0.697 ns setup slack | sign-off run, 7c05882 |
| hold, fast corner | met | engine +0.130 ns, top +0.139 ns | sign-off run, 7c05882 |
| flat timing, assembled block | no negative slack in any mode or corner, budget at all four placements | least slack +0.085 ns (removal at the fast corner, `s_axi_aresetn` to a `QCFG3` register); budget check passes (top +1.045 / engine +0.420 ns setup, +0.047 / +0.055 ns hold) | `make check-budget` in the sign-off run, 7c05882 |
| engine output loads in place | budget's 20 fF | 6.8 to 9.9 fF | `make check-budget` in the sign-off run, 7c05882 |
| abort latency | at most 11 cycles | 9 cycles in every quadrant | testbench, sign-off run, 7c05882 |
| analysis latency | at most 2,000 cycles | 336 cycles in the workload run, 506 at most over all runs, including the AXI polling | testbench, sign-off run, 7c05882 |
| fail records per cycle | 4 | 4.00 | testbench `test=workload`, sign-off run, 7c05882 |
| testbench time | 40 s | 38.8 s (engine, with another level's function checks on the host), 30.8 s (top, alone) | sign-off run, 7c05882 |
| engine cells | estimate 17,000, ceiling 34,000 | 29,063 without buffers and ties | sign-off run, 7c05882 |
| top cells (engines excluded) | estimate 14,000, ceiling 28,000 | 4,795 | sign-off run, 7c05882 |
| engine start utilization | 52% | 51.9% in the frozen core; 57.1% routed | sign-off run, 7c05882 |
| outline | 1.3:1, 25% x 30% northeast keep-out, frozen | 3888.00 x 2993.76 um (die-area goal of the locked limits met), keep-out blocked below TopMetal2 | sign-off run, 7c05882 |
| channels | at most 40 um | 40 um both ways | closure layout, 73cf78b |
| static IR drop | 1.5% per level, at the feed points of the floorplan notes | engine 0.017%, top 0.134% | sign-off run, 7c05882 |
| DRC and LVS | clean | clean at both levels | sign-off run, 7c05882 |
| power, testbench workload | reported | engine 14.19 mW, top 61.85 mW with four engines | sign-off run, 7c05882 |
| equivalence | proved | both levels without any don't-care | `make eq-engine eq-engine-placed eq-top`, c69650f |
| coverage | 90% of lines and branches | engine 99.4% / 99.3%, top 99.4% / 98.9% | sign-off run, 7c05882 |
| mutants over all modules | 85% | engine 86.7% (26 of 30), top 86.7% (26 of 30); control logic 19 of 20 and 17 of 20. The engine's is not repeatable: 25 of 30 in most later runs | sign-off run, 7c05882; CI of bb715b0 |
| sign-off | SIGNOFF PASS at both levels | SIGNOFF PASS at both levels, each whole, with `--record`; the engine's three release runs after it FAIL on mutants (25 of 30), now a `tool:` pending row | sign-off run, 7c05882; release runs f5ba76f, 33451b3, bb715b0 |

In the same run the strict antenna deck found 0 markers on the top's merged
GDS (31 rules), and `make handoff` wrote 66 files with both levels' sign-off
verdicts PASS; its manifest marks the commit as having uncommitted changes,
which is the record that the run itself wrote into `runs/signoff.csv`.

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

- Mutant scores over all modules at both levels (26 of 30 each in the
  recorded sign-off run; the engine's is not repeatable, see below), with new
  analysis cases that the reference model's fault search found, per-bank
  lower bounds on the analysis time, and resets asserted alone late in an
  analysis (run record "Mutant score and testbench time at closure").
- The testbench's runs under the sign-off command's 40-second budget
  (38.8 s and 30.8 s in the sign-off run).

One row stands in `signoff/pending`, a `tool:` row on the engine's mutant
score (below). Open, and weaknesses:

- The release run and release 1.0 (see below).
- Both mutant scores are 26 of 30, the least that 85% allows: one more
  survivor in a later draw fails the check. Four survivors stay at each
  level; *Limestone-BIRA testbench*, section Mutation check, gives each one's reason and whether it rests
  on a proof, the model's search or reasoning alone. The top's
  column-excess survivor only lengthens an analysis, and the bench holds a
  lower bound on each bank's analysis time but no upper bound short of the
  specification's 2,000 cycles.
- The engine's testbench time, 38.8 s, leaves 1.2 s of the 40-second budget
  with another level's function checks on the host; alone it was 24.7 s
  (*Limestone-BIRA testbench*, section Figures).
- tool: the engine's mutant score depends on one equivalence proof
  (mutant 26, a column counter without its reset) that the sign-off
  command decides in some runs and not in others with the same inputs:
  26 of 30 in the recorded run and in some partial runs, 25 of 30 in three
  release runs and in six of the last seven runs of the engine's function
  checks (CI of bb715b0 among them). No test can catch the mutant, which
  the check itself proves equivalent when it decides. The item stands in
  `signoff/pending` as a `tool:` row, so the engine's level is OPEN in the
  runs that leave the proof undecided; a run that proves it fails on the
  row instead, since a row under which nothing fails must be removed. No
  own check stands in for the proof yet.
- The hold stage keeps a fixed 0.1 ns for sign-off's minimum-RC extraction
  rather than a derived margin, and the flat timing budget credits the
  engine with the early-to-late spread at its clock pin on outputs only
  (`doc/flat_timing.rst`).
- The engine came out at 1.92 mm2 against the first estimate of 1.1 to
  1.3 mm2, mostly because of the duplicate table and the reduction's tag
  tables, and the die grew with it.

## Release 1.0

Not made. The release runs (`signoff run signoff/bira_engine.toml
--release`, whole runs of their own, since the command refuses `--release`
with `--record`) passed every check of the engine but the mutant score,
three times (on f5ba76f beside a CI run, on 33451b3 and on bb715b0 alone
on the host): each left the equivalence proof of mutant 26 undecided and
scored 25 of 30. The same check proved it in the recorded sign-off run and
in CI. The sign-off command's verdict on this mutant is not repeatable
with the same design, bench and configuration (run record "Mutant score
and testbench time at closure", section Proof of mutant 26 and patience).
The top's release run was not started, because its `levels` check reads
the engine's verdict. No release is declared.

## Use

The test command is `.ci/run`, which runs `make` targets in order: the
sign-off command's function checks (RTL, testbench, coverage, mutants) of
the engine alone, then those of the top side by side with the model's
self-test, both levels routed to GDS, the engine's equivalence proof, the early constraint checks, the
floorplan checks of both levels, the scan shift and four-state runs, and
the flat timing budget check. It needs the tools listed in
[tools/README.rst](tools/README.rst) and the machine's `signoff` command,
which is the project's sign-off.

CI on a clean clone of a352120 (the commits after it change only this
README): 13 steps passed, 0 failed, in 26 minutes, with the engine's mutant
item OPEN on its `tool:` row (25 of 30) and the top's mutants passing
(26 of 30). The issue's aim of about 20 minutes is not met: the engine's
function checks now run before the layout steps instead of beside them.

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
