# UGLICH-DPOA

UGLICH-DPOA is the DisplayPort OUT tunnel adapter of a USB4 v2 dock router,
in ASAP7 at 1.125 GHz, with a faster speed grade at 1.25 GHz. It takes DisplayPort tunnel packets from the router's
128-bit credit-based link, steers them by HopID to four hardened partitions
(`dpoa_adapter`, placed twice on each side of a north-south spine), and each
partition builds 64-slot MST transport packets from up to four streams and
drives four lanes of 128b/132b framed, scrambled symbols with RS(198,194)
parity toward the PHY adapters. The top level (`dpoa_top`) holds the link
ingress, credit return, APB registers and the clock-domain crossings.

![Routed top level: four partitions, the spine and the east-west channel](runs/dpoa_top_routed.png)

Both grades are **signed off at both levels**. The 1.125 GHz grade at
commit 2b261b5: run closure-3 rebuilt both grades from an empty `build/`
with 8 threads after the APB reset change (commit 4093f8b), and `make
signoff NUM_CORES=8` ended `SIGNOFF PASS` for `dpoa_adapter` (27 passed)
and for `dpoa_top` (28 passed), with every project script passing. Grade
1250 at commit 71b2b33: its top missed in closure-3 (port-register skew
and router-link slack), and run closure-4 rebuilt it from the clock stage
with a balanced register tree and a global-route setting for the
link-port corner; `dpoa_top_1250` then ended `SIGNOFF PASS` (29 passed),
`dpoa_adapter_1250` `SIGNOFF PASS` (28 passed), and every project script
passed. `signoff/pending` is empty. The records are in
`runs/closure-3.rst` and `runs/closure-4.rst`. The last release is 1.0
(commit 0610e57, run closure-2). The RTL changed after its freeze at
commit 3e86866 twice: at 154dd49 for the register files' clock gates
(specification Section 7.6) and at 4093f8b for the APB reset hold
(Section 2.2). The die is 276.912 x 153.36 um (42,467 um2).

## Changes since release 1.0

- `apb_pready` is held from the first stage of the APB reset pipeline, and
  no command starts while it is held, so an access set up after a `presetn`
  pulse with no `pclk` edge inside is no longer lost. The top testbench's
  `test=apb_reset` covers it with two 3 ns pulses; on the old RTL it fails.
- Speed grade 1250, with its own flow files and sign-off configurations.
  Its top's clock stage moves branch buffers to their leaves and balances
  sibling branches, and its global route uses a layer adjustment of 0.20
  and a hold margin of 10 ps (`runs/closure-4.rst`).
- The testbench's `test=reconfig` predicts a re-enabled path's held words
  from the run's clk period, and checks the busy flag with no command in
  flight.
- Specification, interface and integration notes state the register and
  reset behaviour more exactly (command completion edge, the pclk side's
  view of a core reset, what a core reset clears, the rate check's
  occupancy, `aborted`, rule 6, `occupancy`, the return rotation).

## Release note: version 1.0

- Version 1.0, release commit 0610e57. The commits after it change only
  documents and run records (among them `runs/signoff.csv` from the
  recorded runs of closure-2).
- Signed off: `dpoa_adapter` and `dpoa_top`, `SIGNOFF PASS` in the recorded
  runs of closure-2 (27 and 28 checks passed) and in the release runs
  release-1.0 (28 and 29 passed, with the record). Not applicable in both:
  lock (the clean clone has no lock folder beside it; `signoff lock` in
  the working tree gave LOCK PASS), frozen, antenna (the kit has no
  antenna rules), rebuilt (no committed views), faults (none listed).
- The project's own scripts on closure-2's databases all passed: flat
  timing, clock insertion and skew, partition budgets in each instance,
  floorplan, SLVT share, scan shift of 19 chains and four-state reset.
- `make views` writes the hand-off views of both levels (GDS, LEF, Liberty
  at SS, TT and FF, netlist, SPEF, the SDC of each mode); they are built,
  not committed, and listed in `doc/integration.rst`.

