..
   ===========================================================================
   closure-1.rst : clean rebuild after the closure changes
   ===========================================================================

==========================================
closure-1: clean rebuild of both levels
==========================================

1 Run
=====

``make signoff NUM_CORES=8`` was started in a fresh clone with an empty
``build/`` at commit 2028b28. Four faults of the flow stopped it on the
way, each fixed by a commit and the run continued with ``make signoff`` in
the same clone, so that only the stages whose inputs had changed ran again
(no stamp was written by hand). The partition's stages finished at commit
561e5ee and the top's after them, to GDS and views. The whole sign-off
runs were then made from the same clone one level at a time
(``signoff run``, without ``--record``), with the project's own
measurements (``make measure``), rather than through ``make signoff``, to
save the half hour that its serial order takes.

2 Faults on the way
===================

The faults and their fixes are listed in the following table.

==================  ================================================  ================================================
Stage               Fault                                             Fix
==================  ================================================  ================================================
partition global    six global cells one track over below the macro   layer adjustment 0.20 in place of 0.25: no
route               row, where the pin channels open onto the rows    overflow, setup +18.8 ps, hold +7.4 ps (FF)
                    (``GRT-0116``), after 50 extra iterations
partition repair    ``DRT-1231``: no access point on the SE pin of    the cell, its neighbours and its net had not
                    ``u_config.sts_data[4]``, 10 minutes into the     changed; a retry in the same session left 1,779
                    route on top of the old wires                     and then 1,265 markers that did not converge.
                                                                      The partition's repair now destroys every
                                                                      signal wire and routes afresh along the global
                                                                      routes (27 minutes): one marker left
partition ECO       that marker, M4 spacing between a register        a buffer on the net at the macro's output pin
                    file's obstruction and the wire of its output     moved the marker 4.7 um; it stays open
                    ``rd_data[56]``
partition           seven pins at 325.7 ps against the 320 ps slew    ``eco_max_slew`` 288 for the partition, as at
sign-off            limit after the repair                            the top (not yet run)
==================  ================================================  ================================================

Both ECO stages now also keep every unchanged cell locked while the cells
that a repair added or resized are legalized, one site clear of their
neighbours.

3 Partition
===========

The partition's figures before and after the closure changes are listed in
the following table. Timing is at the slow corner for setup and the fast
one for hold, power under the workload at the slow corner with 2 mW added
to each register file.

=====================================  ==================  ==================
Figure                                 adapter-signoff-3   closure-1
=====================================  ==================  ==================
setup slack                            +16.0 ps            +22.9 ps
hold slack                             +12.8 ps            +12.2 ps
clock tree from the pin, SS            272 to 300 ps       273.5 to 308.4 ps
power                                  71.1 mW             23.6 mW
register files (kit view, each)        6.2 mW              0.26 mW
static drop VDD / VSS                  0.29% / --          0.20% / 0.14%
cells after layout                     12,498              12,789
router markers                         0                   1
mutants, design bench alone            96.7% / 95.0%       93.3% / 80.0%
mutants, all benches                   --                  30 of 30 / 20 of 20
verdict                                SIGNOFF PASS        SIGNOFF FAIL
=====================================  ==================  ==================

The sign-off run ended with the tool's lines::

   FAIL  clocks       8 of 10 items passed
           fail slew/func/TT: 60.27 ps (at most 60), u_ingress.late_word[51]$_DFF_P_/CLK; 4 of 1615 pins over
   FAIL  electrical   11 of 13 items passed
           fail slew/func/SS: 7 pins over; worst _12011_/A 0.3257 ns (at most 0.32)
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M4: 1 ... g_stream[2].u_buffer.u_memory_low.rd_data[56] and
           inst:g_stream[2].u_buffer.u_memory_low.u_mem at 50.316 27.996 um
   FAIL  record       15 of 16 items passed
           fail power_mw: 23.565, recorded as 71.061 (within 1.42)
   SIGNOFF FAIL dpoa_adapter (not signed off): 24 passed; failed: routing, clocks, electrical, record

The record item fails because the run was not recorded; ``make signoff``
records its runs. Timing, DRC, LVS, equivalence, gate-level simulation,
coverage (100% and 100%), mutants, power and IR passed. The mutant scores of
the design bench alone are those that bind at a release; with the partition
bench and its register-file clock checks all 30 and 20 mutants are caught
(run ci-6, which lists no survivor at the partition). At the top the same
run caught 28 of 30 and 20 of 20 with survivors 7 and 25: the drop of a
word that arrives at a full partition buffer, stuck or inverted. No input
at the top reaches that case. The top's model keeps credits plus held words
at or below 128 for every path (the specification, Section 3.3), checks a
word against the credits as they were before its edge, and drops a word
sent without a credit itself (``credit_overrun``); a path is re-enabled only
with no word held (apply rule 6). A buffer therefore never holds 128 words
when a 129th arrives, so the two mutants are equivalent at the top and stand
as listed misses. The partition's own bench overruns a full buffer at the
partition's pins and catches both there.

