..
   ===========================================================================
   closure-2.rst : clean rebuild and release 1.0
   ===========================================================================

====================================================
closure-2: clean rebuild of both levels, release 1.0
====================================================

1 Runs
======

``make signoff NUM_CORES=8`` ran once, uninterrupted, in a fresh clone of
commit 0610e57 with an empty ``build/``, from 03:10:09 to 05:49:58 (2 h 40
min). It rebuilt both levels to GDS and their views, ran ``signoff run
--record`` on the partition and then on the top, and ran the project's own
measurements (``make measure``). It exited 0. No stamp was written by hand
and no stage ran twice. This is run closure-2.

From the same clone and build, ``signoff run --release`` was then run at
both levels, each into a folder of its own (``build/release/<b>``) so that
the recorded runs stayed in place for the top's level and drop checks. These
are runs release-1.0. The release commit is 0610e57; the commits after it
change only documents and run records (``runs/signoff.csv`` from the
recorded runs among them).

The clone has no folder beside it holding the specification's lock, so
``lock`` was not applicable in these runs; the limits in ``signoff/`` are
the specification's, copied unchanged.

2 What changed since closure-1
==============================

Each open item of closure-1 was traced to its cause first. The causes and
fixes are listed in the following table.

=====================  ==================================================  ==================================================
Item (closure-1)       Cause                                               Fix (commit 0610e57 unless named)
=====================  ==================================================  ==================================================
partition routing:     The wire of ``rd_data[56]`` came down an M5 track   Before global route, an M5 obstruction covers the
one M4 spacing marker  28 nm inside the register file's pin edge and       band between each register file's pin edge and
at a register file     dropped a via to M4 there. The macro's M4           its M4 obstruction (``keep_vias_off_pin_edges``
                       obstruction starts 100 nm inside that edge, so the  in ``flow/lib/backend.tcl``, eight macros). Pins
                       via's M4 landing, ending 51 nm in, stood 49 nm      are still reached on M4 from outside the macro.
                       from it. The same marker stood after detailed
                       route, repair and ECO (y = 32.640 um, then 27.996
                       um once the ECO stage had buffered the pin).
partition clocks:      An H-tree leaf BUFx12 of the ingress clock gate's   Leaf clock buffers more than 15 um from one of
60.27 ps typical       tree (clkbuf_4_15__f, at 78.7, 22.4 um) drove six   their registers move to the registers' middle
clock-pin slew on 4    ingress flops at x = 116.3 um, 58.3 um away         before legalization (``centre_far_leaves`` in
pins                   (Manhattan): the tree builder hangs a small far     ``flow/lib/clock.tcl``); six moved, the far one
                       group on the nearest branch.                        among them.
partition electrical:  ``place1898`` (BUFx6f) drives 41 loads of           The ECO stage's sizing of drivers over 288 ps
seven pins at 325.7    ``g_lane[0].u_encoder.sync_header[0]``.             (in the tree since closure-1): it sized
ps at SS                                                                   ``place1898`` and ``place1508`` to BUFx12f and
                                                                           three more.
partition budgets:     ``in_data[68]`` of u_adapter2 arrived 1.8 ps        spine inputs take -15 ps (in the tree since
one row 1.8 ps over    before the mean at FF in shift against a minimum    closure-1).
                       of 0.
=====================  ==================================================  ==================================================

Both flow fixes were first tried on closure-1's placement, from the clock
tree through detailed route, in a scratch folder with 7 threads (run
route-trial-1): the six leaf buffers moved, global route had no overflow
(setup +38.5 ps, hold +7.8 ps at FF), and detailed route ended with 0
markers. Run closure-2 then started from an empty build.

3 Partition
===========

The stages of the partition in closure-2 are listed in the following
table, with the time each took.

======================  ===========  =========  ==================  ===========  ==========
Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers      Time
======================  ===========  =========  ==================  ===========  ==========
synthesis to placement  --           --         --                  --           58 s
clock tree              +21.1 ps     +9.8 ps    267.8 to 296.6 ps   --           80 s
global route            +38.5 ps     +7.8 ps    301.6 to 343.0 ps   0 overflow   14 min 23 s
detailed route          --           --         --                  0            24 min 48 s
repair, full reroute    -0.5 ps [a]  +7.9 [a]   --                  0            22 min 1 s
ECO                     --           --         --                  0            8 min 47 s
final                   +21.7 ps     +12.1 ps   282.5 to 321.8 ps   0            77 s
======================  ===========  =========  ==================  ===========  ==========