Listed misses and weaknesses, each with its figure and cause:

- Top mutants 7 and 25 survive (28 of 30 caught, bar 26): they change the
  drop of a word at a full partition buffer, which no input at the top can
  reach, so they are equivalent at the top (argument in
  `runs/closure-1.rst`, Section 3). The partition's bench catches both.
- At a release only each level's design bench counts. By it the partition
  leaves survivors 5, 23, 97, 98, 101 and 109 (28 of 30 and 16 of 20, bars
  26 and 14) and the top survivor 11 as well (27 of 30); the partition
  bench and the register-file clock checks, which the release does not
  count, catch all seven.
- Small margins: the top's setup slack is +5.7 ps at SS (a credit-return
  path); the spine inputs' hold in shift at FF has 0.4 ps over its -15 ps
  budget (`in_data[0]` of u_adapter1); the clock spread across both levels
  is 82.2 ps of the 100 ps bar.
- Estimates: the register file has one typical timing view, used at every
  corner, so its read paths, its arcs in the partition's Liberty views and
  its share of power and drop (2 mW per macro added by the limits) are
  estimates. Power is from a zero-delay workload run, so glitch power is
  left out.
- The bump array and 10 um pads behind the top's drop figures are
  assumptions for the integrator to confirm (`doc/integration.rst`).
- The cell count is about two thirds of the plan's 109,000 at the largest
  accepted `STREAMS` (4); nothing was added to reach a size
  (`runs/synth-1.rst`).

## Speed grade 1250

Grade 1250 is the same RTL, outline, pins, bumps and grid at 1.25 GHz
(800 ps), built with `GRADE=1250` into `build/grade_1250` from
`flow/grade_1250` and signed off by `signoff/dpoa_adapter_1250.toml` and
`signoff/dpoa_top_1250.toml` (specification Section 8). Its record is
`runs/g1250.rst`.

- In run closure-3 the partition was rebuilt from an empty folder equal to
  its reference, and its sign-off ended `SIGNOFF PASS` (27 passed). The
  top, rebuilt from the new RTL, ended `SIGNOFF OPEN`: setup -7.3 ps on
  `lnk_rx_valid` to `word_eop` at SS, hold -6.5 ps on `lnk_rx_sop` to
  `word_sop` at FF, and 52.4 ps of skew among the port registers against 40
  ps. The tree builder had left two branch buffers of the north-west link
  registers in the spine, 55 um below their leaves.
- In run closure-4 (commit 71b2b33) the grade's clock stage moves such
  buffers to their leaves and delays any branch more than 12 ps ahead of
  its siblings: the top's register tree at the clock stage went from 418.0
  to 523.7 ps to 448.8 to 468.9 ps. With the port registers at their mean,
  the repair at global route had pushed up to 82 nets beside the link
  ports into detours (setup -570 ps, runs g1250-17 and -18); a layer
  adjustment of 0.20 and a 10 ps hold margin there left none. The top
  ended `SIGNOFF PASS` (29 passed): setup +6.9 ps, hold +2.4 ps (FF),
  port-register skew 12.4 ps, and the partition `SIGNOFF PASS` (28
  passed). Flat timing is +6.1 / +9.9 ps and the spread across both levels
  58.9 ps.
- Before the APB reset change the grade was signed off at both levels on a
  build made in steps (run g1250-16, commit 3a44ff1: top setup +5.7 ps,
  hold +10.7 ps), and it has had no release.
- The testbench's `test=reconfig` run now predicts the held words of a
  re-enabled path from the run's clk period and the slots in force, so it
  passes at 0.75, 0.8, 0.8889 and 1.0 ns; at 0.8 ns the released bench had
  stopped itself there. A check of the busy flag with no command in flight
  was added, because the command-busy reset mutant survived at 0.8 ns.
