# Limestone-BIRA

**State:** release 2.1 (ca10d38) stands as the declared release. Release 2.5
(f24fee0) holds every bank to the 2,000-cycle analysis bound also when
overrun banks close late in long analyses, and lets no bank wait behind two
analyses. `make signoff` from a clean checkout of f24fee0 gave SIGNOFF PASS
at the engine and SIGNOFF OPEN at the top, whose mutant item read 25 of 30
under its `tool:` row (the store mutant 18 undecided); every own check
passed. So release 2.5 is not declared. See "What is closed and what is
open". CI (`.ci/run`) on a clean clone of f24fee0 with an empty home
folder: 15 steps passed, 0 failed, in 18.9 minutes, its top function step
OPEN on mutants (25 of 30, the store mutant 18 undecided, under its
`tool:` row).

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
stronger testbench, release 2.2 the same function with 30% less power,
release 2.3 the 2.2 design with three faults mended (not declared),
release 2.4 the 2.3 design with the result order of overrun banks mended
(not declared), and release 2.5 the 2.4 design with the analysis bound
mended again (not declared).

<img src="doc/bira_top_small.png" width="480" alt="Routed release 2.0 top: four engines, the top logic in the east strip, the keep-out in the northeast corner">

The release 2.0 top at 8.00 ns (3888.00 x 2993.76 um, run record "Closure
at 8.00 ns"); the 2.2 engine is pictured in run record "Release 2.2", the
2.3 keep-out corner in run record "Release 2.3", and the 2.4 and 2.5
engines and tops in run records "Release 2.4" and "Release 2.5".

## Targets

| Target | Specification | Grade | Release 2.1 (ca10d38, declared) | Release 2.5 (f24fee0, make signoff; not declared) |
|---|---|---|---|---|
| power, workload at 8.00 ns | reported | 2.2: engine 13.40, top 58.75 mW | engine 14.91, top 65.30 mW (make signoff) | engine 10.51, top 47.48 mW |
| workload_ns | | equal to 2.1 | 57,484 | 57,484 |
| clk, func, slow corner | 8.51 ns | 8.00 ns | period_ns 8.0 | period_ns 8.0 |
| setup / hold at sign-off | met | met | engine +0.250 / +0.130, top +0.289 / +0.090 ns | engine +0.385 / +0.130, top +0.280 / +0.143 ns |
| flat timing, budget check, 8.00 ns | met | met | setup +0.259, hold +0.097 ns; passes | setup +0.271, hold +0.093 ns; passes |
| the same at 8.51 ns | met | | setup +0.769, hold +0.097 ns; passes | setup +0.781, hold +0.093 ns; passes |
| abort latency | 11 cycles | | 9 cycles | 9 cycles |
| analysis latency, every bank | 2,000 cycles | | 506 cycles, idle engine only (waiting banks not held) | 1,740 cycles for a bank behind an eight-pass analysis with overrun banks late in both (overrun run, late overrun case); 1,664 behind 30 owed overrun results, all four engines sending |
| fail records per cycle | 4 | 4 | 4.00 | 4.00 |
| testbench time | 40 s | 36 s | engine 28.9, top 27.3 s | engine 48.4 s (host shared with other runs), top 37.7 s |
| cells | engine 34,000 | 34,000 | engine 30,668, top 5,145 | engine 31,386, top 5,128 |
| engine start utilization | 52 +/- 1% | | 51.9% | 52.1% (floorplan check) |
| engine mean clock arrival, slow | 1.4 ns (budget) | | not in this table for 2.1 | 1.403 ns, port registers within 0.114 ns |
| static IR drop | 1.5% per level | | engine 0.018%, top 0.151% | engine 0.017%, top 0.126% |
| DRC, LVS, strict antenna deck | clean | clean | clean; 0 markers | clean; 0 markers |
| keep-out free of signal routing | required | | not checked in the 1 um band | free but for the fuse pins' 0.32 um gaps (floorplan check) |
| coverage, lines / branches | 90% | 90% | engine 99.40/99.32%, top 99.61/99.17% | engine 99.01/98.48%, top 99.33/98.65% |
| mutants, all / control | 85% / 70% | 26 of 30 / 14 of 20 | 26/30 both; control 19 and 17 | engine 26/30, 18/20; top 25/30 (mutant 18 undecided; OPEN under its tool: row) and 17/20 |

Release 2.1 figures come from its `make signoff` run except where run record
"Release 2.1" gives the release run. Release 2.5 figures come from `make
signoff` on a clean checkout of f24fee0 (run record "Release 2.5"), the
analysis latencies from the bench runs in it. Release 2.4's are in run
record "Release 2.4", release 2.3's in "Release 2.3" and release 2.2's in
"Release 2.2".

## State

Release 2.5 (f24fee0) is built. From a clean checkout, with the sign-off
command at the pinned 6 cores, `make signoff` gave SIGNOFF PASS at the
engine and SIGNOFF OPEN at the top, with workload_ns as in 2.1 and every
own check passing (run record "Release 2.5"). The top's one open item is
its mutant score, 25 of 30: the command left the store mutant 18
undecided, as in `make signoff` of 2.4, and its `tool:` row stands. The
top's function checks of 730ed4e read the same.

Release 2.5 changes, each with a bench case that fails on 2.4:

- Analysis-result spacing (d0b7a25). While overrun results are owed, an
  analysis result is collected no sooner than 384 cycles after the
  previous one, in place of 2.4's wait for eight overrun results, which
  held the result of a long analysis when overrun banks closed late in it.
  The late overrun case (two eight-pass banks, overrun banks near the end
  of both analyses, all four quadrants) read bank 1 final 2,244 to 2,280
  cycles after its close on 2.4, and 1,700 to 1,740 now.
- One bank ahead (d0b7a25). The analyzed log is freed when its passes end,
  and a bank takes a free log only while at most one bank is ahead of it:
  with a bank analyzed and another waiting, it is overrun. On 2.4 a third
  bank could take the freed log and wait behind two analyses (third bank
  case).
- Bench (730ed4e). The late overrun and third bank cases; the result
  latency check now times a bank whose analysis starts in the cycle after
  the previous result's last beat (it missed those before); the owed order
  rounds read their two words in turn.
- Layout (09286d8, f24fee0). The routed ECO stage repairs the nets of
  `test_mode`, which the layout mode holds by case analysis, for slew (the
  rebuilt top had read 0.866 ns at an engine pin), and the engine's clock
  tree takes `-max_skew` 0.25, so that it keeps its skew on purpose: the
  balanced tree it built at 0.2 put the mean register arrival at 1.809 ns
  against the 1.4 ns budget and cost 0.59 mW.

The interface states the overrun rule and the spacing (sections Timing of
the analysis and Whole banks), the specification derives about 1,800
cycles for a waiting bank behind two long analyses with overrun banks
closing at any moment, and 37 slots (1,776 cycles) to the start of an owed
overrun result, with all four engines sending (section Cycle budgets), and
review rows L1 to L6 give the faults.

Earlier releases: 2.1 on ca10d38 (stronger testbench on the 2.0 layout),
2.0 on 113e37a (125 MHz), 1.1 on d89a9f2 (functional ECO of the 1.0 top,
rebuilt in whole on cfb979c), 1.0 on eb49f91, and the undeclared 2.2 on
a0bebbc (30% less power, run record "Release 2.2"), the undeclared 2.3
on 2f50ff7 (run record "Release 2.3") and the undeclared 2.4 on ef98d2d
(run record "Release 2.4"). To rebuild a release, clone the
repository (the RTL compare of 2.2 reads 2.1's RTL from its history) and
check out its commit: f24fee0 for 2.5, ef98d2d (or 5e65edb, with the owed
order rounds) for 2.4, 2f50ff7 for 2.3, a0bebbc for 2.2,
ca10d38 for 2.1, 113e37a for 2.0, cfb979c for 1.1, eb49f91 for 1.0. Place
it beside a lock folder with the two limits files of `signoff/` (for 2.2,
also the bench files that were locked then). Then run `make signoff` and
`make release`. Release 1.1 builds its top as
the ECO level `bira_top_eco`.

## What is closed and what is open

Closed: specification and interface; review tables (R1 to R13, S1 to S5,
C1 to C5, E1 to E5, F1 to F8, I1 to I6, G1 to G3, H1 to H5, the release
2.3 findings J1 to J4, the release 2.4 findings K1 to K6 and the release
2.5 findings L1 to L6, each with its test or run except K5); RTL of both
levels; the
self-checking testbench and the reference model; both levels routed to GDS
at 8.00 ns; the power goals at both levels, met in `make signoff`;
equivalence, flat timing with the budget check at 8.00 and 8.51 ns, scan
shift, four-state runs and the strict antenna deck; the keep-out checks on
the placed and final top, with their bad layouts (`make
check-keepout-faults`); the power breakdown by unit and cell class;
hand-off views with a manifest that names the release and its clock; the
column counter, formatter collision, store read and result latency checks.

Open, and weaknesses:

- Release 2.5 is not declared. `make signoff` of f24fee0 read OPEN at the
  top on its mutant item (25 of 30, the store mutant 18 undecided); no
  `make release` was run. Release 2.4 was not declared either.
- tool: the top's mutant item keeps its `tool:` row. Of the same top
  design the command set the store mutant 18 aside in the CI run of
  ef98d2d, in the function checks of 5e65edb and in one `make signoff` of
  1c93b84, and left it undecided in `make signoff` of ef98d2d and of
  f24fee0 and in the function checks of 730ed4e, as in both release runs
  of 2.2 and in `make signoff` of 2.3. The store read check
  (`tb/bira_store_check.sv`, in `make column-check`) stands in; it fails
  on the top's fault `bridge_takes_store_data_early`.
- tool: the engine's mutant item keeps its `tool:` row (column 254's
  counter without its reset). The command proved that mutant in every run
  of 2.4, left it undecided in earlier runs, and set it aside by rule in
  every run of 2.5, printing that nothing fails under the row; undecided,
  the engine reads OPEN at 25 of 30. `make column-check` stands in.
- Mutant scores over all modules are 26 of 30 at the engine, the least
  that 85% allows, and 25 of 30 at the top with mutant 18 counted. The
  top's survivors 5, 10, 24 and 29 and the engine's 0, 3, 8 and 11 are
  argued in the testbench notes.
- The testbench time is over the specification's 40 s and the 36 s grade
  at the engine: 48.4 s in `make signoff` of f24fee0, with a layout run
  and a partial sign-off run sharing the host, and 44.1 s in the engine's
  function checks of 730ed4e beside the top's (43.1 s there; 37.7 s in
  `make signoff`), and 40.0 s in CI's engine step of f24fee0. The late
  overrun case adds about 2,700 cycles with all four engines busy.
