..
   ===========================================================================
   top-signoff-1.rst : top back end and its whole sign-off runs
   ===========================================================================

=============
top-signoff-1
=============

The top was built from its netlist on the final partition views with the
17.28 um north margin (top-route-1), to GDS and its own hand-off views,
with 8 threads, and then signed off whole (top-signoff-1). The faults that
run showed were mended on the routed database, and the second whole run is
top-signoff-2.

1 Back end
==========

The register tree holds the four partition clock pins off the net. Eleven
root buffers set the registers' mean arrival to 456 ps, and a trunk of five
buffers from the clock port to one BUFx12 at the centre of the four pins
sets those pins to 184.6 to 185.2 ps, both at the slow corner with placement
estimates. The stage figures are listed in the following table (slow corner
unless named; ``6_*.metrics`` and the stage logs).

===========================  ==========  ===========  ===========  ===========  ======
Stage                        Setup (ps)  Hold SS/FF   Tree (ps)    Trunk (ps)   Cells
===========================  ==========  ===========  ===========  ===========  ======
clock tree and repair        -3.3        +30.5/+10.0  445 to 479   185 to 186   18,323
global route, unrepaired     -19.6       +21.5/+3.7   480 to 520   182 to 185   18,323
global route, repaired       +40.9       --           --           --           19,211
extracted after routing      +19.6       +9.4         --           --           --
final                        +31.3       +37.5/+9.4   463 to 507   167 to 171   19,211
===========================  ==========  ===========  ===========  ===========  ======

Global routing had no overflow (16.6% of M2, 3.3% of M7) and detailed
routing ended with no violation (``6_3_route_detail: 0 router violations``).
The worst remaining setup path runs from the configuration engine's path
table into its apply check.

2 First whole run
=================

``signoff run signoff/dpoa_top.toml --record`` passed lock, size, design,
bench, coverage (lines 99.9%, branches 99.7%), mutants (93.3% of all, 100%
of control), sdc, constrained, exceptions and goals (143.98 Gb/s, 13 edges).
Setup slack was +30.6 ps and hold +9.4 ps at every mode and corner. Most
failures were rows of the pending list that no longer failed. The others,
with their cause and fix, are listed in the following table.

==================  ===================================================  ==============================================
Check               Line                                                 Cause and fix
==================  ===================================================  ==============================================
drc, lvs            ``u_adapter2 (dpoa_adapter) is not at its place in   KLayout reads LEF paths from the DEF's folder,
                    the GDS``                                            so the partition's LEF, named by a relative
                                                                         path, was not found and the mirrored copies
                                                                         were placed over the west pair. The GDS
                                                                         stage now names absolute paths.
electrical          ``worst _15318_/Y 0.3207 ns (at most 0.32)``         The ECO stage repairs slews again on freshly
                                                                         extracted wires with a 10% margin (one
                                                                         buffer in three nets).
crossings           ``scan_in[15] (asynchronous) to                      Listed as static in function mode, where
                    u_adapter3.scan_in[3] (clk)``                        scan_en holds every first scan flop on its
                                                                         functional input.
structure           ``32 unread inputs``                                 Reserved and unchecked header bits and
                                                                         reserved APB write-data bits, listed.
ir                  ``drop/VDD: 22.827 % (at most 2), 144 mV at          Open, see below.
                    u_adapter2``
==================  ===================================================  ==============================================

The static drop is the one miss that the routed database cannot mend. The
command takes 288 mW, of which 284 mW is the four partitions' own runs, and
of those 262 mW is the 32 register files: the kit's view of
``fakeregfile_128x64`` gives each about 6.2 mW under the workload, and the
configuration adds the 2 mW of the statement of work on top. The drop is
spread over the die (average 68 mV, top cells at the south edge at
0.517 V), so the grid itself is too weak for this load: each bump feeds one
point of a 1.6 um M9 strap, and a rail's M9 straps stand 40 um apart with
M8 pairs every 21.6 um. A denser M8 and M9 grid with several feed points
under each bump is the next change; it needs the top to be built again from
its power grid.