- The top's clock stage takes the fast arrival that routing will give for
  its output hold minima (`doc/constraints.rst`, Section 8). Link-output
  hold buffers fell from 51 to 26 and the Vt swaps of the top's repair on
  extracted wires from 126 to 69 (run g1250-14). That repair is the
  grade's own (`flow/grade_1250/dpoa_top/route_repair.tcl`): hold buffers
  on link paths below 30 ps of setup, and then the paths' other gates,
  take a faster Vt after routing.

The grade's own files are read only by the grade, so its flow changes left
the 1.125 GHz grade's stage stamps as they were.

## Targets

The targets of the statement of work against the recorded sign-off runs
and project scripts of run closure-3 at commit 2b261b5 (1.125 GHz) and of
run closure-4 at commit 71b2b33 (grade 1250).
Runs are recorded in `runs/`.

| Target | Limit | 1.125 GHz (closure-3) | Grade 1250 (closure-4) |
|---|---|---|---|
| Core clock, setup at SS with 27 ps uncertainty and 5% OCV | period, slack >= 0 | 888.9 ps: partition +21.7 ps, top +31.0 ps, flat +21.7 ps | 800 ps: partition +16.1 ps, top +6.9 ps, flat +6.1 ps |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | partition +12.1 ps, top +11.9 ps, flat +11.9 ps (FF) | partition +10.6 ps, top +2.4 ps, flat +9.9 ps (FF) |
| APB clock, asynchronous | 10 ns | met; crossings listed and passed | met; crossings passed at both levels |
| Scan shift, both clocks | 100 MHz | shift timed at every corner; 19 chains shift at gate level | 19 chains shift at gate level |
| Insertion delay to every flop and macro clock pin | <= 595 ps | 541.1 ps latest of 8,225 clk sinks (SS) | 527.9 ps latest of 8,225 clk sinks (SS) |
| Skew across both levels | <= 100 ps | 74.6 ps | 58.9 ps |
| Link, lane and APB budgets | 400 ps, 360 ps, 5 ns | in the constraints; met | in the constraints; met; port-register skew 12.4 ps against 40 ps |
| SLVT share | <= 35% of cells | 0% of 71,885 cells | partition 2.7%, top 5.2%, 3.4% of 69,577 cells |
| Static IR drop per rail | 0.5% partition, 2.0% top | partition 0.20% / 0.13%; top 0.74% / 0.80% | partition 0.23% / 0.14%; top 0.76% / 0.82% |
| Power under the workload, SS | -- | 98.2 mW, 23.6 mW a partition | 101.3 mW, 24.2 mW a partition |
| Sustained link throughput | >= 143 Gb/s; >= 159 Gb/s at 1.25 GHz | 143.98 Gb/s | 160 Gb/s |
| Empty-buffer latency | <= 15 cycles | 13 cycles | 13 cycles |
| Size | about 109,000 cells, 32 macros | 71,885 cells after layout (4 x 13,158 + 19,253), 32 macros | 69,577 cells (4 x 12,713 + 18,725), 32 macros |
| Coverage of the RTL | 90% of lines and branches | top 99.9% / 99.7%, partition 100% / 100% | top 99.9% / 99.7%, partition 100% / 100% |
| Flat timing across both levels | met | met at SS and FF in func and shift | met at SS and FF in func and shift |
| Partition budgets in all four instances | met | 0 of 136 rows over | 0 of 136 rows over |

## Open items

`signoff/pending` is empty: both grades are signed off at both levels.
Grade 1250 has no release. Its top meets hold at FF by only +2.4 ps
(`lnk_rx_valid` to `word_valid`) and setup by +6.9 ps, both on router-link
inputs, whose 0 ps input minimum leaves them a narrow window
(`runs/closure-4.rst`).

Release 1.1 was not cut. Its first attempt, run rel11-1
(`runs/release-1.1.rst`), was stopped on a slower machine before either
top was finished.

## Tools

