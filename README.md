# Limestone-BIRA

**State:** release 2.1 (ca10d38) stands as the declared release. Release 2.2
(a0bebbc) has 30% less power and gave SIGNOFF PASS at both levels in `make
signoff` from a clean checkout. Its `make release` failed: the top's mutant
item read 25 of 30 twice, on an analysis that the sign-off command left
undecided. That item is now a `tool:` row with a stand-in check, and
release 2.2 is not declared. See "What is closed and what is open".
CI (`.ci/run`) on a clean clone of 1428b1d with an empty home folder: 14
steps passed, 0 failed, in 18.2 minutes; its top function step read OPEN
on the new `tool:` row, with mutant 18 undecided again.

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
release 2.0 is a speed grade at 125 MHz, release 2.1 the same design with a
stronger testbench, and release 2.2 the same function with 30% less power.

<img src="doc/bira_top_small.png" width="480" alt="Routed release 2.0 top: four engines, the top logic in the east strip, the keep-out in the northeast corner">

The release 2.0 top at 8.00 ns (3888.00 x 2993.76 um, run record "Closure
at 8.00 ns"); the 2.2 engine is pictured in run record "Release 2.2".

## Targets

| Target | Specification | Grade | Release 2.1 (ca10d38, declared) | Release 2.2 (a0bebbc, make signoff; not declared) |
|---|---|---|---|---|
| power, workload at 8.00 ns | reported | 2.2: engine 13.40, top 58.75 mW | engine 14.91, top 65.30 mW (make signoff) | engine 10.44, top 46.94 mW |
| workload_ns | | equal to 2.1 | 57,484 | 57,484 |
| clk, func, slow corner | 8.51 ns | 8.00 ns | period_ns 8.0 | period_ns 8.0 |
| setup / hold at sign-off | met | met | engine +0.250 / +0.130, top +0.289 / +0.090 ns | engine +0.416 / +0.120, top +0.271 / +0.129 ns |
| flat timing, budget check, 8.00 ns | met | met | setup +0.259, hold +0.097 ns; passes | setup +0.231, hold +0.038 ns; passes |
| the same at 8.51 ns | met | | setup +0.769, hold +0.097 ns; passes | setup +0.741, hold +0.038 ns; passes |
| abort / analysis latency | 11 / 2,000 cycles | same as 2.1 | 9 / 506 cycles at most | 9 / 506 (every FIGURE line as in 2.1) |
| fail records per cycle | 4 | 4 | 4.00 | 4.00 |
| testbench time | 40 s | 36 s | engine 28.9, top 27.3 s | engine 23.1, top 26.1 s |
| cells | engine 34,000 | 34,000 | engine 30,668, top 5,145 | engine 31,004, top 5,145 |
| engine start utilization | 52 +/- 1% | | 51.9% | 52.0% (floorplan check) |
| static IR drop | 1.5% per level | | engine 0.018%, top 0.151% | engine 0.020%, top 0.135% |
| DRC, LVS, strict antenna deck | clean | clean | clean; 0 markers | clean; 0 markers |
| coverage, lines / branches | 90% | 90% | engine 99.40/99.32%, top 99.61/99.17% | engine 99.40/99.32%, top 99.61/99.18% |
| mutants, all / control | 85% / 70% | 26 of 30 / 14 of 20 | 26/30 both; control 19 and 17 | 26/30 both; control 18 and 17 (top 25/30 in both release runs) |

Release 2.1 figures come from its `make signoff` run except where run record
"Release 2.1" gives the release run. Release 2.2 figures come from `make
signoff` on a clean checkout of a0bebbc (run record "Release 2.2").

## State

Release 2.2 (a0bebbc) is built. From a clean checkout, alone on the host
at the pinned 6 sign-off cores, `make signoff` gave SIGNOFF PASS at both
levels with both power goals met, with workload_ns and every FIGURE line as
in 2.1, and every own check passing. In `make release` the engine passed
and the top failed on mutant 18 (the store's read enable held high during
writes), twice (run record "Release 2.2").

Release 2.2 changes two engine files (019a138). The row counter memory is
written, and its word marked valid, only for an accepted fail. The
duplicate table's entries see the written cell only while their group is
written. The first took the memory's power from 3.12 to 1.17 mW. The
second took the table's flops from 2.08 to 0.01 mW (run records "Power at
release 2.1" and "Release 2.2"). The bench is release 2.1's, locked. The RTL
compare ran every bench run on the 2.2 RTL and on 2.1's, and the output,
status and memory traces were the same (`make rtl-compare`).

Earlier releases: 2.1 on ca10d38 (stronger testbench on the 2.0 layout),
2.0 on 113e37a (125 MHz), 1.1 on d89a9f2 (functional ECO of the 1.0 top,
rebuilt in whole on cfb979c), 1.0 on eb49f91. To rebuild a release, clone
the repository (the RTL compare of 2.2 reads 2.1's RTL from its history)
and check out its commit: a0bebbc for 2.2, ca10d38 for 2.1, 113e37a for 2.0,
cfb979c for 1.1, eb49f91 for 1.0. Place it beside a lock folder with the
two limits files of `signoff/` (and, from 2.2, the locked bench files).
Then run `make signoff` and `make release`. Release 1.1 builds its top as
the ECO level `bira_top_eco`.

## What is closed and what is open

Closed: specification and interface; review tables (R1 to R13, S1 to S5,
C1 to C5, E1 to E5, F1 to F8, I1 to I6, G1 to G3 and H1 to H5, each with
its test or run); RTL of both levels; the self-checking testbench and the
reference model; both levels routed to GDS at 8.00 ns; the power goals of
release 2.2 at both levels, met in `make signoff`; equivalence, flat
timing with the budget check at 8.00 and 8.51 ns, scan shift, four-state
runs and the strict antenna deck; the power breakdown by unit and cell class; the RTL compare against
release 2.1; hand-off views with a manifest that names the release and its
clock; the column counter, formatter collision and store read checks.

Open, and weaknesses:

- Release 2.2 is not declared. tool: the top's mutant item is a `tool:`
  row since the release runs of a0bebbc. The command set mutant 18 aside
  in two runs of the 2.2 design and left it undecided at 25 of 30 in both
  release runs. The store read check (`tb/bira_store_check.sv`, in `make
  column-check`) stands in; it fails on the top's fault
  `bridge_takes_store_data_early`. Declaring 2.2 needs a release run in
  which the command decides that mutant.
- tool: the engine's mutant score depends on one proof (mutant 26, column
  254's counter without its reset). The sign-off command decides it in
  some runs and not in others with the same inputs; it was proved in every
  run of release 2.2. Undecided, the engine reads OPEN at 25 of 30 and a
  release run fails and is run again. `make column-check` stands in.
- All mutant scores over all modules are 26 of 30, the least that 85%
  allows. Release 2.2 brought two new engine survivors (33 over all
  modules, a replacement draw, and 109 in control logic, whose proof no
  longer finishes). Both are argued in the testbench notes, and the
  engine's control score fell from 19 to 18 of 20.
- The RTL compare needs the repository's history, so it runs in `make
  signoff` and not in CI.
- Flat hold at the top's AXI write data input is +0.038 ns at the fast
  corner with the 2.2 top tree (+0.119 ns in 2.1). The top's tree now
  delivers `clk` to the engines about 0.5 ns earlier, and the integration
  notes' arrival table was issued again.
- The engine's clock tree (4.06 mW) and its flops on the free-running clock
  were not worked on. The top's own logic (5.19 mW) was not changed.
- The bench time moves by several seconds between runs. The collision
  cases rest on design latencies that the interface page does not give.
  The column counter, collision and store read checks run only in the
  project's own simulator runs.
- Hold margins are fixed (0.1 ns routed, 0.2 ns on the engine's inputs).
  The engine is 1.92 mm2 against the first estimate of 1.1 to 1.3 mm2.

## Build

The test command is `.ci/run`. In one lane it runs the top's function
checks of the sign-off command. In the other it runs the model self-tests
(with the power breakdown's), the column counter check, both levels routed
to GDS, equivalence, early constraints, floorplan, scan, four-state and
budget checks, and the engine's function checks. It needs the tools in
[tools/README.rst](tools/README.rst) and the machine's `signoff` command,
which is the project's sign-off.

- `make signoff`: both levels from the sources, the sign-off command whole
  with `--record` on the engine and the top, then the own checks. These
  are the column counter, collision and store read checks, the RTL
  compare, floorplan, scan, four-state, budget at 8.00 and 8.51 ns, the
  power breakdown and strict antenna. The hand-off views come last.
- `make release`: after it, both levels whole with `--release`, the column
  counter check, the power breakdown and the hand-off views
  (`build/handoff`).
- `make route-top`, `make column-check`, `make rtl-compare`,
  `make power-breakdown`, `make check-budget`, `make check-budget-spec`,
  `make scan-top`, `make xprop`, `make strict-antenna`,
  `make mutant-proof-times`.

Documents are in `doc/`, run records in `runs/`, and everything that names a
particular tool is in `tools/`.
