# Limestone-BIRA

**State:** release 2.1 is declared on ca10d38: both levels SIGNOFF PASS at
8.00 ns in `make signoff` and `make release` from a clean checkout, on the
release 2.0 layout. Open: the engine's mutant item stays a `tool:` row
(stood in for by `make column-check`); see "What is closed and what is
open".

Limestone-BIRA is the built-in redundancy analyzer of an SRAM compiler test
die in IHP SG13G2. Four BIST controllers, one per quadrant, stream fail
records at one per cycle. For every tested bank (up to 1,024 rows by 256
columns, 4 spare rows and 4 spare columns) the block counts fails by line,
logs the fails that no must-repair line covers, and finds a repair by
must-repair reduction, compaction into a 24 x 24 matrix, maximum bipartite
matching and minimum vertex covers. Results go to a solution store that
software reads over AXI4-Lite, and a formatter sends a fuse image with CRC-8
check codes to the fuse programmer, keeping every bank of the image whole
while banks are still tested. The block is one hardened engine partition
(`bira_engine`, three SRAMs) placed four times and a top level (`bira_top`,
two SRAMs), 14 memories in all. The specification asks for 117.5 MHz;
release 2.0 is a speed grade at 125 MHz, and release 2.1 the same design
with a testbench that builds the fuse image's remaining stated cases.

<img src="doc/bira_top_small.png" width="480" alt="Routed release 2.0 top: four engines, the top logic in the east strip, the keep-out in the northeast corner">

The release 2.0 layout at 8.00 ns (3888.00 x 2993.76 um, run record
"Closure at 8.00 ns").

## Targets

Release 2.1 is the release 2.0 design with a stronger testbench: the same
RTL, constraints, floorplan and flow, rebuilt to the same final DEFs. Its
figures are those of release 2.0 except the bench's own.

| Target | Specification | Release 2.x grade | Release 2.1 figure (run, commit) |
|---|---|---|---|
| clk, func, slow corner | 8.51 ns | 8.00 ns | period_ns 8.0 at both levels (make signoff, ca10d38) |
| setup / hold at sign-off | met | met | engine +0.250 / +0.130 ns, top +0.289 / +0.090 ns (make signoff, ca10d38) |
| flat timing, four engines in place, budget check | met | met at 8.00 ns | least setup +0.259 ns, hold +0.097 ns; budget check passes (make signoff, ca10d38) |
| the same at the specification's clock | met at 8.51 ns | | least setup +0.769 ns, hold +0.097 ns; passes (`make check-budget-spec`, make signoff, ca10d38) |
| final DEFs | | | same checksums as release 2.0 at both levels (make signoff, ca10d38) |
| abort latency | at most 11 cycles | 11 | 9 cycles (testbench, make signoff, ca10d38) |
| analysis latency | at most 2,000 cycles | 2,000 | 506 cycles at most over all runs (testbench, make signoff, ca10d38) |
| fail records per cycle | 4 | 4 | 4.00 (testbench, make signoff, ca10d38) |
| testbench time | 40 s | 36 s (review E5) | engine 28.9 s, top 27.3 s (make signoff, ca10d38); engine 34.2 s, top 31.5 s (release run, ca10d38) |
| cells | engine 34,000 | engine 34,000 | engine 30,668, top 5,145 (make signoff, ca10d38) |
| engine start utilization | 52 +/- 1% | 52 +/- 1% | 51.9% (floorplan check, 113e37a; same netlist in ca10d38) |
| static IR drop | 1.5% per level | 1.5% | engine 0.018% (release run, ca10d38), top 0.151% (make signoff, ca10d38) |
| DRC, LVS, strict antenna deck | clean | clean | clean at both levels; strict deck 0 markers of 31 rules (make signoff, ca10d38) |
| power, workload at 8.00 ns | reported | reported | engine 14.91 mW, top 65.30 mW (make signoff, ca10d38) |
| coverage | 90% lines and branches | 90% | engine 99.40/99.32%, top 99.61/99.17% (make signoff, ca10d38) |
| mutants | 85% all modules, 70% control | same | 26 of 30 at both levels, control 19 and 17 of 20 (make signoff, ca10d38) |

## State