[a] on extracted wires before the repair; the repair then met both.

The partition's sign-off (``signoff run signoff/dpoa_adapter.toml
--record``) ended::

   SIGNOFF PASS dpoa_adapter: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

and its release run::

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS dpoa_adapter: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The closure-1 items read as follows in closure-2::

   PASS  routing      6 of 6 items passed        (rules: 0 violations)
   PASS  clocks       10 of 10 items passed      (slew/func/TT: 20.162 ps (at most 60), 0 of 1615 pins over)
   PASS  electrical   13 of 13 items passed      (slew/func/SS: 0 pins over; worst 0.292 ns (at most 0.32))

The partition's figures against closure-1 are listed in the following table.

=====================================  ====================  ====================
Figure                                 closure-1             closure-2
=====================================  ====================  ====================
setup slack, SS                        +22.9 ps              +21.7 ps
hold slack, FF                         +12.2 ps              +12.1 ps
clock arrival, SS, mean / skew         290.3 / -- ps         299.0 / 39.2 ps
clock-pin slew, TT, worst              60.27 ps              20.16 ps
pin slew, SS, worst                    325.7 ps              292.0 ps
power under the workload, SS           23.6 mW               23.6 mW
static drop VDD / VSS                  0.20% / 0.14%         0.20% / 0.13%
cells after layout                     12,789                13,158
router markers                         1                     0
mutants, design bench alone            93.3% / 80.0%         93.3% / 80.0%
mutants, all benches                   30 of 30 / 20 of 20   30 of 30 / 20 of 20
coverage, lines / branches             100% / 100%           100% / 100%
verdict                                SIGNOFF FAIL          SIGNOFF PASS
=====================================  ====================  ====================