3 Second whole run
==================

After the GDS, crossing and unread-input fixes (the slew ECO had not yet
taken effect on the net that failed), top-signoff-2 ended::

   SIGNOFF FAIL dpoa_top (not signed off): 27 passed; failed: electrical; open: ir

Its figures are listed in the following table
(``build/signoff/dpoa_top/report.json``).

========================================  ============================
Figure                                    top-signoff-2
========================================  ============================
setup slack, func, SS                     +30.7 ps
hold slack, func, SS / FF                 +37.5 / +9.4 ps
setup and hold, shift, SS / FF            +581.6 / +9.4 ps
clock skew / port skew (top registers)    43.3 ps / 14.1 ps
lines / branches covered                  99.9% / 99.7%
mutants caught, all / control             93.3% / 100%
DRC, LVS, router violations               pass, pass, 0
power (workload, SS)                      288.1 mW
static IR drop                            22.8% VDD, 20.4% VSS (open)
slew                                      ``_15318_/Y`` 320.7 ps on a 320 ps limit
========================================  ============================

The slew ECO of the first try ran ``repair_design`` with a 10% margin, which
reads wire load models in that session and passed ``cfg_data[10]``, a
broadcast net from the spine to all four partitions (39.4 fF). The ECO stage
now sizes up every driver whose extracted slew is over 288 ps from the
timer's own report: six ``INVx2`` drivers of the ``cfg_`` and ``sts_addr``
buses become ``INVx3``.

4 Third whole run
=================

With the six drivers sized up on the routed database (``route: 1 slew
violations after extraction, 6 drivers sized up``, then ``6_5_route_eco:
0 macro pins cut, 0 router violations``), top-signoff-3 ended::

   SIGNOFF OPEN dpoa_top (not signed off): 28 passed; open: ir

Setup slack is +30.2 ps at the slow corner and hold +9.4 ps at the fast
one; every other figure of top-signoff-2 stands, and the static drop is the
one item left, on the pending list. A short excerpt of the run's output is
kept in ``top-signoff-3.txt``.

5 Measurements across the levels
================================

On the final database of top-signoff-3, flat timing
(``scripts/flat_timing.sh``, both netlists with each level's SPEF) passed at
every corner and mode, with setup +16.0 ps at the slow corner (a
register-file read into a lane gearbox, as in the partition) and hold +5.6
ps at the fast corner (partition status into the spine station). The
partition alone had +12.8 ps, so flat timing lost 7.2 ps of hold at the
boundary. ``scripts/clock_tree.sh`` found every one of 8,225 clk sinks
between 450.0 and 512.9 ps at the slow corner, a spread of 62.9 ps, against
595 ps and 100 ps. The trunk reached the four partition pins at 168 to 172
ps, and the partition trees added 282 to 314 ps. The top's latest registers
(``u_cfg_engine.path_known``, 513 ps) lie above the plan's 500 ps window,
which the bars allow. The scan shift of all 19 chains, the four-state reset
simulation, the SLVT share (0% of 69,203 cells) and the floorplan check (15
of 15) passed on the same netlists and databases. The earlier final
databases gave the same figures within 0.4 ps.

6 Mutant survivors
==================

The mutants that the benches leave are listed in the following table, with
the reason that no test reaches them.

======  ==========  =======================================  ==============================================
Mutant  Level       Change                                   Reason
======  ==========  =======================================  ==============================================
7       top         ``!bypass[s]`` inverted in a stream      Only a word that reaches a full partition
                    buffer's drop condition                  buffer is dropped there, and the top's credit
                                                             model never lets a 129th word through; the
                                                             top's draw does not run the partition's own
                                                             bench, which overruns a full buffer
25      top         the drop condition stuck at 0            the same
22      partition   ``pending`` stuck at 1 at the MTP end    In function mode the pending table equals the
                                                             active one whenever ``pending`` is low, so no
                                                             port shows the change
98      partition   ``mtp_sequence[13]`` stuck at 0          It shows after 8,192 MTPs, about a million
                                                             edges
======  ==========  =======================================  ==============================================

