..
   ===========================================================================
   release-1.1.rst : clean runs of both grades for release 1.1
   ===========================================================================

=====================================================
release-1.1: clean runs of both grades, first attempt
=====================================================

1 Runs
======

Release 1.1 is to carry both speed grades from one commit, each signed off
by one uninterrupted ``make signoff`` from an empty ``build/``. The release
commit chosen is dc85e53. Its stage inputs for the 1.125 GHz grade are
those of closure-2: ``rtl/``, ``flow/lib/`` and the blocks' own flow files
are unchanged since commit 0610e57, the Makefile and scripts changed only
for the grade option and for measurements that no stage reads, and
``make -n views NUM_CORES=8`` expands every recipe as before. For grade
1250 they are those of g1250-16 (commit 3a44ff1); the commits after it add
only documents and the hold-cell measurement of Section 5.

Run rel11-1 was the first attempt. Two fresh clones of dc85e53, each with
``build/`` linked to an empty folder under ``/var/cache``, ran side by side
with 8 threads each on the 15 cores, both started at 06:31 UTC:

==========================================  ====================  ==================
Command                                     Clone                 State at the stop
==========================================  ====================  ==================
``make signoff NUM_CORES=8``                ``rel11/src1125``     top in repair
``make signoff GRADE=1250 NUM_CORES=8``     ``rel11/src1250``     top in repair
==========================================  ====================  ==================

Both partitions were built and their views written. Both tops finished
detailed route with 0 markers (3,176 s at 888.9 ps, 2,887 s at 800 ps,
against 1,077 s in closure-2) and were in the repair on extracted wires
when both runs were stopped because the build machine's time ran out. So rel11-1 is not a
clean run of either grade, and no level of it was signed off by a
recorded run. The next attempt starts again from an empty folder. CI run
ci-12 (Section 6) and one release run of the grade-1250 partition
(Section 4) ran beside them for part of the time.

2 Partitions
============

Both partitions came out equal to their references: the 1.125 GHz one to
closure-2 at every stage figure, the grade-1250 one to g1250-13 (whose
partition g1250-16 signed off) at its final figures. The stages are listed
in the following tables, with the time each took in rel11-1 and in
closure-2.

``dpoa_adapter`` (888.9 ps):

======================  ===========  =========  ==================  ==========  ==========  ==========
Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers     rel11-1     closure-2
======================  ===========  =========  ==================  ==========  ==========  ==========
synthesis to placement  --           --         --                  --          131 s       58 s
clock tree              +21.1 ps     +9.8 ps    267.8 to 296.6 ps   --          198 s       80 s
global route            +38.5 ps     +7.8 ps    301.6 to 343.0 ps   0 overflow  1,932 s     863 s
detailed route          --           --         --                  0           4,263 s     1,488 s
repair, full reroute    -0.5 ps [a]  +7.9 [a]   --                  0           3,752 s     1,321 s
ECO                     --           --         --                  0           1,223 s     527 s
final                   +21.7 ps     +12.1 ps   282.5 to 321.8 ps   0           246 s       77 s
======================  ===========  =========  ==================  ==========  ==========  ==========

[a] on extracted wires before the repair, as in closure-2.

The final partition has 13,158 cells, as in closure-2.

``dpoa_adapter_1250`` (800 ps):

======================  ===========  =========  ==================  ==========  ==========
Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers     rel11-1
======================  ===========  =========  ==================  ==========  ==========
synthesis to placement  --           --         --                  --          145 s
clock tree              +1.9 ps      +9.0 ps    259.5 to 312.4 ps   --          205 s
global route            +28.4 ps     +10.8 ps   283.6 to 318.6 ps   0 overflow  1,124 s
detailed route          --           --         --                  0           3,833 s
repair, full reroute    +18.5 [a]    +5.4 [a]   --                  0           4,279 s
ECO                     --           --         --                  0           1,408 s
final                   +16.1 ps     +10.6 ps   265.3 to 306.2 ps   0           186 s
======================  ===========  =========  ==================  ==========  ==========

