# Limestone-BIRA

**State:** release 2.1 (ca10d38) stands as the declared release. Release 2.3
(2f50ff7) mends the overrun result order, the configuration edge at bank
open and the keep-out band, and holds every bank to the analysis bound in
the testbench. `make signoff` from a clean checkout gave SIGNOFF PASS at the
engine and SIGNOFF OPEN at the top, where the sign-off command left the
store's read-enable mutant undecided again under the top's `tool:` row.
Release 2.3 is therefore not declared. See "What is closed and what is
open". CI (`.ci/run`) on a clean clone of 4d78988 with an empty home
folder: 15 steps passed, 0 failed, in 17.5 minutes; its top function step
read OPEN on the `tool:` row, with mutant 18 undecided again.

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
stronger testbench, release 2.2 the same function with 30% less power, and
release 2.3 the 2.2 design with three faults mended.

<img src="doc/bira_top_small.png" width="480" alt="Routed release 2.0 top: four engines, the top logic in the east strip, the keep-out in the northeast corner">

The release 2.0 top at 8.00 ns (3888.00 x 2993.76 um, run record "Closure
at 8.00 ns"); the 2.2 engine is pictured in run record "Release 2.2", and the
2.3 keep-out corner in run record "Release 2.3".

## Targets

| Target | Specification | Grade | Release 2.1 (ca10d38, declared) | Release 2.3 (2f50ff7, make signoff; not declared) |
|---|---|---|---|---|
| power, workload at 8.00 ns | reported | 2.2: engine 13.40, top 58.75 mW | engine 14.91, top 65.30 mW (make signoff) | engine 10.26, top 46.56 mW |
| workload_ns | | equal to 2.1 | 57,484 | 57,484 |
| clk, func, slow corner | 8.51 ns | 8.00 ns | period_ns 8.0 | period_ns 8.0 |
| setup / hold at sign-off | met | met | engine +0.250 / +0.130, top +0.289 / +0.090 ns | engine +0.367 / +0.125, top +0.187 / +0.110 ns |
| flat timing, budget check, 8.00 ns | met | met | setup +0.259, hold +0.097 ns; passes | setup +0.152, hold +0.020 ns; passes |
| the same at 8.51 ns | met | | setup +0.769, hold +0.097 ns; passes | setup +0.662, hold +0.020 ns; passes |
| abort latency | 11 cycles | | 9 cycles | 9 cycles |
| analysis latency, every bank | 2,000 cycles | | 506 cycles, idle engine only (waiting banks not held) | 1,691 cycles for a bank that waited, 936 on an idle engine (directed run) |
| fail records per cycle | 4 | 4 | 4.00 | 4.00 |
| testbench time | 40 s | 36 s | engine 28.9, top 27.3 s | engine 36.5, top 29.3 s (grade missed at the engine) |
| cells | engine 34,000 | 34,000 | engine 30,668, top 5,145 | engine 31,216, top 5,128 |
| engine start utilization | 52 +/- 1% | | 51.9% | 52.2% (floorplan check) |
| static IR drop | 1.5% per level | | engine 0.018%, top 0.151% | engine 0.022%, top 0.117% |
| DRC, LVS, strict antenna deck | clean | clean | clean; 0 markers | clean; 0 markers |
| keep-out free of signal routing | required | | not checked in the 1 um band | free but for the fuse pins' 0.32 um gaps (floorplan check) |
| coverage, lines / branches | 90% | 90% | engine 99.40/99.32%, top 99.61/99.17% | engine 99.41/99.33%, top 99.61/99.18% |
| mutants, all / control | 85% / 70% | 26 of 30 / 14 of 20 | 26/30 both; control 19 and 17 | engine 26/30, 18/20; top 25/30 (mutant 18 undecided, OPEN), 17/20 |

Release 2.1 figures come from its `make signoff` run except where run record
"Release 2.1" gives the release run. Release 2.3 figures come from `make
signoff` on a clean checkout of 2f50ff7 (run record "Release 2.3"). Release
2.2's are in run record "Release 2.2".

## State

Release 2.3 (2f50ff7) is built. From a clean checkout, alone on the host at
the pinned 6 sign-off cores, `make signoff` gave SIGNOFF PASS at the engine
and SIGNOFF OPEN at the top, with both power goals met, workload_ns as in
2.1 and every own check passing (run record "Release 2.3"). The top's one
open item is its mutant score, 25 of 30, with mutant 18 (the store's read
enable held high during writes) undecided, as in both release runs of 2.2.

Release 2.3 changes, each with a bench case or check that failed on 2.2:

- Overrun results (f1119bb). An overrun bank that closes while an analysis
  waits or runs is held until that analysis result is collected and then
  owed, and an analysis result waits for every owed overrun result. So each
  overrun result comes between the analysis result that it followed and the
  next one, and a stale overrun result no longer overwrites a retest.
- Configuration at bank open (c86044c). `QCFG<q>` takes its reset value one
  axi_clk cycle after the AXI reset takes effect, as a write's value
  arrives, and quadrant 3's configuration passes one clk register to match
  its second input stage. Every quadrant now takes the value that holds two
  clk edges after its port samples a bank's first record.
- Keep-out (8672440). The routing obstructions cover the whole fuse-bank
  notch, and stand back 0.32 um only beside each fuse pin and along the cut
  rows on Metal1. The floorplan check searches the whole notch. The 2.2
  layout had 22 shapes of `fuse_addr` nets in the old 1 um band.
- Analysis latency (bd66580). The bench holds every bank to 2,000 cycles,
  a bank that waited for another analysis included, and the directed run
  has two back-to-back cases near the worst (1,691 cycles in the bench,
  1,624 at the store).

The documents were brought up to date with these changes and with twelve
corrections and gaps (d1bb416), among them 19 cycles between two analysis
results, the hand-off's port timing values, and a cycle budget that gives
about 900 cycles for one analysis and 1,700 for a bank that waits. The
release 2.2 power figures hold (engine 10.44 to 10.26 mW, top 46.94 to
46.56 mW). No ECO or metal change was made: both levels were rebuilt from
the sources.

Earlier releases: 2.1 on ca10d38 (stronger testbench on the 2.0 layout),
2.0 on 113e37a (125 MHz), 1.1 on d89a9f2 (functional ECO of the 1.0 top,
rebuilt in whole on cfb979c), 1.0 on eb49f91, and the undeclared 2.2 on
a0bebbc (30% less power, run record "Release 2.2"). To rebuild a release,
clone the repository (the RTL compare of 2.2 reads 2.1's RTL from its
history) and check out its commit: 2f50ff7 for 2.3, a0bebbc for 2.2,
ca10d38 for 2.1, 113e37a for 2.0, cfb979c for 1.1, eb49f91 for 1.0. Place
it beside a lock folder with the two limits files of `signoff/` (for 2.2,
also the bench files that were locked then). Then run `make signoff` and
`make release`. Release 1.1 builds its top as
the ECO level `bira_top_eco`.

## What is closed and what is open

Closed: specification and interface; review tables (R1 to R13, S1 to S5,
C1 to C5, E1 to E5, F1 to F8, I1 to I6, G1 to G3, H1 to H5 and the release
2.3 findings J1 to J4, each with its test or run); RTL of both levels; the
self-checking testbench and the reference model; both levels routed to GDS
at 8.00 ns; the power goals at both levels, met in `make signoff`;
equivalence, flat timing with the budget check at 8.00 and 8.51 ns, scan
shift, four-state runs and the strict antenna deck; the keep-out checks on
the placed and final top, with their bad layouts (`make
check-keepout-faults`); the power breakdown by unit and cell class;
hand-off views with a manifest that names the release and its clock; the
column counter, formatter collision and store read checks.

Open, and weaknesses:

- Release 2.3 is not declared. tool: the top's mutant item is a `tool:`
  row. The command set mutant 18 aside in two runs of the 2.2 design and
  left it undecided in both release runs of 2.2 and in `make signoff` of
  2f50ff7 (25 of 30, OPEN). The store read check (`tb/bira_store_check.sv`,
  in `make column-check`) stands in; it fails on the top's fault
  `bridge_takes_store_data_early`. Declaring a release needs a release run
  in which the command decides that mutant.
- tool: the engine's mutant score depends on one proof (mutant 26, column
  254's counter without its reset). The sign-off command decides it in
  some runs and not in others with the same inputs; it was proved in every
  run of 2.2 and in `make signoff` of 2f50ff7. Undecided, the engine reads
  OPEN at 25 of 30. `make column-check` stands in.
- Mutant scores over all modules are 26 of 30 at the engine, the least that
  85% allows, and 25 at the top with mutant 18 counted. The engine's
  control score is 18 of 20.
- A bank that waits behind more than about 23 owed overrun results while
  all four engines send results back to back can miss the 2,000-cycle
  bound. This follows from the interface's order rule and is stated there
  (section Timing of the analysis). No bench run reaches it.
- `STATUS` reads an engine idle for one cycle between two overrun results
  sent back to back with no analysis, so the 64-cycle rule for final
  status words can fail when more than four overrun results are still
  owed. This is unchanged from 2.2 and not mended.
- The random runs open no overrun bank, so the order of overrun results is
  judged only in the directed overrun and fuse cases.
- Flat hold at `q3_fail_data[31]` is +0.020 ns at the fast corner (+0.038 ns
  at `s_axi_wdata[10]` in 2.2). The engine's mean clock arrival is 1.571 ns
  at the slow corner, 0.17 ns over the 1.4 ns planning target; the top is
  balanced to it and the budget check passes.
- The engine's testbench time in `make signoff` was 36.5 s, over the 36 s
  grade and under the specification's 40 s. The bench time moves by
  several seconds between runs.
- The RTL compare (`make rtl-compare`) checked release 2.2 against 2.1 and
  runs at a0bebbc; release 2.3 changes the function, so `make signoff` no
  longer runs it.
- The engine's clock tree and its flops on the free-running clock were not
  worked on. The collision cases rest on design latencies that the
  interface page does not give. The column counter, collision and store
  read checks run only in the project's own simulator runs.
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
  are the column counter, collision and store read checks, floorplan and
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
