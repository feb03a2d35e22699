# Limestone-BIRA

**State:** release 2.1 (ca10d38) stands as the declared release. Release 2.4
(ef98d2d) holds every bank to the 2,000-cycle analysis bound, a bank that
waits behind any number of owed overrun results included, and sends a
bank's results in the order of its tests. `make signoff` from a clean
checkout of ef98d2d gave SIGNOFF PASS at the engine and SIGNOFF OPEN at the
top, whose mutant item read 24 of 30 under its `tool:` row. The testbench
of 5e65edb adds the owed order rounds for the top's surviving mutant 6, and
the top's function checks of 5e65edb from a clean checkout pass that item
(26 of 30); no whole top run was made on 5e65edb, so release 2.4 is not
declared. See "What is closed and what is open". CI (`.ci/run`) on a clean
clone of 8e489f2 with an empty home folder: 15 steps passed, 0 failed, in
21.0 minutes, its top function step PASS on mutants (26 of 30); on ef98d2d,
beside the sign-off run, 15 passed in 25.3 minutes with that step OPEN.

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
release 2.3 the 2.2 design with three faults mended (not declared), and
release 2.4 the 2.3 design with the result order of overrun banks mended.

<img src="doc/bira_top_small.png" width="480" alt="Routed release 2.0 top: four engines, the top logic in the east strip, the keep-out in the northeast corner">

