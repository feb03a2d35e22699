# Limestone-BIRA

Limestone-BIRA is the built-in redundancy analyzer of an SRAM compiler test
die in IHP SG13G2 at 117.5 MHz. Four BIST controllers, one per quadrant,
stream fail records at one per cycle. For every tested bank (up to 1,024 rows
by 256 columns, 4 spare rows and 4 spare columns) the block counts fails by
line, logs the fails that no must-repair line covers, and finds a repair by
must-repair reduction, compaction into a 24 x 24 matrix, maximum bipartite
matching and minimum vertex covers. Results go to a solution store that
software reads over AXI4-Lite, and a formatter sends a fuse image with CRC-8
check codes to the fuse programmer. The block is one hardened engine
partition (`bira_engine`, three SRAMs) placed four times and a top level
(`bira_top`, two SRAMs), 14 memories in all.

<img src="runs/bira_top_routed.png" width="480" alt="Routed release 1.0 top: four engines, the top logic in the east strip, the keep-out in the northeast corner">

The released layout (release 1.0, 3888.00 x 2993.76 um). Release 1.1 changes
about 400 cells of the east strip (run record "Functional ECO for release 1.1").

## Targets

| Target | Specification | Release 1.0 (run, commit) | Release 1.1 ECO level (run, commit) |
|---|---|---|---|
| sign-off | SIGNOFF PASS | both levels, sign-off run and release runs, eb49f91; again in the release runs of d89a9f2 | SIGNOFF PASS with the release bars at all three levels (release runs, clean checkout of d89a9f2) |
| setup, slow corner, 8.51 ns | met | engine +0.571 ns, top +0.697 ns (sign-off run, eb49f91) | +0.699 ns (release run, d89a9f2) |
| hold, fast corner | met | engine +0.130 ns, top +0.139 ns (sign-off run, eb49f91) | +0.143 ns (release run, d89a9f2) |
| flat timing, four engines in place | no negative slack, budget met | least +0.085 ns, budget check passes (sign-off run, eb49f91) | least +0.059 ns (hold, `u_fmt.fuse_data[4]` to `fuse_data[4]`, whose output reference register moved with the tree's mean arrival), budget check passes (`make check-budget-eco`, d89a9f2) |
| abort latency | at most 11 cycles | 9 cycles (testbench, eb49f91) | unchanged (engine untouched) |
| analysis latency | at most 2,000 cycles | 506 cycles at most over all runs (testbench, eb49f91) | unchanged |
| fail records per cycle | 4 | 4.00 (testbench, eb49f91) | 4.00 (release run, d89a9f2) |
| testbench time | 40 s, ECO level with 4 s margin | 27.0 / 28.3 s, 32.3 / 35.6 s in the release runs (eb49f91) | 39.9 s, alone on the host: the 4 s margin is **not met** (release run, d89a9f2); 36.5 s with the bench alone (`--only`, d89a9f2) |
| cells | engine ceiling 34,000, top 28,000 | 30,539 and 5,004 (sign-off run, eb49f91) | top 5,132 (release run, d89a9f2) |
| static IR drop | 1.5% per level | 0.017% / 0.134% (sign-off run, eb49f91) | 0.121% / 0.134% (release run, d89a9f2) |
| DRC, LVS | clean | clean at both levels (sign-off run, eb49f91) | clean (release run, d89a9f2) |
| power, workload | reported | 14.19 mW engine, 61.85 mW top (sign-off run, eb49f91) | 61.87 mW (release run, d89a9f2) |
| coverage | 90% lines and branches | 99.4/99.3%, 99.4/98.9% (sign-off run, eb49f91) | 99.45/98.96% (release run, d89a9f2) |
| mutants | 85% all modules, 70% control | 26 of 30 at both levels (sign-off run, eb49f91) | 26 of 30, control 17 of 20 (release run, d89a9f2) |
| strict antenna deck | no marker | 0 of 31 rules (eb49f91) | 0 of 31 rules (`make strict-antenna-eco`, d89a9f2) |
| ECO goals | cells moved 0 | | 0 moved, 413 added (at most 796), 1,206 nets rerouted (at most 1,592) (release run, d89a9f2) |

## State

Release 1.0 is declared on eb49f91: in one `make signoff` from a clean
checkout, alone on the host at the pinned 6 sign-off cores, both levels gave
SIGNOFF PASS, and both release runs (`make release`) did too (run record
"Release 1.0"). A `make signoff` of that released code can still end SIGNOFF
OPEN at every level on the engine's `tool:` row: one from a clean checkout of
6d754c6, alone on the host, gave the engine OPEN on mutants (25 of 30; the
spread proof of mutant 26 stopped at its 23 s limit) and the top OPEN through
its levels check, with every other check passing and `runs/signoff.csv`
unchanged.

Release 1.1 is declared on d89a9f2. It keeps every bank of the fuse image
whole while banks are still tested, flags an image that may be behind the
status table (`FUSE_STATUS` bit 3, also bit 29 of the end word), and is made
as a functional ECO on the routed release 1.0 top (*Limestone-BIRA
interface*, section Whole banks). The RTL and testbench changes are patches
in `eco/`, applied to a copy under `build/eco/src`, so the frozen sources
still rebuild release 1.0 exactly. On a clean checkout of d89a9f2, alone on
the host, `make release` gave SIGNOFF PASS with the release bars for the
engine, the release 1.0 top and the ECO level, the column counter check
passed and both hand-offs were built; the project's own checks of both tops
and the strict antenna deck passed before it (run record "Release 1.1"). The
first `make release` call on that checkout read the engine FAIL on its
`tool:` row (mutant 26 undecided) and was run again. The ECO level's bench
read 39.9 s in its release run, so the plan review's 4 s margin (E5) is not
met. A `make signoff` from a clean checkout of ab88a3d gave the engine and
the release 1.0 top SIGNOFF PASS and the ECO level FAIL on its design check,
because the target did not make the patched copy of the sources before that
level's run. The target now makes it; a whole `make signoff` with the fix
has not been run. CI (`.ci/run`) on a clean clone of 0098552 with an empty home
folder: 15 steps passed, 0 failed, in about 20 minutes (mutant 26 proved in
the engine's step, 16.6 s).

## What is closed and what is open

Closed: specification, interface and review tables (R1 to R13, S1 to S5, C1
to C5, and for release 1.1 E1 to E5, F1 to F8 and I1 to I6, each with the
test or run that covers it or a plain "not covered"); RTL of both levels
frozen at b3fc343 with one later change (ec3fcf0); the self-checking
testbench and reference model; both levels routed to GDS; equivalence,
flat timing with the budget check, scan shift, four-state runs and the
strict antenna deck at both tops; hand-off views with a manifest; the column
counter check that stands in for the engine's open mutant proof.

Open, and weaknesses:

- tool: the engine's mutant score depends on one proof (mutant 26, column
  254's counter without its reset) that the sign-off command decides in some
  runs and not in others with the same inputs. Undecided, the engine reads
  OPEN at 25 of 30 and every top above it OPEN through `levels`; a release
  run then fails, and E4 asks for it to be run again alone. `make
  column-check` stands in, since the command's bench may not reach inside
  the design.
- The ECO level's testbench time: 39.9 s in its release run alone on the
  host, 36.5 s with the bench alone, against the 40 s budget and the 4 s
  margin that E5 asks for. The twelve runs' times move by half between
  runs; a shorter bench, without removing a check, is still to be made.
- `make signoff` of release 1.1 from a clean checkout has not passed at the
  ECO level (see State); its fix is untried in a whole run.
- All mutant scores are 26 of 30, the least that 85% allows.
- Release 1.1: no bench case makes two collisions in one bank visit (the
  bound is argued on the interface page; a probe sweep of one more case
  found no lead that makes a second collision); results stored out of test order
  (F3) and an overflow stop with a later bank in test (F8) are stated but not
  tested; the cases rest on the release latencies and must be tuned again if
  those move; the frozen except list names generated cells of the release
  build.
- The column counter check runs in the project's own simulator runs only.
- Hold margin is a fixed 0.1 ns; the engine is 1.92 mm2 against the first
  estimate of 1.1 to 1.3 mm2.

## Build

The test command is `.ci/run`: in one lane the top's function checks of the
sign-off command, in the other the model self-test, the column counter check,
the release 1.1 ECO level's testbench on the patched copy, both levels routed
to GDS, equivalence, early constraints, floorplan, scan, four-state and
budget checks, and the engine's function checks. It needs the tools in
[tools/README.rst](tools/README.rst) and the machine's `signoff` command,
which is the project's sign-off.

- `make signoff`: every level from the sources, the sign-off command whole
  with `--record` on the engine, the release 1.0 top, then `make eco` and the
  ECO level, and the project's own checks of both tops, then the hand-off
  views of both releases.
- `make release`: after it, every level whole with `--release`, the column
  counter check, and the hand-off views (`build/handoff` for release 1.1,
  `build/handoff-1.0`).
- `make eco`: the patched synthesis, the ECO stage on the routed top and its
  equivalence checks; `make eco-src`: the patched copy of the sources.
- `make route-top`, `make column-check`, `make check-budget`,
  `make check-budget-eco`, `make scan-top`, `make scan-eco`, `make xprop`,
  `make xprop-eco`, `make strict-antenna`, `make strict-antenna-eco`,
  `make mutant-proof-times`.

Documents are in `doc/`, run records in `runs/`, and everything that names a
particular tool is in `tools/`.
