..
   ===========================================================================
   closure-4.rst : grade 1250's top, port-register tree and the link corner
   ===========================================================================

=====================================================================
closure-4: grade 1250's top with a balanced register tree
=====================================================================

1 Starting point
================

In run closure-3 the grade-1250 top, rebuilt from the RTL with the APB
reset change, ended ``SIGNOFF OPEN``: setup -7.3 ps on ``lnk_rx_valid`` to
``word_eop`` at SS, hold -6.5 ps on ``lnk_rx_sop`` to ``word_sop`` at FF,
and 52.4 ps of skew among the 160 port registers against 40 ps. Flat
timing (-8.3 ps) and the spread across both levels (121.3 ps, bar 100)
missed too (``runs/closure-3.rst``, Section 6).

A scratch session on closure-3's clock-stage database traced every port
register to its leaf and branch buffers. The tree builder had split the
north half of the register tree into four branches. Two of them,
``clkbuf_3_2_0`` and ``clkbuf_3_3_0``, drove the leaves of the north-west
link and configuration registers (x 52 to 120 um, y 139 to 151 um), but
had been legalized into the spine at (134, 93) and (134, 98), 55 um below
their leaves and up to 132 um from the farthest. Their sinks came 40 to
50 ps after the north-east branches' at the clock stage (mean 511.4 and
516.8 ps against 471.1 and 469.5 ps at SS, placement parasitics), and the
port registers on them set the skew. One register,
``u_credit_return.held[118]``, hung from a branch buffer with no leaf and
came 44 ps early, which set the tree's first arrival.

2 Changes
=========

Only grade 1250's own files changed (commit 71b2b33), so the 1.125 GHz
grade's stage stamps stand.

* ``flow/grade_1250/dpoa_top/clock.tcl`` is now the grade's whole clock
  stage. After the tree builder, a branch buffer that drives only leaf
  buffers, the farthest more than 40 um away, moves to the middle of its
  leaves. Then, over up to six rounds, any child of a branch buffer (a
  branch, a leaf, or a register hung on it directly) whose sinks come more
  than 12 ps before its latest sibling's gets a BUFx4 ahead of it. The
  root delay and the trunk follow as before.
* ``flow/grade_1250/dpoa_top/route.tcl`` is now the grade's own: the
  default grade's settings with a global-routing layer adjustment of 0.20
  in place of 0.25 (as in the partition) and a hold margin of 10 ps at
  global route in place of 15 ps (Section 3).

3 Runs on the way
=================

The runs are listed in the following table. Each started from closure-3's
placed database (its stamps were up to date), 8 threads unless stated.

=========  ===============================================  ===================================================
Run        Change                                           Result
=========  ===============================================  ===================================================
g1250-17   branch buffers of every level moved to their     clock stage: tree 468.9 to 486.6 ps (SS), setup
           loads, children balanced within 12 ps            -23.2 ps (inputs); global route: -29.7 ps routed,
                                                            -207.5 ps after its repair; 16 nets in detours of
                                                            50 to 104 um; stopped in detailed route
g1250-18   only buffers that drive leaves moved (the        clock stage: tree 448.8 to 468.9 ps, setup -36.7
           first-level buffer had landed at (122, 143),     ps (inputs), hold +2.2 ps (FF); global route:
           where the spine meets the north margin)          -30.6 ps routed, -570.2 ps after its repair; 82
                                                            nets in detours of up to 181 um; stopped in
                                                            detailed route
g1250-19   global route alone, in scratch folders, on       see below
           g1250-18's clock database
=========  ===============================================  ===================================================

The detours of g1250-17 and g1250-18 all lay in the north margin west of
the spine (x 100 to 132 um, y 136 to 153 um), beside the 180 router-link
ports, which enter within 18 um of the north edge (x 125.7 to 143.0 um).
A net there of two pins 11 um apart was routed 75 um down the spine and
back. The trials of g1250-19 were made with the flow's own
``route_global.tcl``, counting nets whose route spans more than twice
their pins' extent plus 30 um after each of its steps:

* closure-3's clock script, run again at 8 threads on the same placement,
  gave closure-3's global route exactly (-0.4 ps, no detour). The first
  global route of every trial, and of the 1.125 GHz top, needed extra
  iterations to clear overflow, so that corner is full at every grade.
* On g1250-18's clock database the detours appeared only after the
  timing repair's in-place reroute: none after the first route, after the
  root and trunk delays, or after the slew repair. A fresh global route on
  the repaired placement still left 7 detours (-175 ps).
* That repair added some 900 hold buffers, on paths 10 to 15 ps short of
  the 15 ps margin; 110 of them landed in the corner. A hold margin of
  10 ps cut them to about 230, but 43 nets still took detours (-631.9 ps).
* A layer adjustment of 0.15 with the 10 ps margin left no detour (setup
  +11.4 ps, hold +0.7 ps at FF). 0.20 with the 10 ps margin left none either
  (+20.1 ps, 7 threads), and the committed flow takes that.