The final partition has 12,713 cells, setup +16.1 ps and hold +10.6 ps,
the figures of g1250-5 and g1250-13 (``g1250.rst``, Sections 4 and 7).

3 Tops
======

Both tops were rebuilt on their own partition's views of rel11-1. Up to
global route they match their references exactly, as listed in the
following table.

==============================  ===========================  ===========================
Figure                          ``dpoa_top``                 ``dpoa_top_1250``
==============================  ===========================  ===========================
clock tree, setup / hold        -6.3 / +10.0 ps              -64.2 / +4.1 ps
clock tree, clk at SS           438.9 to 522.5 ps            450.5 to 478.7 ps
global route, setup / hold      +28.1 / +14.7 ps             +17.4 / -1.5 ps
global route, clk at SS         445.6 to 521.9 ps            489.3 to 522.3 ps
global route, cells             19,207                       19,523
overflow                        0                            0
reference                       closure-2, equal             g1250-14, equal
time, synthesis to placement    237 s (closure-2: 96 s)      --
time, clock tree                612 s (closure-2: 275 s)     640 s
time, global route              1,022 s (closure-2: 442 s)   1,193 s
==============================  ===========================  ===========================

The grade's global-route figures are those of g1250-14, whose top was
rebuilt from g1250-13's placement with the clock stage's routed offset
(``g1250.rst``, Section 10). rel11-1 is the first build of that flow from
an empty folder, and it reached the same database figures.

4 Release run of the grade-1250 partition
=========================================

``signoff run signoff/dpoa_adapter_1250.toml --release -j 3 --out
build/release/dpoa_adapter_1250`` ran on the partition of rel11-1 while the
tops were being built. It is the grade's first release run of any level.
It is not a release run of release 1.1, because its build's recorded runs
were never made.

It ran from 10:10 to 10:46 UTC and ended::

   PASS  slack        36 of 36 items passed, 670 s
   PASS  mutants      2 of 2 items passed, 2143 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=24.224 period_ns=0.8 setup_slack_ns=0.016069 hold_slack_ns=0.010618 ...
   SIGNOFF PASS dpoa_adapter_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compared the run's figures with g1250-16's rows in
``runs/signoff.csv`` and found all 16 within their tolerance. By the design
bench alone the partition leaves survivors 5, 23, 97, 98, 101 and 109, the
six of release 1.0's partition (``closure-2.rst``, Section 3), inside the
release bars.

5 Hold-repair cells in the partitions
=====================================

``make hold_cells`` (``scripts/hold_cells.sh`` and
``scripts/hold_paths.sh``) counted the cells that hold repair inserted in
each partition's final database of rel11-1, sorted by the interface their
paths start or end on. The top's half of the measurement failed as it
should, because no top of rel11-1 reached its final database::

   HOLDCELLS-ERROR cannot read .../build1125/dpoa_top/6_final.odb
   hold_paths: FAIL no samples from .../build1125/dpoa_top/6_final.odb

The partitions' groups are listed in the following table, with each
group's share of the partition's cells and cell area.

=================================  =====================  =====================
Group                              888.9 ps: cells,       800 ps: cells,
                                   cells / area share     cells / area share
=================================  =====================  =====================
scan input (SI)                    789, 6.0% / 3.3%       766, 6.0% / 3.2%
lanes                              639, 4.9% / 2.7%       230, 1.8% / 1.0%
spine inputs                       629, 4.8% / 2.6%       661, 5.2% / 2.8%
register bus                       364, 2.8% / 1.5%       244, 1.9% / 1.0%
SRAM inputs                        100, 0.8% / 0.4%       109, 0.9% / 0.5%
data (D), register to register     64, 0.5% / 0.3%        65, 0.5% / 0.3%
spine outputs                      28, 0.2% / 0.1%        12, 0.1% / 0.1%
scan ports                         21, 0.2% / 0.1%        16, 0.1% / 0.1%
resets                             4, 0.0% / 0.0%         5, 0.0% / 0.0%
all                                2,638 of 13,158,       2,108 of 12,713,
                                   20.0% / 11.0%          16.6% / 8.9%