The release judges mutants by the design bench alone (the top's bench,
through which the partition is tested): it catches 28 of 30 and 16 of 20,
against bars of 26 and 14. Its survivors are 5 (a register-file gate's
test enable), 23 (``pending`` in the configuration's activation), 97 (the
fill control's reset of ``source_late``), 98 (bit 13 of the MTP sequence),
101 and 109 (the full flag's next state). The partition bench
(``adapter_tb``) and the register-file clock checks catch all six; at a
release that bench does not count.

The partition's drop maps, red at its 0.5%:

.. image:: ir_adapter_vdd_closure-2.png

.. image:: ir_adapter_vss_closure-2.png

.. image:: dpoa_adapter_routed.png

4 Top
=====

The top was built with the partition's final views of this run. Its stages
are listed in the following table.

======================  ===========  =========  ==================  ===========  ==========
Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers      Time
======================  ===========  =========  ==================  ===========  ==========
synthesis to placement  --           --         --                  --           96 s
clock tree              -6.3 ps      +10.0 ps   438.9 to 522.5 ps   --           4 min 35 s
global route            +28.1 ps     +14.7 ps   445.6 to 521.9 ps   0 overflow   7 min 22 s
detailed route          --           --         --                  0            17 min 57 s
repair                  +12.8 [a]    +12.0 [a]  --                  0            12 min 8 s
ECO                     --           --         --                  0            16 min 1 s
final                   +5.7 ps      +11.6 ps   429.6 to 509.1 ps   0            3 min 18 s
======================  ===========  =========  ==================  ===========  ==========

[a] on extracted wires before the repair.

The top's sign-off ended::

   PASS  ir           2 of 2 items passed      (drop/VDD 0.74317 %, drop/VSS 1.1489 % (at most 2))
   PASS  levels       1 of 1 items passed      (dpoa_adapter: .../signoff/dpoa_adapter/report.json says PASS)
   SIGNOFF PASS dpoa_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

and its release run::

   PASS  mutants      2 of 2 items passed, 1140 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS dpoa_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The two release runs ran side by side with 5 cores each: the partition's
took 12 minutes, the top's 19.

The top's figures against closure-1 are listed in the following table.

=====================================  ====================  ====================
Figure                                 closure-1             closure-2
=====================================  ====================  ====================
setup slack, SS                        +24.7 ps              +5.7 ps
hold slack, FF                         +8.4 ps               +11.6 ps
power, whole block                     98.2 mW               98.3 mW
static drop VDD / VSS                  0.74% / 0.96%         0.74% / 1.15%
clock-pin slew, TT, worst              --                    37.8 ps
cells after layout, top                19,127                19,208
router markers                         0                     0
mutants, design bench alone            --                    90.0% / 100%
mutants, all benches                   28 of 30 / 20 of 20   28 of 30 / 20 of 20
coverage, lines / branches             99.9% / 99.7%         99.9% / 99.7%
verdict                                SIGNOFF FAIL [b]      SIGNOFF PASS
=====================================  ====================  ====================

[b] on items of the run itself (a stale pending row, the level check and
the record).

The top's worst setup path is inside the credit return
(``u_credit_return.visit[0]`` to ``visit_step[5]``); it lost 7.1 ps from
the repair's extracted figure to the final one. Its worst VSS drop, 1.15%,
is at a credit-return register (``u_credit_return.held[36]``) in the
east-west channel, west of the spine;
the VDD worst, 0.74%, is u_adapter0's point. The top's surviving mutants 7
and 25 are the equivalent ones of closure-1 (the argument is in
``closure-1.rst``, Section 3); by the design bench alone the top also
leaves survivor 11 (a register-file read gate's enable stuck at 1), which
its register-file clock checks in the top's second bench catch.

The top's drop maps, red at 2.0%:

.. image:: ir_top_vdd_closure-2.png

.. image:: ir_top_vss_closure-2.png

.. image:: dpoa_top_routed.png

5 Measurements across the levels
================================

``make measure`` on the final netlists and parasitics of closure-2 passed
every script::

   flat_timing: PASS, worst slack 5.7 ps (slow func setup), 38 s
   clock_tree: PASS, clk at the slow corner over 8225 sinks: latest 515.8 ps (bar 595), spread 82.2 ps (bar 100)
   partition_budgets: 0 of 136 instance rows over budget, PASS, 103 s
   floorplan: 15 of 15 PASS
   SLVT_SHARE PASS (0.00% of 71,840 cells)
   SCAN_SHIFT PASS (19 chains, 9,393 scan flops known after the shift)
   RESET_XSIM PASS

Flat hold is +11.6 ps at FF (a top path, ``u_cfg_cdc.command_start[15]``
to ``u_apb_regs``); inside the partitions it is +12.1 ps, equal to the
partition alone. The clock groups at the slow corner are listed in the
following table (ps from the clock port's first load).

==========================  ======  ======  ======  ======  ======
Group                       Sinks   Min     Mean    Max     Spread
==========================  ======  ======  ======  ======  ======
clk, all                    8,225   433.6   486.0   515.8   82.2
clk, top flops              1,701   433.6   472.0   515.8   82.2
clk, partition flops        6,460   474.5   489.6   515.6   41.1
clk, register-file pins     64      484.2   500.3   514.2   30.0
pclk, top flops             1,238   173.4   186.8   196.7   23.3
==========================  ======  ======  ======  ======  ======

The trunk to the four partition clock pins is 177.9 to 178.6 ps. The spread
grew from 58.0 ps (closure-1) to 82.2 ps, inside the 100 ps bar: the
earliest sinks are the spine stations' input registers of
``gen_spine[1]`` at 433.6 ps, the latest the configuration engine's
``path_hopid`` at 515.8 ps. The window of specification Section 7.3,
derived from this run's partition sinks (474.5 to 515.6 ps), is 426 to 564
ps, and the top's flops (433.6 to 515.8 ps) lie inside it.

The thinnest budget row is the spine inputs' hold at FF in shift:
``in_data[0]`` of u_adapter1 arrives 14.6 ps before the instance's mean
against the -15 ps budget, 0.4 ps to spare. The table is in
``build/partition_budgets``; specification Section 7.4 carries it.

6 CI
====

``.ci/run`` on a clean clone of commit a24930c with an empty HOME and 4
threads (run ci-8) ended::

   ci: 9 passed, 0 failed

in 791 s (13 min 11 s): the function checks took 312 s (top) and 226 s
(partition), the ``STREAMS`` check 121 s and the flow through global
placement 79 s. The commits after a24930c change only documents.