* Freeing the HB delay cells (which the platform's dont-use list bars) was
  tried as a way to fewer hold cells: the clock stage's hold repair then
  inserted 6 buffers and left -28 ps at SS. It was dropped.

4 Run closure-4
===============

``make top GRADE=1250 NUM_CORES=8`` at commit 71b2b33 found every stage up
to the clock stage up to date (the clock stage's database is g1250-18's,
made by the same script) and ran the rest. ``make views GRADE=1250
NUM_CORES=8`` then wrote the mode constraints. The partition's sign-off
ran with ``signoff run signoff/dpoa_adapter_1250.toml --record -j 6``
beside the top's build, on the partition of closure-3, which did not
change. The top's sign-off ran with ``--record -j 12`` after the pending
rows were taken out, and the project scripts ran one by one with the
commands of ``make measure GRADE=1250``. These are run closure-4.

The top's stages are listed in the following table, against closure-3.

=======================  ========================  =========================  ==========================  ===========  ========
Stage                    Setup (SS)                Hold (FF)                  Clock tree (SS)             Markers      Time
=======================  ========================  =========================  ==========================  ===========  ========
clock tree               -36.7 ps (-16.2)          +2.2 ps (+0.9)             448.8 to 468.9 (418.0 to    --           298 s
                                                                              523.7)
global route             +20.1 ps (-0.4)           +0.6 ps (-8.6)             483.0 to 507.0 (424.2 to    0 overflow   467 s
                                                                              538.3)
detailed route           --                        --                         --                          0            1,804 s
repair                   -5.8 [a] (-22.4)          +2.5 [a] (-9.9)            --                          0            926 s
ECO                      --                        --                         --                          0            1,985 s
final                    +6.6 ps (-7.0)            +2.5 ps (-6.8)             464.3 to 493.7 (408.1 to    0            346 s
                                                                              526.2)
=======================  ========================  =========================  ==========================  ===========  ========

[a] on extracted wires before the repair.

The top has 18,725 cells (19,566 in closure-3), 978 of them SLVT. The
repair on extracted wires made 140 Vt steps (``140 cells made faster`` in
its log; a cell can take two), on paths to the link ingress (125), credit
return (14) and configuration engine (1) registers.

The top's sign-off run ended::

   SIGNOFF PASS dpoa_top_1250: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

with setup +6.9 ps (``lnk_rx_valid`` to ``word_hopid[3]``, SS) and hold
+2.4 ps (``lnk_rx_valid`` to ``word_valid``, FF). The port registers lie
within 12.4 ps of their mean at SS (bar 40; 52.4 ps in closure-3), 11.4 ps
at TT and 10.7 ps at FF, and none of the 160 is over. The clock's mean
arrival is 483.0 ps at SS, its clock-pin slew 38.4 ps at TT (bar 60). The
drop is 0.76% on VDD and 0.82% on VSS (bar 2%), power under the workload
101.3 mW, 28 of 30 mutants caught (survivors 7 and 25, as in
closure-3) and 20 of 20 control mutants, lines 99.9% and branches 99.7%.
DRC ran 258 rules with no marker, and the router left none.

The partition's run ended::

   SIGNOFF PASS dpoa_adapter_1250: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

with the figures of closure-3 (setup +16.1 ps, hold +10.6 ps); ``lock``
passed in both runs, since they ran in the working tree.

The first top run (same build, ``-j 8``) was stopped after its slack and
clock checks had passed but failed on the four rows of
``signoff/pending`` that no longer failed (``nothing fails under the
pending row``). The rows were taken out and the run was made again.

5 Project scripts
=================

The commands of ``make measure GRADE=1250``, run one by one on the build,
all passed (532 s):

=================================  ===============================================
Script                             Grade 1250 (closure-4)
=================================  ===============================================
flat timing                        PASS: setup +6.1 ps (``lnk_rx_valid`` to
                                   ``word_hopid[3]``), hold +9.9 ps (FF)
clock insertion and skew           PASS: latest 527.9 ps, spread 58.9 ps over
                                   8,225 sinks (bars 595 and 100)
partition budgets                  PASS: 0 of 136 rows over
floorplan                          PASS: 15 of 15
SLVT share                         PASS: 2,350 of 69,577 cells (3.38%); top 5.22%
scan shift                         PASS: 19 chains
four-state reset                   PASS
=================================  ===============================================

6 CI
====

``.ci/run`` on a fresh clone of commit 71b2b33, with an empty HOME and only
PATH, CI, PDK_ROOT, PDK, FLOW_HOME and PYTHON_EXE set, ended
``ci: 14 passed, 0 failed`` in 1,273 s with 4 threads, beside the top's
build (run ci-15). The same on commit 7b80376, which adds the records and
empties ``signoff/pending``, ended ``ci: 14 passed, 0 failed`` in 1,391 s
on an otherwise idle machine (run ci-16).

7 Not done
==========

* No release run (``signoff run --release``) was made, and grade 1250 has
  no release.
* The global-route trials of g1250-19 ran from scratch copies of the flow
  files; only the chosen settings were committed. The detour count is a
  scratch measure, not a project script.
* ``make measure GRADE=1250`` was once started with 6 threads, and its
  views step rebuilt the partition's stages from synthesis to the clock
  tree in the build folder, and had started its global route, before it
  was stopped; the partition's routed
  database, views and sign-off are closure-3's and were not touched. Those
  early stages now carry 6-thread stamps, so the next 8-thread ``make`` of
  the grade runs them again. The project scripts were therefore run by
  their own commands.
* The hold-cell measurement (``make hold_cells``) was not run.