Release 2.1 is built on ca10d38. From a clean checkout of that commit,
alone on the host at the pinned 6 sign-off cores, `make signoff` gave
SIGNOFF PASS at both levels with `period_ns` 8.0, rebuilt final DEFs with
release 2.0's checksums, passed every own check and built the 2.1 hand-off;
`make release` then gave SIGNOFF PASS with the release bars at both
levels, the column and collision checks passed and the 2.1 hand-off was
built from a clean tree. Release 2.1 is declared on ca10d38 (run record
"Release 2.1"). The bench now builds three cases of the fuse image
that the interface page states and no earlier case showed: an overflow stop
with later banks in test (F8), a bank whose final status is an earlier
test's, with results stored 1, 3, 2 (F3), and a visit with two collisions
(F2, E3). A formatter collision check, bound into the design in the
project's own runs, fails on a third collision in one visit (testbench
notes, section Release 2.1 cases). No case found a fault in the design.
CI (`.ci/run`) on a clean clone of da0ec21 with an empty home folder: 14
steps passed, 0 failed, in 17.9 minutes.

Release 2.0 is declared on 113e37a (the release 1.1 function merged into
the sources and closed at 8.00 ns; run records "Closure at 8.00 ns" and
"Release 2.0"), release 1.1 on d89a9f2 (a functional ECO of the routed 1.0
top that kept the fuse image's banks whole; record "Release 1.1", rebuilt
in whole on cfb979c) and release 1.0 on eb49f91 (record "Release 1.0").

To rebuild an earlier release, check out its commit (eb49f91 for 1.0,
cfb979c for 1.1, 113e37a for 2.0) in a folder beside a lock that holds
only the two limits files of `signoff/`, and run `make signoff`, then
`make release`. Release 1.1 builds its top as the ECO level `bira_top_eco`
beside the release 1.0 top.

## What is closed and what is open

Closed: specification and interface; review tables (R1 to R13, S1 to S5, C1
to C5, E1 to E5, F1 to F8, I1 to I6 and G1 to G3, each with its test or run
or a plain "not covered"); RTL of both levels; the self-checking testbench
with the F3, F8 and two-collision cases and the reference model; both levels
routed to GDS at 8.00 ns; equivalence, flat timing with the budget check at
8.00 and 8.51 ns, scan shift, four-state runs and the strict antenna deck;
hand-off views with a manifest that names the release and its clock; the
column counter check that stands in for the engine's open mutant proof, and
the formatter collision check; E5, with both benches under 36 s in the
release 2.1 `make signoff` run.

Open, and weaknesses:

- tool: the engine's mutant score depends on one proof (mutant 26, column
  254's counter without its reset) that the sign-off command decides in some
  runs and not in others with the same inputs. It was proved in every run of
  this release. Undecided, the engine reads OPEN at 25 of 30 and the top
  above it OPEN through `levels`, and a release run then fails and is run
  again (E4). `make column-check` stands in, since the command's bench may
  not reach inside the design.
- All mutant scores are 26 of 30, the least that 85% allows; no survivor
  died with the release 2.1 cases.
- The bench time moves by several seconds between runs of the same bench
  (the top read 36.2 s in one `--only` run alone on the host), and three
  attempts to shorten the runs were not kept: the top's mutants are drawn
  per engine instance, and each bank's check costs five AXI reads.
- The collision cases, the two-collision case among them, rest on design
  latencies that the interface page does not give, and the two-collision
  count is held only by the formatter collision check in the project's own
  runs.
- The column counter and formatter collision checks run in the project's
  own simulator runs only.
- Hold margins are fixed: 0.1 ns in the routed repair and 0.2 ns more on
  the engine's data inputs in layout. The engine is 1.92 mm2 against the
  first estimate of 1.1 to 1.3 mm2.

## Build

The test command is `.ci/run`: in one lane the top's function checks of the
sign-off command, in the other the model self-test, the column counter
check, both levels routed to GDS, equivalence, early constraints,
floorplan, scan, four-state and budget checks, and the engine's function
checks. It needs the tools in [tools/README.rst](tools/README.rst) and the
machine's `signoff` command, which is the project's sign-off.

- `make signoff`: both levels from the sources, the sign-off command whole
  with `--record` on the engine and the top, the project's own checks
  (column counter and formatter collision, floorplan, scan, four-state,
  budget at 8.00 and 8.51 ns, strict antenna), then the hand-off views.
- `make release`: after it, both levels whole with `--release`, the column
  counter check and the hand-off views (`build/handoff`).
- `make route-top`, `make column-check`, `make check-budget`,
  `make check-budget-spec`, `make scan-top`, `make xprop`,
  `make strict-antenna`, `make mutant-proof-times`.

Documents are in `doc/`, run records in `runs/`, and everything that names a
particular tool is in `tools/`.
