# UGLICH-DPOA

UGLICH-DPOA is the DisplayPort OUT tunnel adapter of a USB4 v2 dock router,
in ASAP7 at 1.125 GHz. It takes DisplayPort tunnel packets from the router's
128-bit credit-based link, steers them by HopID to four hardened partitions
(`dpoa_adapter`, placed twice on each side of a north-south spine), and each
partition builds 64-slot MST transport packets from up to four streams and
drives four lanes of 128b/132b framed, scrambled symbols with RS(198,194)
parity toward the PHY adapters. The top level (`dpoa_top`) holds the link
ingress, credit return, APB registers and the clock-domain crossings.

![Placed top level: four partitions, the spine and the east-west channel](runs/dpoa_top_placed.png)

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan; clock trees, routing, GDS and the
whole sign-off runs are the next work. What is met and what is open stands
in the table below and in `signoff/pending`.

## Targets

The targets of the statement of work against the latest measured figures.
Each figure names the run that made it; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 27 ps uncertainty and 5% OCV | 888.9 ps, WNS >= 0 | partition +92.4 ps, top -3.8 ps, placed with ideal clocks | adapter-place-2, top-place-2 |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | not measured (no clock tree yet) | -- |
| APB clock, asynchronous | 10 ns | constrained, `--early` sdc and constrained pass | early runs in CI |
| Scan shift, both clocks | 100 MHz | constrained; all 19 chains shift at gate level (zero delay) | checks-1 |
| Insertion delay to every flop and macro clock pin | <= 595 ps | not measured (no clock tree yet) | -- |
| Skew across both levels | <= 100 ps | not measured | -- |
| Link input and output delay | 400 ps | in the constraints, plus the 595 ps neighbour offset | `doc/constraints.rst` |
| Lane output delay | 360 ps | in the constraints | `doc/constraints.rst` |
| APB input and output delay | 5 ns | in the constraints | `doc/constraints.rst` |
| SLVT share | <= 35% of cells | 0% at both levels (LVT and RVT only) | checks-1 |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | not measured | -- |
| Sustained link throughput | >= 143 Gb/s | 143.98 Gb/s (`test=workload`) | ci-1 |
| Empty-buffer latency, link to last lane symbol | <= 15 cycles | 13 cycles, worst over the phase sweep (`test=latency`) | ci-1 |
| Size | about 109,000 cells, 32 macros | 54,549 cells (4 x 9,660 + 15,909), 32 macros | synth-1 |
| Flat timing across both levels | met | not run (needs routed views) | -- |

The cell count is about half the plan's, at the largest accepted `STREAMS`
(4). The reasons are in `runs/synth-1.rst`; nothing was added to reach a
size.

## Open items

Every check that a whole sign-off run cannot pass before routing stands in
`signoff/pending` with its reason, together with the project's own
measurements that are not run yet (flat timing, insertion delay and skew
across the levels). The testbench's `workload` run fails at `STREAMS` = 3
(`streams_check_3_workload` in the pending list); the bench's own record of
the accepted word is the first suspect. Coverage is measured from RTL freeze
on and is not in CI yet. The mutant survivors and the tests that each needs
are listed in `runs/ci-1.rst` and `runs/adapter-mutants-1.rst`.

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
partition with the floorplan check, and `signoff run --early` on both levels.
It ends with a line `ci: N passed, M failed`. A run of one of the project's
own checks that fails and stands in `signoff/pending` is printed as open and
counted neither as passed nor as failed. On a clean clone it took 17 minutes
with 4 threads (run ci-2).

## Build

    make adapter            # partition: synthesis to GDS and its hand-off views
    make top                # top level to GDS, with the partition's final views
    make views              # hand-off views of both levels: GDS, LEF, Liberty
                            # at SS, TT and FF, netlist, SPEF and SDC
    make signoff            # both levels to GDS, the whole sign-off runs and
                            # the project's own measurements
    make measure            # flat timing, clock insertion and skew, floorplan,
                            # SLVT share, scan shift and four-state reset checks
    make ci-place           # partition through global placement, top netlist
    make check              # floorplan and scan targets of what is placed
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
| `flow/` | Tcl flow library (`flow/lib/`) and per-block setup, floorplan, power, clock and ECO files |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `doc/` | specification (`plan.rst`), interface, constraints, design review, integration notes |
| `runs/` | run table, run records and layout pictures |
| `scripts/` | CI, the `STREAMS` check and the project's own measurements |