=================================  =====================  =====================

``scripts/hold_paths.sh`` timed the worst hold path through the first 40
cells of each group in the flow's session (slow and fast corners loaded
together) and with the fast corner alone. Its means for the largest groups
are listed in the following table (ps, fast corner alone). The window is the
capture clock's offset after the launch, less the common-path credit, plus
10 ps of uncertainty and the check (the library's hold time, or the output's
minimum delay). ``own`` is the path's delay without its hold cells.

==================  ======  ======  ======  ======  ======  ======  ======
Group, grade        Offset  Credit  Check   Window  Own     Hold    Slack
                                                            cells
==================  ======  ======  ======  ======  ======  ======  ======
SI, 888.9 ps        32.5    -6.0    5.2     41.7    27.1    41.1    26.6
lanes, 888.9 ps     -4.3    0.0     66.1    71.8    50.4    112.4   91.0
spine in, 888.9 ps  23.3    0.0     4.9     38.2    2.1     74.3    38.2
SI, 800 ps          25.3    -2.8    5.1     37.7    30.6    37.3    30.2
lanes, 800 ps       -4.3    0.0     76.0    81.7    43.5    55.3    17.0
spine in, 800 ps    22.0    0.0     4.9     36.9    -1.1    70.5    32.5
==================  ======  ======  ======  ======  ======  ======  ======

What sets the largest groups:

* Scan input: a scan hop joins neighbour flops whose capture clock arrives
  25 to 33 ps after the launch clock on average, with only 3 to 6 ps of
  common path credited, so the 10 ps uncertainty and the offset outrun the
  short hop's own 27 to 31 ps.
* Lanes, 888.9 ps: in the flow's session the lanes' output minimum is the
  PHY capture offset at the slow corner's figure (116.0 ps against 66.1 ps
  with the fast corner alone), so repair adds about 110 ps of buffers and
  the paths keep 91 ps of hold slack at FF. Grade 1250 takes the fast
  corner's own figure once the tree is built (``g1250.rst``, Section 3),
  which leaves 230 lane cells and 17 ps of slack.
* Spine inputs: the input minimum is -15 ps at the instance's mean clock
  arrival, the capture registers sit 22 to 23 ps after that mean, and the
  port-to-register path has almost no delay of its own, so each input
  takes a chain of two or three buffers (629 cells on 265 ends at 888.9
  ps).

The register bus at 888.9 ps follows the lanes (an output minimum of 100.0
ps in the flow's session against 56.6 ps with the fast corner alone). The
measurement changes nothing in the flow.

6 CI
====

``.ci/run`` on a fresh clone of commit dc85e53 with an empty HOME, CI=true
and 4 threads (run ci-12), beside the two runs of Section 1, ended::

   ci: 14 passed, 0 failed

in 2,099 s (35 min), against 1,359 s for ci-11 on the same steps. The
top's function step took 586 s (312 s in closure-2's ci-8).

7 What failed or was not run
============================

* No clean run of either grade was completed, so release 1.1 was not cut:
  no recorded sign-off run, no release run of the four configurations (the
  one of Section 4 aside), no ``make measure``, no top hold cells, no views
  of the tops and no layout picture of a top were made from rel11-1.
* The machine of this attempt built each stage 2.2 to 2.9 times slower than
  closure-2's (Section 2: the partition's stages took 11,745 s against
  4,414 s), with the two runs side by side. At that rate closure-2's 2 h 40
  min becomes about 7 h for each grade, longer than the build machine
  was available for. A
  clean run of one grade fits only on a machine near closure-2's speed.
* The partitions' sign-off at both grades, flat timing, clock insertion and
  spread, budgets, SLVT share, scan shift and reset checks were not run on
  rel11-1.
