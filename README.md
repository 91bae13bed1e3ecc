# UGLICH-DPOA

UGLICH-DPOA is the DisplayPort OUT tunnel adapter of a USB4 v2 dock router,
in ASAP7 at 1.125 GHz. It takes DisplayPort tunnel packets from the router's
128-bit credit-based link, steers them by HopID to four hardened partitions
(`dpoa_adapter`, placed twice on each side of a north-south spine), and each
partition builds 64-slot MST transport packets from up to four streams and
drives four lanes of 128b/132b framed, scrambled symbols with RS(198,194)
parity toward the PHY adapters. The top level (`dpoa_top`) holds the link
ingress, credit return, APB registers and the clock-domain crossings.

![Routed top level: four partitions, the spine and the east-west channel](runs/dpoa_top_routed.png)

The partition `dpoa_adapter` is **signed off** (`SIGNOFF PASS`, run
adapter-signoff-3). The top level is routed to GDS and its whole sign-off
run ends `SIGNOFF OPEN` with one miss, the static IR drop of its grid (run
top-signoff-3), so the block as a whole is **not signed off**. The RTL is
frozen at commit 3e86866 (specification Section 7.6), with the die at
276.912 x 153.36 um (42,467 um2) and the partitions at 52.3% utilization at
the floorplan.

## Targets

The targets of the statement of work against the latest measured figures.
Each figure names the run that made it; runs are recorded in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Core clock, setup at SS with 27 ps uncertainty and 5% OCV | 888.9 ps, slack >= 0 | partition +16.0 ps, top +30.2 ps, flat +16.0 ps | adapter-signoff-3, top-signoff-3 |
| Hold at SS and FF, 10 ps uncertainty | >= 0 | partition +12.8 ps, top +9.4 ps, flat +5.6 ps (FF) | adapter-signoff-3, top-signoff-3 |
| APB clock, asynchronous | 10 ns | met; crossings listed and passed | top-signoff-3 |
| Scan shift, both clocks | 100 MHz | shift mode timed at every corner; all 19 chains shift at gate level on the final netlists | top-signoff-3 |
| Insertion delay to every flop and macro clock pin | <= 595 ps | 512.9 ps latest of 8,225 clk sinks (SS) | top-signoff-3 |
| Skew across both levels | <= 100 ps | 62.9 ps | top-signoff-3 |
| Link input and output delay | 400 ps | in the constraints, plus the 595 ps neighbour offset; met | top-signoff-3 |
| Lane output delay | 360 ps | in the constraints; met | top-signoff-3 |
| APB input and output delay | 5 ns | in the constraints; met | top-signoff-3 |
| SLVT share | <= 35% of cells | 0% at both levels (LVT and RVT only) | top-signoff-3 |
| Static IR drop per rail | 2.5% (0.5% partition, 2.0% top) | partition 0.29%; top 22.8% (**miss**) | adapter-signoff-3, top-signoff-3 |
| Sustained link throughput | >= 143 Gb/s | 143.98 Gb/s (`test=workload`) | top-signoff-3 |
| Empty-buffer latency, link to last lane symbol | <= 15 cycles | 13 cycles, worst over the phase sweep (`test=latency`) | top-signoff-3 |
| Size | about 109,000 cells, 32 macros | 69,203 cells after layout (4 x 12,498 + 19,211), 54,513 after synthesis, 32 macros | top-signoff-3 |
| Coverage of the RTL | 90% of lines and branches | top 99.9% and 99.7%, partition 100% and 100% | top-signoff-3, adapter-signoff-3 |
| Flat timing across both levels | met | met at SS and FF in func and shift; worst hold +5.6 ps (`scripts/flat_timing.sh`) | top-signoff-3 |

The cell count is about two thirds of the plan's at the largest accepted
`STREAMS` (4). The reasons are in `runs/synth-1.rst`; nothing was added to
reach a size.

## Open items

The one miss of the top's sign-off is its static IR drop: 22.8% against
2.0%. The command takes 8.2 mW for each register file (the kit's view gives
about 6.2 mW under the workload, and the specification's limits add the
2 mW of the statement of work), so 262 of the 288 mW are the 32 macros, and
the top grid, fed at one point of an M9 strap for each bump, is too weak
for that load. A denser M8 and M9 grid with feed points across each bump
pad is the next change (`runs/top-signoff-1.rst`). It stands in
`signoff/pending`.

Four mutants survive, each listed with its reason in
`runs/top-signoff-1.rst`: 7 and 25 at the top change the drop of a word that
reaches a full partition buffer, which the top's credit model never lets
happen (the partition's own bench, which the top's draw does not run,
overruns a full buffer at the partition's ports); 22 in the partition
behaves like the design in function mode; and 98 needs 8,192 MTPs.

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
counted neither as passed nor as failed. On a clean clone it took 13 to 17 minutes
with 4 threads and passed every step (runs ci-4 and ci-5). The back end, the whole
sign-off runs and the measurements across the levels take about three hours
with 8 threads and run from `make signoff`, outside CI.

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