- The three-bank case of review row L2 is held by the third bank's status
  (overrun); no case was built that takes such a bank past 2,000 cycles
  on 2.4. A probe that moved the late overrun case's bursts (77 runs, not
  kept) gave at most 1,774 cycles at the engine.
- `STATUS` busy while overrun results are owed has no bench case: AXI
  reads cannot see a single cycle.
- The random runs open no overrun bank, so the order of overrun results is
  judged in the directed overrun and fuse cases.
- The top's clock tree is balanced in one buffer family, and its own
  registers see `clk` 2.820 ns after its pin at the slow corner, 0.72 ns
  later than in 2.4; the top's tree was not worked on. Flat hold is
  +0.093 ns at the fast corner.
- The RTL compare (`make rtl-compare`) checked release 2.2 against 2.1 and
  runs at a0bebbc; releases 2.3 to 2.5 change the function, so `make
  signoff` does not run it.
- The collision and held log cases rest on design latencies that the
  interface page does not give. The column counter, collision, store read
  and result latency checks run only in the project's own simulator runs.
- Hold margins are fixed (0.1 ns routed, 0.2 ns on the engine's inputs).
  The engine is 1.92 mm2 against the first estimate of 1.1 to 1.3 mm2.

## Build

The test command is `.ci/run`. In one lane it runs the top's function
checks of the sign-off command. In the other it runs the model self-tests
(with the power breakdown's), the column counter check, both levels routed
to GDS, equivalence, early constraints, floorplan and keep-out, scan,
four-state and budget checks, and the engine's function checks. It needs the tools in
[tools/README.rst](tools/README.rst) and the machine's `signoff` command,
which is the project's sign-off.

- `make signoff`: both levels from the sources, the sign-off command whole
  with `--record` on the engine and the top, then the own checks. These
  are the column counter, collision, store read and result latency checks
  (in `make column-check`), floorplan and
  keep-out (with the keep-out's bad layouts), scan, four-state, budget at
  8.00 and 8.51 ns, the power breakdown and strict antenna. The hand-off
  views come last.
- `make release`: after it, both levels whole with `--release`, the column
  counter check, the power breakdown and the hand-off views
  (`build/handoff`).
- `make route-top`, `make column-check`, `make check-keepout-faults`,
  `make rtl-compare`, `make power-breakdown`, `make check-budget`,
  `make check-budget-spec`, `make scan-top`, `make xprop`,
  `make strict-antenna`, `make mutant-proof-times`.

Documents are in `doc/`, run records in `runs/`, and everything that names a
particular tool is in `tools/`.