The project needs the installed `signoff` command (the project's sign-off:
only SIGNOFF PASS signs a level off), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog, KLayout for pictures and GDS, GNU make and
Python 3.11 with its standard library. The ASAP7 platform is read where it
lies in `$FLOW_HOME/platforms/asap7`.

## Test

The test command, which CI runs on every landing:

    bash scripts/ci.sh

It runs the reference model's tests and vector check, the testbench,
coverage and mutants at both levels through
`signoff run ... --only lock,design,bench,coverage,mutants`,
the `STREAMS` check at 2 and 3, the flow through global placement of the
partition with the floorplan check, and `signoff run --early` on both levels,
and for grade 1250 the bench, the partition through global placement and
the early checks of both levels. A sign-off step whose failures all stand
in `signoff/pending` is printed as open.
It ends with a line `ci: N passed, M failed`. A run of one of the project's
own checks that fails and stands in `signoff/pending` is printed as open and
counted neither as passed nor as failed. On a clean clone it took 13 to 17 minutes
with 4 threads and passed every step (runs ci-4 to ci-8); with the grade's
steps it took 21 minutes, 13 passed and the grade's bench open (run ci-9), and on commit
13710cb 20 minutes with 13 passed (run ci-10); on commit 82af153, with the
grade's bench passing, it took 23 minutes with 14 passed and none failed
(run ci-11), and on commit dc85e53 14 passed in 35 minutes on a slower
machine beside two flow runs (run ci-12), and on commit 2b261b5 14 passed
in 22 minutes beside two flow runs (run ci-13) and on commit 61ffae9 in 18
minutes (run ci-14), and on commit 71b2b33 in 21 minutes beside the
grade-1250 top's build (run ci-15) and on commit 7b80376 in 23 minutes
(run ci-16). The back end, the whole
sign-off runs and the measurements across the levels took 2 h 40 min with 8
threads in run closure-2, and 3 h 18 min for the 1.125 GHz grade beside
grade 1250 in run closure-3; they run from `make signoff`, outside CI.

## Build

    make adapter            # partition: synthesis to GDS and its hand-off views
    make top                # top level to GDS, with the partition's final views
    make views              # hand-off views of both levels: GDS, LEF, Liberty
                            # at SS, TT and FF, netlist, SPEF and the SDC
                            # of each mode
    make signoff            # both levels to GDS, the whole sign-off runs and
                            # the project's own measurements
    make measure            # flat timing, clock insertion and skew, partition
                            # budgets in each instance, floorplan, SLVT share,
                            # scan shift and four-state reset checks
    make ci-place           # partition through global placement, top netlist
    make check              # floorplan and scan targets of what is placed

Every target takes `GRADE=1250` for the 1.25 GHz grade, which builds in
`build/grade_1250` and signs off with the `_1250` configurations; the
default is the 1.125 GHz grade (`GRADE=1125`).
    make images             # layout pictures into build/

Each stage writes `build/<block>/N_stage.odb` and a hash stamp over its
inputs' contents and its command line, so only a stage whose inputs changed
runs again. `NUM_CORES` (default 4) pins the thread count; the recorded runs
used 8. `build/` may be a link to a cache folder; every result is rebuilt
from committed files. The views of a level are written to
`build/<block>/views/`, each Liberty file from a session with its corner
alone.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench, memory and clock-gate models, project check benches |
| `model/` | Python reference model, its tests and the vector generator |
| `tests/cases/` | vectors generated by `model/gen_vectors.py` |
| `flow/` | Tcl flow library (`flow/lib/`), per-block setup, floorplan, power, clock and ECO files, and grade 1250's own files (`flow/grade_1250/`) |
| `signoff/` | sign-off configurations of both grades, the specification's limits and the pending list |
| `designs/` | design descriptions of the partition and of grade 1250 |
| `doc/` | specification (`plan.rst`), interface, constraints, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | CI, the `STREAMS` check and the project's own measurements |