The gated register files draw 0.26 mW each from the kit's view under the
workload, against 6.2 mW clocked at every cycle. With the 2 mW that the
limits add, the 8 macros are 18.1 of the partition's 23.6 mW.

The partition's drop over its macro row is drawn in the following maps (red
at the partition's 0.5%). Each register file is one point of the analysis,
at 0.05%; the worst cells, at 0.20%, lie by the inner edge.

.. image:: ir_adapter_vdd_closure-1.png

.. image:: ir_adapter_vss_closure-1.png

.. image:: dpoa_adapter_routed_closure-1.png

The rebuilt partition was also timed flat inside the routed top of run
top-signoff-3, whose partition ports it keeps: ``scripts/flat_timing.sh``
passed with setup +22.9 ps and hold +8.0 ps at the fast corner (a top input
path; +5.6 ps before), and ``scripts/partition_budgets.sh --check`` passed
with 0 of 136 instance rows over the new budgets. These mix a new partition
with the old top, so they are indications for the rebuilt top, not its
figures.

4 Top
=====

The top was built with the partition's final views of this run. Its
figures are listed in the following table.

======================  ===========  =========  ==================  ===========
Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers
======================  ===========  =========  ==================  ===========
detailed placement      +1.9 ps      --         --                  --
clock tree              0.0 ps       +10.0 ps   447.0 to 478.2 ps   --
global route            +48.9 ps     +15.0 ps   475.9 to 510.3 ps   0 overflow
detailed route          --           --         --                  0
final                   +24.7 ps     +8.3 ps    466.8 to 498.0 ps   0
======================  ===========  =========  ==================  ===========

The top's whole sign-off passed 26 checks, DRC, LVS, routing, timing,
electrical, clocks, equivalence, gate-level simulation, coverage and mutants
among them, and failed three::

   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row dpoa_top:ir: remove the row
   FAIL  levels       0 of 1 items passed
           fail dpoa_adapter: no run of its own has judged this GDS
   FAIL  record       15 of 17 items passed
   SIGNOFF FAIL dpoa_top (not signed off): 26 passed; failed: ir, levels, record

The partition's own sign-off had been written to another folder than its
default, so the top found no partition run: ``levels`` failed, and the drop
analysis took the partitions at 0 mW ("power_mw=3.9249"). With the
partition's report in its place, ``--only power,ir`` gave the following::

   PASS  power        4 of 4 items passed
           note: each dpoa_adapter counts with the 23.56 mW of its own run
   Total power      : 9.82e-02 W
   VDD Percentage drop  : 0.74 %
   VSS Percentage drop  : 0.96 %

So the top's drop is within its 2.0% on both rails, and its pending row is
removed. The maps below are drawn from that run, red at 2.0%.

.. image:: ir_top_vdd_after.png

.. image:: ir_top_vss_after.png

The top's figures before and after are listed in the following table.

=====================================  ==================  ==================
Figure                                 top-signoff-3       closure-1
=====================================  ==================  ==================
power, whole block                     288 mW              98.2 mW
static drop VDD / VSS                  22.8% / 20.4%       0.74% / 0.96%
setup slack, top                       +30.2 ps            +24.7 ps
hold slack, top                        +9.4 ps             +8.4 ps
flat timing, setup / hold              +16.0 / +5.6 ps     +22.9 / +11.6 ps
clock sinks, SS, latest / spread       512.9 / 62.9 ps     529.8 / 58.0 ps
trunk to the partition pins            168 to 172 ps       204.8 to 205.7 ps
top flops                              467.6 to 512.9 ps   471.9 to 504.4 ps
cells after layout, whole block        69,203              70,283
=====================================  ==================  ==================

The project's own measurements on the final netlists and parasitics of this
run: flat timing passed in both modes at both corners, the clock insertion
and skew passed (8,225 sinks within 595 ps and 100 ps), the floorplan check
passed 15 of 15, the SLVT share is 0%, all 19 scan chains shift, and the
four-state reset simulation passed. The partition budgets failed one of 136
instance rows: ``in_data[68]`` of u_adapter2 arrived 1.8 ps before the mean
at the fast corner in shift against a minimum of 0, so spine inputs now take
-15 ps (not yet run). The drop analysis of run grid-1 had read 0.84% and
0.80% for this grid at 23.6 mW a partition on the old placement.

.. image:: dpoa_top_routed_closure-1.png

5 CI
====

``.ci/run`` on a clean clone of commit 7eff4dd with an empty HOME (run
ci-6) ended "ci: 9 passed, 0 failed" in 13 minutes 23 seconds, with 4
threads: the function checks at both levels took 322 s (top) and 226 s
(partition), the ``STREAMS`` check 115 s and the flow through global
placement 80 s. On commit 0f420d4, the last that changes what CI runs
(run ci-7), it ended "ci: 9 passed, 0 failed" in about 15 minutes.

6 Not run
=========

The fixes made after this run (the partition's ``eco_max_slew``, the spine
inputs' -15 ps) and a single uninterrupted ``make signoff`` with both runs
recorded are the first work of the next clean run, with the partition's
routing marker and clock-pin slew.