The release 2.0 top at 8.00 ns (3888.00 x 2993.76 um, run record "Closure
at 8.00 ns"); the 2.2 engine is pictured in run record "Release 2.2", the
2.3 keep-out corner in run record "Release 2.3", and the 2.4 engine and top
in run record "Release 2.4".

## Targets

| Target | Specification | Grade | Release 2.1 (ca10d38, declared) | Release 2.4 (ef98d2d, make signoff; not declared) |
|---|---|---|---|---|
| power, workload at 8.00 ns | reported | 2.2: engine 13.40, top 58.75 mW | engine 14.91, top 65.30 mW (make signoff) | engine 10.36, top 46.92 mW |
| workload_ns | | equal to 2.1 | 57,484 | 57,484 |
| clk, func, slow corner | 8.51 ns | 8.00 ns | period_ns 8.0 | period_ns 8.0 |
| setup / hold at sign-off | met | met | engine +0.250 / +0.130, top +0.289 / +0.090 ns | engine +0.470 / +0.138, top +0.259 / +0.139 ns |
| flat timing, budget check, 8.00 ns | met | met | setup +0.259, hold +0.097 ns; passes | setup +0.245, hold +0.081 ns; passes |
| the same at 8.51 ns | met | | setup +0.769, hold +0.097 ns; passes | setup +0.755, hold +0.081 ns; passes |
| abort latency | 11 cycles | | 9 cycles | 9 cycles |
| analysis latency, every bank | 2,000 cycles | | 506 cycles, idle engine only (waiting banks not held) | 1,691 cycles for a bank that waited (directed run); 1,652 behind 30 owed overrun results with all four engines sending (overrun run) |
| fail records per cycle | 4 | 4 | 4.00 | 4.00 |
| testbench time | 40 s | 36 s | engine 28.9, top 27.3 s | engine 40.9, top 44.7 s (CI running beside it; over 40 s at the engine) |
| cells | engine 34,000 | 34,000 | engine 30,668, top 5,145 | engine 31,397, top 5,128 |
| engine start utilization | 52 +/- 1% | | 51.9% | 52.1% (floorplan check) |
| static IR drop | 1.5% per level | | engine 0.018%, top 0.151% | engine 0.018%, top 0.106% |
| DRC, LVS, strict antenna deck | clean | clean | clean; 0 markers | clean; 0 markers |
| keep-out free of signal routing | required | | not checked in the 1 um band | free but for the fuse pins' 0.32 um gaps (floorplan check) |
| coverage, lines / branches | 90% | 90% | engine 99.40/99.32%, top 99.61/99.17% | engine 99.01/98.47%, top 99.33/98.64% |
| mutants, all / control | 85% / 70% | 26 of 30 / 14 of 20 | 26/30 both; control 19 and 17 | engine 26/30, 18/20; top 24/30 (mutant 18 undecided, mutant 6 surviving) and 17/20 in make signoff (OPEN under its tool: row), 26/30 and 17/20 in the function checks of 5e65edb |

Release 2.1 figures come from its `make signoff` run except where run record
"Release 2.1" gives the release run. Release 2.4 figures come from `make
signoff` on a clean checkout of ef98d2d (run record "Release 2.4"), except
the top's mutants of 5e65edb. Release 2.3's are in run record "Release 2.3"
and release 2.2's in run record "Release 2.2".

## State

Release 2.4 (ef98d2d) is built. From a clean checkout, with CI running
beside it at low priority and the sign-off command at the pinned 6 cores,
`make signoff` gave SIGNOFF PASS at the engine and SIGNOFF OPEN at the top,
with workload_ns as in 2.1 and every own check passing (run record
"Release 2.4"). The top's one open item was its mutant score, 24 of 30:
the command left the store mutant 18 undecided again, and mutant 6, in the
new round-robin pick, survived. The owed order rounds of 5e65edb kill
mutant 6, and the top's function checks of 5e65edb from a clean checkout
read 26 of 30 and 17 of 20 (PASS on that item, with mutant 18 set aside
there); the engine's read 26 of 30 and 18 of 20. Only the testbench
changed after ef98d2d, so the layouts and their figures stand, but no
whole run of the top was made on 5e65edb.

Release 2.4 changes, each with a bench case that failed on 2.3 except
where noted:

- Overrun results (95c094b, 1691b18). Owed overrun results go out whenever
  the result port is free, also while an analysis runs, in round-robin
  order of their bank numbers. While any is owed, an analysis result goes
  once eight overrun results have been sent since the one before. An
  overrun test takes over the pending result of an earlier test of its
  bank, and a bank that opens in a log clears its owed overrun result, so
  a bank's results leave in the order of its tests. The analyzed log stays
  taken while a bank waits in the other log. `STATUS` stays busy while a
  result is owed (no bench case times this).
- Bench (95c094b to 5e65edb). The overrun run gains the owed overrun case
  of the requirement (a bank behind 30 owed overrun results in all four
  quadrants: 2,088 to 2,130 cycles on 2.3, 1,072 to 1,112 now), the held
  log case, the owed wrap case, the owed order rounds, the second log case
  and an overrun storm. A result latency check bound into bank control
  (`tb/bira_latency_check.sv`, in `make column-check`) times every bank
  that closes and fails on 2.3 in the storm.
- Routed ECO stage (6685317). Clock nets whose wire is over three times
  their pins' half perimeter are routed again. In the 2.4 top one branch
  of quadrant 3's stream-stage clock gate had been routed 5,299 um round
  the die and broke the clock slew limits; it is now 654 um.

The interface states the new order and the held log (sections Timing of
the analysis and Whole banks), the specification derives about 1,800
cycles for a waiting bank with any number of owed overrun results and
1,776 for an owed overrun result, with all four engines sending (section
Cycle budgets), and review rows K1 to K6 give the faults.

Earlier releases: 2.1 on ca10d38 (stronger testbench on the 2.0 layout),
2.0 on 113e37a (125 MHz), 1.1 on d89a9f2 (functional ECO of the 1.0 top,
rebuilt in whole on cfb979c), 1.0 on eb49f91, and the undeclared 2.2 on
a0bebbc (30% less power, run record "Release 2.2") and the undeclared 2.3
on 2f50ff7 (run record "Release 2.3"). To rebuild a release, clone the
repository (the RTL compare of 2.2 reads 2.1's RTL from its history) and
check out its commit: ef98d2d (or 5e65edb, with the owed order rounds) for
2.4, 2f50ff7 for 2.3, a0bebbc for 2.2,
ca10d38 for 2.1, 113e37a for 2.0, cfb979c for 1.1, eb49f91 for 1.0. Place
it beside a lock folder with the two limits files of `signoff/` (for 2.2,
also the bench files that were locked then). Then run `make signoff` and
`make release`. Release 1.1 builds its top as
the ECO level `bira_top_eco`.

## What is closed and what is open

Closed: specification and interface; review tables (R1 to R13, S1 to S5,
C1 to C5, E1 to E5, F1 to F8, I1 to I6, G1 to G3, H1 to H5, the release
2.3 findings J1 to J4 and the release 2.4 findings K1 to K6, each with its
test or run except K5); RTL of both levels; the
self-checking testbench and the reference model; both levels routed to GDS
at 8.00 ns; the power goals at both levels, met in `make signoff`;
equivalence, flat timing with the budget check at 8.00 and 8.51 ns, scan
shift, four-state runs and the strict antenna deck; the keep-out checks on
the placed and final top, with their bad layouts (`make
check-keepout-faults`); the power breakdown by unit and cell class;
hand-off views with a manifest that names the release and its clock; the
column counter, formatter collision, store read and result latency checks.

Open, and weaknesses:

- Release 2.4 is not declared. `make signoff` of ef98d2d read OPEN at the
  top on its mutant item (24 of 30, with mutant 18 undecided and mutant 6
  of the new round-robin pick surviving); the top's function checks of
  5e65edb read 26 of 30, but no whole top run and no `make release` were
  made on 5e65edb.
- tool: the top's mutant item keeps its `tool:` row. Of the same top
  design the command set the store mutant 18 aside in the CI run of
  ef98d2d, in the function checks of 5e65edb and in one `make signoff` of
  1c93b84, and left it undecided in `make signoff` of ef98d2d, as in both
  release runs of 2.2 and in `make signoff` of 2.3. The store read check (`tb/bira_store_check.sv`, in `make
  column-check`) stands in; it fails on the top's fault
  `bridge_takes_store_data_early`.
- tool: the engine's mutant score depends on one proof (column 254's
  counter without its reset). The sign-off command decides it in some runs
  and not in others with the same inputs; it was proved in every run of
  2.4. Undecided, the engine reads OPEN at 25 of 30. `make column-check`
  stands in.
- Mutant scores over all modules are 26 of 30 at both levels in the runs
  above, the least that 85% allows. The top's survivors 5, 10, 24 and 29
  and the engine's 0, 3, 9 and 11 are argued in the testbench notes.
- The engine's testbench time in `make signoff` of ef98d2d was 40.9 s,
  over the specification's 40 s and the 36 s grade; the new overrun cases
  add about 10,000 cycles with all four engines busy, and the run shared
  the host with CI.
- No bench case puts two eight-pass banks back to back behind owed overrun
  results, the worst waiting case of the cycle budgets (about 1,800
  cycles). A probe run outside the bench measured 1,673 cycles at the
  engine. The held log mend (review row K3) answers a case found by
  reasoning; no case was built that takes a bank past 2,000 cycles on 2.3
  that way.
- `STATUS` busy while overrun results are owed has no bench case: AXI
  reads cannot see a single cycle.
- The random runs open no overrun bank, so the order of overrun results is
  judged in the directed overrun and fuse cases.
- Flat hold is +0.081 ns at the fast corner, on the reset removal path
  into `u_seq` (+0.020 ns at `q3_fail_data[31]` in 2.3). The engine's mean
  clock arrival is 1.366 ns at the slow corner, within the 1.4 ns planning
  target (1.571 ns in 2.3).
- The RTL compare (`make rtl-compare`) checked release 2.2 against 2.1 and
  runs at a0bebbc; releases 2.3 and 2.4 change the function, so `make
  signoff` does not run it.
- The engine's clock tree and its flops on the free-running clock were not
  worked on. The collision and held log cases rest on design latencies
  that the interface page does not give. The column counter, collision,
  store read and result latency checks run only in the project's own
  simulator runs.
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
