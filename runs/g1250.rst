..
   ===========================================================================
   g1250.rst : speed grade 1250, causes and attempts
   ===========================================================================

==========================================
g1250: speed grade 1250 (800 ps), attempts
==========================================

1 Runs
======

The grade builds with ``make ... GRADE=1250`` into ``build/grade_1250``
from ``flow/grade_1250``, beside the release. Its runs are named g1250-N.
Run g1250-0 is the release itself timed at 800 ps: the 1.125 GHz grade was
first rebuilt with ``make views NUM_CORES=8`` from a fresh clone of commit
9cfe4ef (whose stage inputs equal those of the release commit 0610e57),
and the rebuild came out equal to run closure-2 (13,158 and 19,208 cells,
setup +21.7 and +5.7 ps, hold +12.1 and +11.6 ps at FF).

2 The release at 800 ps (run g1250-0)
=====================================

The release's routed databases were timed with the grade's constraints by
sign-off's own timing check (``signoff run ... --only slack,clocks`` on a
copy of each grade configuration whose files name the release build) and
flat by ``scripts/flat_timing.sh --grade 1250`` on the release netlists and
parasitics. Its lines were::

   partition  fail setup/func/SS: -0.067163 ns, g_stream[2].u_fill.source_macro to g_lane[3].u_encoder.gearbox[30]; 166 of 3870 endpoints miss
   partition  fail output_setup/func/SS: -0.04635 ns, g_lane[0].u_encoder.symbols[13] to lane_sym[13]; 88 of 120 endpoints miss
   top        fail setup/func/SS: -0.083176 ns, u_credit_return.visit[0] to u_credit_return.visit_step[5]; 627 of 6528 endpoints miss
   top        fail output_setup/func/SS: -0.048733 ns, u_adapter0/lane_sym[13] to phy0_sym[13]; 336 of 388 endpoints miss
   flat_timing: FAIL, worst slack -83.2 ps (slow func setup)

Hold passed at both levels (+12.1 and +11.6 ps at FF), and so did the clock
checks. ``scripts/failing_paths.tcl`` grouped every failing endpoint by the
unit that launches and the unit that captures it. The groups and their
causes are listed in the following table.

=========  =====  ========  ===============================================  ================================
Level      Ends   WNS (ps)  Launch to capture                                Cause
=========  =====  ========  ===============================================  ================================
partition  66     -67.2     fill control to lane gearbox                     logic depth: the fill decision
                                                                             fans out to the slot select
partition  46     -62.4     register file read data to lane gearbox          register-file output: 240 ps
                                                                             clock to output, then the slot
                                                                             select and scrambler
partition  21     -60.5     reset register to lane gearbox                   fanout: four BUFx5 levels carry
                                                                             the synchronous reset to about
                                                                             150 loads
partition  11     -57.3     slot mapper to lane gearbox                      logic depth
partition  12     -46.7     partition input register to lane gearbox         bypass path, logic depth
partition  82     -46.3     lane output registers to lane pins               boundary: hold buffers for the
                                                                             PHY offset, taken at the slow
                                                                             corner's figure
partition  6      -28.7     input register to buffer occupancy               logic depth
partition  2      -37.1     reset register to clock gate enables             wire
partition  6      -9.5      ingress and configuration to spine outputs       boundary: hold buffers, as on
                                                                             the lanes
top        48     -83.2     credit return visit to its step flags            logic depth: 16 to 1 select,
                                                                             add and compare
top        142    -60.4     link input ports to link ingress registers       boundary: 400 ps budget plus
                                                                             the neighbour offset, with hold
                                                                             buffers on the pins
top        87     -56.0     HopID register to credit return                  logic depth and wire
top        345    -44.7     link ingress to the spine stations               wire along the spine
top        344    -48.7     partition lanes to PHY ports                     the partition's lane outputs
top        5      -40.7     configuration engine, link ingress internal      logic depth
=========  =====  ========  ===============================================  ================================

No path failed for want of clock: both trees met their bars at 800 ps as
at 888.9 ps. The worst paths of both levels are cones of ordinary logic
whose cells are RVT and LVT, and both levels' boundaries carried hold
buffers that had been inserted against the slow corner's offsets.

3 Attempts at the partition
===========================

Each lever was judged at the clock tree or global route, on the paths it
moved, before the next run. The runs are listed in the following table
(setup at SS and hold at FF, ps, in the flow's own analysis).

========  ==========================================  =================  ==================  =============================
Run       Change                                      After the tree     Global route        Result
========  ==========================================  =================  ==================  =============================
g1250-1   800 ps, SLVT for repair                     -26.3 / +6.3       --                  lanes over-padded for hold
g1250-2   lanes' hold at the fast corner's offset     +0.6 / +10.0       -128.0 [a]          DPL-0036 in repair_design
g1250-3   no BUFx16f at global route; register        +1.1 / +8.2        +5.2 / -13.0        hold repair held off by setup
          files' read clocks one tree level earlier                                          of scan hops and outputs
g1250-4   every output hold minimum at the fast       +7.5 / +8.9        -185.0 [a]          stopped: the gate balancing
          corner's figure, SI setup out of the flow                                          at global route undid the
                                                                                             early read clocks and the
                                                                                             tree came out 100 ps late
g1250-5   g1250-4 without the early read clocks       +1.9 / +9.0        +28.4 / +10.8       carried to the end
========  ==========================================  =================  ==================  =============================

[a] before the repair at global route, which did not complete.

The three causes fixed on the way were these.

- The partition's output minimum delays scale with the corner. The flow
  loads the slow and fast corners in one session, where the constraints
  took the slow corner's figure for both, so hold repair asked the fast
  corner for 25 to 40 ps more than sign-off does. On ``lane_sym[42]`` it
  added ten BUFx2 and cost 300 ps at the slow corner, and on
  ``sts_data[0]`` seven. The grade's sessions now take the fast corner's own
  figures once the tree is built, as the top has done since release 1.0.
- With ``scan_en`` free, the flow timed the SI pins at 800 ps, and hold
  repair, which keeps 50 ps of setup, then left the longer scan hops up to
  15.7 ps short. The flow now drops their setup check; sign-off times them
  in shift at 10 ns.
- ``repair_design`` on the global routes placed a BUFx16f
  (``wire4020``) on a register file's write data at the partition's
  north-east corner, where its own legalization failed (DPL-0036) whatever
  the displacement allowed. Repair at global route no longer uses BUFx16f.

Moving the register files' read clocks one level up the tree gave the read
data 25 to 40 ps, and global route before repair improved from -128.0 to
-106.4 ps in g1250-3. The flow's gate balancing at global route treats such
a branch as early and delays it again, and in g1250-4 the tree at global
route came out 100 ps late with hold at -122 ps, so the change was taken
out. It needs a balancing that knows the intended offset, which belongs in
the shared flow and would change the 1.125 GHz grade's stamps.

In g1250-5 the repair on extracted wires stopped at its first setup move
with::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1625/Y' and net 'net1624' at grid (47595, 30495): found route to 1 pins, expected 8

while setup stood at +18.5 ps and hold at +5.4 ps after extraction. The
grade now repairs setup there only below 15 ps; hold is repaired as before.
The stages after detailed route were then run by hand with the committed
scripts and the commands that make issues, into the same folder, so their
stamps were not written and ``make`` rebuilds them.

4 Partition result (run g1250-5)
================================

The partition's sign-off (``signoff run signoff/dpoa_adapter_1250.toml``,
not recorded) ended::

   PASS  slack        36 of 36 items passed, 411 s
   PASS  clocks       10 of 10 items passed, 458 s
   PASS  ir           2 of 2 items passed, 794 s
   PASS  drc          3 of 3 items passed, 854 s
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL dpoa_adapter_1250 (not signed off): 24 passed; failed: record; open: bench, coverage, mutants, gatesim

The open items are the released bench's ``test=reconfig`` run, which stops
itself at 0.8 ns (Section 6), and the checks that need every run to pass.
``record`` fails because no recorded run of the grade exists yet. The
partition's figures against the release are listed in the following table.

==================================  ====================  ====================
Figure                              release (888.9 ps)    g1250-5 (800 ps)
==================================  ====================  ====================
setup slack, SS                     +21.7 ps              +16.1 ps
hold slack, FF                      +12.1 ps              +10.6 ps
the release's layout at 800 ps      -67.2 ps              --
cells after layout                  13,158                12,713
SLVT cells                          0                     343 (2.7%)
clock arrival, SS, mean / skew      299.0 / 39.2 ps       281.9 / 40.8 ps
power under the workload, SS        23.6 mW               24.2 mW
static drop VDD / VSS               0.20% / 0.13%         0.23% / 0.14%
router markers                      0                     0
workload / latency                  143.98 Gb/s, 13       160 Gb/s, 13
==================================  ====================  ====================

No flop, clock buffer or clock gate took SLVT: the 343 SLVT cells are
logic gates and 34 data buffers on the lane, slot-select and occupancy
cones. The cell count fell because the output hold buffers were no longer
over-padded.

.. image:: dpoa_adapter_1250_routed.png

.. image:: ir_adapter_vdd_g1250-5.png

.. image:: ir_adapter_vss_g1250-5.png

5 Top, first attempt (run g1250-5)
==================================

The top was built with the grade's final partition views. Its netlist is
the release's (synthesis gave the same netlist at 800 ps at both levels).
Before it, the same flow had been tried on the release's partition views
in a scratch folder: after the repair at global route only link inputs
(-20 ps) and the partitions' lanes of those views missed, so the top went
on unchanged. The stages are listed in the following table (flow figures,
ps).

======================  ===========  =========  ==================  ==========
Stage                   Setup (SS)   Hold (FF)  Clock tree (SS)     Markers
======================  ===========  =========  ==================  ==========
clock tree              -56.7        +4.1       450.5 to 478.7      --
global route, repaired  -0.3         -1.4       486.9 to 520.2      0 overflow
detailed route          --           --         --                  0
after extraction        -13.2        +0.1       --                  --
======================  ===========  =========  ==================  ==========

The repair on extracted wires stopped at its first move with the same
fault as the partition's::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place1458/Y' and net 'net1457' at grid (98895, 151905): found route to 1 pins, expected 6

so no final top database exists. Sign-off's timing on the detailed-routed
database (``--only slack,clocks,electrical`` through a copy of the
configuration that names it) read::

   FAIL  slack        34 of 36 items passed, 55 s
        fail setup/func/SS: -0.007825 ns (at least 0), lnk_rx_data[62] to u_link_ingress.word_data[62]; 10 of 6528 endpoints miss
        fail output_setup/func/SS: -0.013223 ns (at least 0), u_credit_return.lnk_crd_count[1] to lnk_crd_count[1]; 2 of 388 endpoints miss
   PASS  electrical   13 of 13 items passed, 55 s
   PASS  clocks       16 of 16 items passed, 134 s

The credit-return cone (-83.2 ps on the release) and the spine met. The 12
misses are the router link's ports. On the inputs, the reference register
takes the late derate and the link register the early one with no common
path credited (about 47 ps at 465 ps of insertion), the neighbour offset
adds 130 ps, and four hold buffers sit on each pin, because the input
minimum of 0 ps is timed from the mean arrival and not from the router's
later clock. The ``lnk_crd_count`` outputs are launched from the credit
return in the channel and leave at the north edge.

The project's scripts on the detailed-routed top with the final partition
(netlist written without physical cells, parasitics by the flow's
extraction) gave::

   flat_timing: FAIL, worst slack -29.5 ps (slow func setup)
   clock_tree: PASS, clk at the slow corner over 8225 sinks: latest 507.2 ps (bar 595), spread 51.3 ps (bar 100)
   partition_budgets: 0 of 136 instance rows over budget, PASS
   SLVT_SHARE PASS (partition 2.70%, top 6.43%, total 3.73% of 70,427 cells)

Flat hold is -4.2 ps (``lnk_rx_valid`` to ``word_data[106]``), since the
top had no hold repair on extracted wires. Power, drop, DRC and LVS of the
grade's top were not run, because they need its final database.

.. image:: dpoa_top_1250_placed.png

6 Top, second and third attempts (runs g1250-6 to -13)
=====================================================

The top's misses in g1250-5 were read path by path with sign-off's
constraints at one corner at a time. Every failing link path carried hold
buffers that the routed layout no longer needed::

   lnk_crd_count[1]   setup SS -13.2 ps   hold FF +86.1 ps   4 hold buffers, 83 ps at FF
   word_data[62]      setup SS  -7.8 ps   hold FF +37.5 ps   3 hold buffers, 57 ps at FF

The buffers were inserted at the clock tree and at global route. There the
tree's mean arrival at FF was 274 ps, so the neighbour offset that the
output minimum delays take was 82 ps; routed, the tree arrives 15 to 23 ps
later and the offset is 67 ps. The repair margins (10 ps at the tree, 15
ps at global route) came on top. The grade's top therefore repairs on
extracted wires with a script of its own
(``flow/grade_1250/dpoa_top/route_repair.tcl``), in place of the shared one
that had stopped with RSZ-0074. The runs are listed in the following table.
Figures are sign-off's constraints timed one corner at a time on the
stage's database with the flow's extraction.

=========  ==============================================  ===========  =========  ===============================
Run        Change                                          Setup (SS)   Hold (FF)  Result
=========  ==============================================  ===========  =========  ===============================
g1250-6    remove hold buffers on paths below 30 ps of     -30.4        +3.8       67 removed; hold repair put 30
           setup while 10 ps of hold remains by estimate                           back, on routes read 35 ps short
g1250-7    removal only where 20 ps of hold remains        -0.6         +10.2      25 removed; two link inputs
                                                                                   still miss
g1250-8    the path's hold buffers take a faster Vt        +11.0        +0.2       hold repair could no longer
           where none can leave                                                    mend ``word_valid``
g1250-9    Vt step after hold repair                       --           --         segmentation fault
g1250-10   path ends taken by name before each search      +17.5        +9.1       the ECO's router stopped on
                                                                                   seven nets (DRT-0206)
g1250-11   no removal; hold buffers' Vt swapped after      -2.8         +9.9       clean run: 107 swaps, one link
           routing                                                                 input still misses
g1250-12   the path's other gates too, once its hold       +2.2         +9.9       met
           buffers are SLVT
g1250-13   clean run of the committed flow                 +2.2         +9.9       met; 126 swaps as in g1250-12
=========  ==============================================  ===========  =========  ===============================

Each removal was checked against the hold of its path at both corners,
from the path's own start: a search through the buffer's pin leaves the
pin in the timer's path filter, where it counts as constrained and the
buffer can no longer be removed (RSZ-0097). The router is not told of a
merge (GRT-0703 on the next estimate), so a sink of each merged net was
taken off and put back to mark it. In g1250-10 the stage itself routed
clean, but in the next stage's ECO the global router gave seven nets
guides that miss a pin, and detailed routing stopped::

   Error: net2411 1 pin not visited #guides = 37
   [ERROR DRT-0206] checkConnectivity error.

Four of the seven nets joined hold buffers whose Vt had been swapped in
the global router's session, one was merged, and two had not been touched.
g1250-11 therefore removes no buffer and swaps Vt only after detailed
routing, outside that session: a cell of another Vt has the same footprint
and pins in this library, so wires and guides stay as they are, and the
timer's hold check after each swap needs no new wires. ``repair_timing
-setup`` is not run there: on this database it stopped in rebuffering
(RSZ-0074) and, in a trial before g1250-6, with a segmentation fault in
buffer removal, whose slew estimate reads the loaded global routes. The
fault in g1250-9 was the script's own: a path end does not outlive the next
search.

7 Clean runs (g1250-11, g1250-13)
=================================

Run g1250-11 is ``make signoff GRADE=1250 NUM_CORES=8`` in a fresh clone
whose ``build/`` started empty. The stages were built by make in that one
folder in steps, as the top's repair changed: the partition from commit
f5c6cd9, the top to global route from c66749f and its detailed route from
cca4782, the repair of g1250-10 from 4df1e10, and the rest, with both
sign-off runs (``--record``) and the project's scripts, from d1bc987. No
stage input of the earlier steps changed in the later commits, and their
stamps reported them up to date. The partition came out equal to the hand
run g1250-5 (same stage metrics and end-point reports). Sign-off ended::

   SIGNOFF FAIL dpoa_adapter_1250 (not signed off): 23 passed; failed: record; open: bench, coverage, mutants, gatesim
   OPEN  slack        35 of 36 items passed, 64 s
        fail setup/func/SS: -0.003168 ns (at least 0), lnk_rx_data[72] to u_link_ingress.word_data[72]$_DFFE_PP_/D; 1 of 6528 endpoints miss
   SIGNOFF FAIL dpoa_top_1250 (not signed off): 22 passed; failed: record; open: bench, coverage, mutants, gatesim, slack, levels

``record`` failed at both levels only because the pending rows that said
no recorded run existed were still listed; they are removed. DRC, LVS,
routing, power, drop, clocks and electrical checks passed at both levels.
The project's scripts gave::

   flat_timing: FAIL, worst slack -4.0 ps (slow func setup)
   clock_tree: PASS, clk at the slow corner over 8225 sinks: latest 507.2 ps (bar 595), spread 50.5 ps (bar 100)
   partition_budgets: 0 of 136 instance rows over budget, PASS
   check_floorplan: 15 passed, 0 failed, 0 skipped
   SLVT_SHARE PASS (partition 2.70%, top 6.63%, total 3.79% of 70,431 cells)
   SCAN_SHIFT PASS (all 9393 scan flops known after the shift)
   RESET_XSIM PASS

In g1250-11 the Vt step took hold buffers only, and all four on
``word_data[72]`` were SLVT when it stopped. The committed flow lets it
then take the path's other gates (the port buffer ``input2309``, LVT to
SLVT, closed that path). Run g1250-12 is that flow, run by hand with 6
threads from the detailed-routed top of g1250-5, whose stage metrics equal
g1250-11's (stages 6_4 to the views, with the commands that make issues);
sign-off's timing (``--only
slack,clocks,electrical``, not recorded) and the project's scripts read::

   setup/func/SS  +1.7 ps (lnk_rx_data[1] to word_data[1]), hold/func/FF +9.9 ps (word_valid)
   flat_timing: PASS, worst slack 0.9 ps (slow func setup)
   clock_tree: PASS, latest 507.2 ps, spread 50.5 ps
   SLVT_SHARE PASS (top 6.72%, total 3.82% of 70,431 cells)

Run g1250-13 repeats ``make signoff GRADE=1250 NUM_CORES=8`` in the same
folder at commit bf0a9f1, which holds the committed flow; only the top's
stages from 6_4 on were rebuilt, the rest being up to date by their
stamps. It recorded both levels and ended::

   SIGNOFF OPEN dpoa_adapter_1250 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim
   PASS  slack        36 of 36 items passed, 51 s
   SIGNOFF OPEN dpoa_top_1250 (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, levels
   flat_timing: PASS, worst slack 0.9 ps (slow func setup)
   clock_tree: PASS, clk at the slow corner over 8225 sinks: latest 507.2 ps (bar 595), spread 50.5 ps (bar 100)
   partition_budgets: 0 of 136 instance rows over budget, PASS
   check_floorplan: 15 passed, 0 failed, 0 skipped
   SLVT_SHARE PASS (partition 2.70%, top 6.72%, total 3.82% of 70,431 cells)
   SCAN_SHIFT PASS
   RESET_XSIM PASS

Every item open at either level is the released bench's ``test=reconfig``
run at 0.8 ns and the checks that need it (Section 9). The top's setup is
+1.7 ps (``lnk_rx_data[1]`` to ``word_data[1]``) and its hold +9.9 ps at
FF (``word_valid``), equal to g1250-12.

The grade against the release is listed in the following table.

==================================  ====================  ====================  ====================
Figure                              release (888.9 ps)    g1250-11 (800 ps)     g1250-13 (800 ps)
==================================  ====================  ====================  ====================
setup, partition / top, SS          +21.7 / +5.7 ps       +16.1 / -3.2 ps       +16.1 / +1.7 ps
hold, partition / top, FF           +12.1 / +11.6 ps      +10.6 / +9.9 ps       +10.6 / +9.9 ps
flat setup / hold                   +5.7 / +11.6 ps       -4.0 / +6.0 ps        +0.9 / +6.0 ps
cells, 4 partitions and top         71,840                70,431                70,431
SLVT share, total                   0%                    3.79%                 3.82%
power under the workload, SS        98.3 mW               101.4 mW              101.4 mW
static drop VDD / VSS, top          0.74% / 1.15%         0.76% / 1.13%         0.76% / 1.13%
clock latest / spread, both levels  515.8 / 82.2 ps       507.2 / 50.5 ps       507.2 / 50.5 ps
==================================  ====================  ====================  ====================

CI (``.ci/run`` with an empty home) on a fresh clone of commit 13710cb
passed 13 steps and failed none in 20 minutes, with the grade's bench open
as listed (run ci-10).

The top's power is 96.9 mW of partitions and register files (four
partitions at 24.2 mW) and 4.5 mW of its own logic. Its drop stays under
the top's 2.0% share on the released grid, so the grid was not changed.

.. image:: dpoa_top_1250_routed.png

.. image:: ir_top_vdd_g1250-11.png

.. image:: ir_top_vss_g1250-11.png

8 Margins carried over from release 1.0
=======================================

The release's three thinnest figures read as follows in the grade.

==================================  =====================  ==========================
Figure                              release 1.0            grade 1250 (g1250-11)
==================================  =====================  ==========================
top setup, credit return            +5.7 ps at 888.9 ps    met at 800 ps; the top's
                                    (-83.2 ps at 800 ps)   worst is now the link ports
spine inputs' hold, shift, FF       0.4 ps over -15 ps     34.8 ps over (in_data[0]
                                                           of u_adapter2)
clock spread, both levels           82.2 ps                50.5 ps
==================================  =====================  ==========================

The credit-return cone met after the top's repair at the tree and global
route, which put 1,299 of the top's cells in SLVT (1,258 in g1250-5);
which of them lie in that cone was not counted. The spine inputs' hold
moved because the grade's partition sinks arrive earlier (281.9 ps mean
against 299.0) while the top's spine registers did not. The spread fell
because the top's flops came out at 474 to 507 ps and the partitions' at
457 to 502 ps, where the release's earliest top flops (the spine stations'
inputs) stood at 434 ps. The thinnest partition budget is now the scan
inputs' hold at FF in function mode, 13.5 ps over its -15 ps.

9 Testbench step at every period (run tb-reconfig-1)
====================================================

9.1 Cause
---------

In ``run_reconfig`` path 0 is disabled under traffic with words buffered and
then re-enabled while its words are still buffered. The re-enable must be
refused with rule 6. The bench predicts that refusal in ``held_state``, which
expected words held only from a fixed bound of 40 pending words with at most
16 slots. Between the disable and the re-enable, path 0 drains during APB
accesses whose length is fixed in pclk cycles, so a faster clk drains more
words before the prediction. At ``+period_ns=0.8`` the run reached the
prediction with 39 pending words and stopped with "bench cannot tell". The
design held the words in every run (27 of them were still counted in the
design when its check ran in a traced scratch run).

Once that prediction passed, a second step failed at 0.8 ns. The drain loop
after the refused re-enable ("path 0 does not drain after its disable")
waited for the path's expect queue to empty. A word accepted while path 0
was disabling is optional, and the design drops it if the path table changed
first. Such a word never leaves the queue, so the loop ran into its limit of
4,000 edges. Whether a word falls into that window depends on the clk period
(at 0.8 ns one word, accepted at edge 2020, stayed).

9.2 Fix
-------

The prediction now bounds the words that can leave between the prediction and
the engine's check of the apply. The window is the scoreboard's lag behind the
take (12 edges), the CONTROL write with a previous acknowledge still falling
(4 pclk cycles, converted at the run's ``clk_period``) and the request
crossing and check (6 edges). An MTP lasts at least 105 edges, so the window
meets at most ``window / 105 + 2`` MTPs, and each MTP takes at most the
stream's slot count, where the largest count in the table on the lanes and in
the queued tables is used. Words held is predicted only when more words are
pending than that bound. Otherwise the bench still stops with "bench cannot
tell". From 0.75 to 1.0 ns the window stays under one MTP, so the bound is
twice the slot count.

The scenario also leaves a margin. Path 0 drains on 8 slots instead of 15,
so the bound is 16 words and path 0 holds 53 to 73 pending words at the
prediction over the periods tried. Two display lines show the pending words
with the bound and the refusal.

The drain loop now counts an optional word as gone once its stream has sent
fill in a slot that the word could have taken (a take at least three edges
after its acceptance), because a kept word is never held back from such a
slot. The fill take of every stream is recorded for this.

The first sign-off runs of this fix left mutant 98 of the top
(``rtl/cfg_engine.sv:243``, the busy flop's reset value inverted) as a new
survivor at 0.8 ns. The release bench had caught it at 0.8889 ns in
``test=reconfig``, whose timing the mutant shifts, and no check of the bench
looked at ``busy`` itself. The mutant inverts the input of the busy flop, so
``GLOBAL_STATUS.busy`` reads high with no command in flight (seen on a scratch
copy of ``rtl/cfg_engine.sv`` with the same change). ``run_apb_reset`` now reads ``GLOBAL_STATUS`` eight times while no
command is in flight and expects ``busy``, ``core_reset`` and
``resend_pending`` low (the interface notes, Section 3.2). The second
sign-off runs show mutant 98 caught by ``test=apb_reset``.

9.3 Log lines of test=reconfig
------------------------------

Before (the bench of commit a196a94)::

   0.8 ns     ERROR edge 2391 (1912710): bench cannot tell whether adapter 0's paths hold words
              BENCH FAIL bench cannot tell whether adapter 0's paths hold words
   0.8889 ns  SUMMARY reconfig: 3002 data words and 17657 fill words checked in 11399 edges
              BENCH PASS

After (the edited bench)::

   0.8 ns     path 0 re-enabled with 61 words pending, at most 16 can leave before the check
              re-enable of path 0 refused with rule 6
              SUMMARY reconfig: 3444 data words and 16539 fill words checked in 11389 edges
              BENCH PASS
   0.8889 ns  path 0 re-enabled with 73 words pending, at most 16 can leave before the check
              re-enable of path 0 refused with rule 6
              SUMMARY reconfig: 3418 data words and 15872 fill words checked in 11028 edges
              BENCH PASS

At 0.75, 0.8, 0.8889 and 1.0 ns every other run of the design bench printed
the same ``SUMMARY`` and ``FIGURE`` lines before and after the change, except
``test=apb_reset``, whose eight added reads shift its traffic (1,875 data
words against 1,713 at 0.8 ns). Every run passed.

9.4 Probe at 0.75 and 1.0 ns
----------------------------

The benches were built with Verilator 5.046 (``--binary --timing``, the
sign-off tool's warning and x-initial options, ``-O1``) and run on the RTL
from the project's root with ``+verilator+seed+1`` and ``+period_ns`` last.

========================================  ===========  ===========  ==============================
Run                                       0.75 ns      1.0 ns       Note
========================================  ===========  ===========  ==============================
design bench, test=workload               BENCH PASS   BENCH PASS   170.67 / 128.00 Gb/s
design bench, test=latency                BENCH PASS   BENCH PASS   13 cycles at both
design bench, test=idle                   BENCH PASS   BENCH PASS
design bench, test=core_reset             BENCH PASS   BENCH PASS
design bench, test=apb_reset              BENCH PASS   BENCH PASS
design bench, test=reconfig               BENCH PASS   BENCH PASS   53 / 70 words pending, bound 16
design bench, test=errors                 BENCH PASS   BENCH PASS
design bench, test=full                   BENCH PASS   BENCH PASS
design bench, test=random seed 1          BENCH PASS   BENCH PASS
design bench, test=random seed 2          BENCH PASS   BENCH PASS
design bench, test=random seed 3          BENCH PASS   BENCH PASS
register-file checks, test=workload       BENCH PASS   BENCH PASS   top's extra bench
register-file checks, test=random seed 2  BENCH PASS   BENCH PASS   top's extra bench
adapter_tb, test=full                     BENCH PASS   BENCH PASS   partition bench
adapter_tb, test=short_reset              BENCH PASS   BENCH PASS   partition bench
adapter_tb, test=scan_edge                BENCH PASS   BENCH PASS   partition bench
adapter_tb, test=long_sequence            BENCH PASS   BENCH PASS   partition bench
========================================  ===========  ===========  ==============================

No run failed, so no further step was changed. The steps below rest on the
ratio of pclk, or of fixed delays in ns, to the clk period. Line numbers are
those of the edited ``tb/dpoa_top_tb.sv``.

===========  ===========  ====================================================================
Test         Lines        Dependence
===========  ===========  ====================================================================
reconfig     476, 1917    the re-enable's prediction, now derived from ``clk_period``
core_reset   1764, 2295   the apply started at slot 2 must still wait for slot 63 when the
                          reset, fixed at 30 ns after the request, arrives
core_reset   1768, 1775   the reset, held 60 clk edges, must outlast the abort of the waiting
                          status read on the pclk side
apb_reset    1833, 2308   the APB reset, 4 ns after the CONTROL write and held 6 pclk edges,
                          must meet the re-apply while the engine still runs it
apb_reset    1859         the new busy check catches mutant 98 only where clk and pclk edges
                          do not keep one phase (caught at 0.75, 0.8 and 0.8889 ns)
===========  ===========  ====================================================================

The last row was seen with a scratch copy of ``rtl/cfg_engine.sv`` that
inverts the busy flop's input as mutant 98 does. The check failed it at 0.75,
0.8 and 0.8889 ns. At 1.0 ns (exactly 10 clk edges a pclk cycle) the check
passed it, and ``test=core_reset`` stopped at the watchdog instead.

9.5 Forced failure
------------------

A scratch copy of the edited bench waits 750 clk edges before the re-enable,
so path 0 drains to fewer pending words than the bound. The patch is::

   --- tb/dpoa_top_tb.sv
   +++ forced/dpoa_top_tb.sv
   @@ -1914,6 +1914,7 @@

        // Re-enable while its words are still buffered, then once drained
        set_path(0, 1'b1, standard_hopid(0));
   +    repeat (750) @(negedge clk);
        write_registers(0);
        $display("path 0 re-enabled with %0d words pending, at most %0d can leave before the check",
                 pending_words(0), leave_bound(slots_in_force(0)));

It was built as in Section 9.4 in a scratch folder and run from the
project's root with::

   obj/bench +verilator+seed+1 +test=reconfig +period_ns=0.8

The output was::

   path 0 re-enabled with 10 words pending, at most 16 can leave before the check
   ERROR edge 3266 (2612710): bench cannot tell whether adapter 0's paths hold words
   BENCH FAIL bench cannot tell whether adapter 0's paths hold words

At 0.8889 ns the same copy found 17 pending words against the bound of 16 and
the design refused the re-enable with rule 6.

9.6 Sign-off runs
-----------------

The bench changes are in commits b147202 (prediction, drain and scenario)
and 3a44ff1 (busy check), 66 lines added and 6 removed against a196a94.
``signoff/pending`` holds no row. Each run was ``signoff run signoff/<CFG>.toml --only
bench,coverage,mutants,gatesim`` with its own ``--out`` folder on the final
bench (run tb-reconfig-1), with ``-j 2`` for the two grade-1250 runs (started together) and
``-j 3`` for the other two. The times are the seconds after the start at
which each check ended, as printed.

==================  =============  ==============  ==============  ==============  =================================
Configuration       bench          coverage        gatesim         mutants         Verdict
==================  =============  ==============  ==============  ==============  =================================
dpoa_adapter        14 of 14,      3 of 3, 741 s   22 of 22,       2 of 2, 974 s   SIGNOFF PARTIAL, 4 passed
                    711 s                          948 s
dpoa_top            15 of 15,      3 of 3,         22 of 22,       2 of 2,         SIGNOFF PARTIAL, 4 passed
                    1381 s         1384 s          1411 s          1532 s
dpoa_adapter_1250   14 of 14,      3 of 3, 808 s   22 of 22,       2 of 2, 881 s   SIGNOFF PARTIAL, 4 passed
                    560 s                          843 s
dpoa_top_1250       15 of 15,      3 of 3,         22 of 22,       2 of 2,         SIGNOFF PARTIAL, 4 passed
                    1091 s         1098 s          1319 s          1467 s
==================  =============  ==============  ==============  ==============  =================================

Coverage was 100% of lines and branches at the partition and 99.9% and 99.7%
at the top, at both grades. The partition's draws caught 30 of 30 and 20 of
20 at both grades. The top's draws caught 28 of 30 and 20 of 20 at both
grades, with survivors 7 and 25 (the drop of a word that arrives at a full
partition buffer), which closure-1 shows cannot be reached through the top.
Mutant 98 was caught by ``test=apb_reset`` at both grades. The bench runs
took 1.76 s and 1.74 s of simulation together at 0.8889 ns (partition, top)
and 1.42 s and 1.51 s at 0.8 ns, against the 40 s allowed.

9.7 What was not run
--------------------

Only the checks named in Section 6 were run. ``lock`` and every layout,
timing and release check were not run in these runs (the sign-off runs of
Section 11 ran them for grade 1250, and ``signoff lock`` gave LOCK PASS).
Gate-level simulation
used the netlists present under ``build/`` and rebuilt nothing. The probe
ran only on the RTL.

10 Link hold at its cause (run g1250-14)
=======================================

The top's hold buffers on router-link paths were counted in each stage's
database of g1250-13 and timed per port with the flow's own sessions
(both corners, the stage's parasitics) and, on the final database, with
sign-off's constraints one corner at a time on the flow's extraction. A
hold buffer is an instance that hold repair named ``hold<N>``; a link path
is the combinational cone behind a link output port or ahead of a link
input port. The figures of g1250-13 were::

   stage        link-input cones   link-output cones   hold buffers in all
   clock tree   505                51                  1,773
   global route 526                51                  2,538
   final        530                51                  2,542

   link outputs, hold at FF (worst / mean): clock tree +10.9 / +26.1 ps, final +22.9 / +45.0 ps
   link inputs, hold at FF per port (worst / mean): clock tree +4.1 / +27.3 ps, final +9.9 / +22.9 ps

Every link hold buffer was placed at the clock stage; global route added 21
on inputs and none on outputs. The two kinds of port differ. The outputs'
minimum delays take the neighbour offset from the fast corner's mean
arrival, which the clock stage reads on the unrouted tree (274.4 ps
against 289.3 ps routed), so their offset was 82.6 ps where routing gives
67.7 ps, and the outputs kept 45 ps of hold on average once routed. The
inputs' minimum of 0 ps counts from a reference register with the early
derate and no common path credited, which the clock stage's estimate
already times within 5 ps of the routed figure. Their hold buffers are
needed by routing too, and 117 of g1250-13's 126 Vt swaps went to them.

Of the two routes, the fast arrival with the routed offset was chosen.
Leaving link-port hold to the repair on extracted wires would move some 500
input buffers, which routing needs anyway, into the post-route ECO, where
the removal trials of g1250-6 to -10 had broken routing. The clock stage
now names the routed tree offset that global route applies (25 ps at the
slow corner), and the top's constraints add it, scaled to the fast corner,
to the arrival of the output hold minima in that stage
(``flow/grade_1250/dpoa_top/clock.tcl``, ``constraints.sdc``; description
in the constraints document, Section 8). The placement and all earlier
stages came out identical (``5_place_detail.odb`` equal byte for byte).
Run g1250-14 rebuilt the top from that database with 8 threads in a copy
of g1250-13's build. The results are listed in the following table.

=========================================  ==================  ==================
Figure                                     g1250-13            g1250-14
=========================================  ==================  ==================
link-output hold buffers, clock tree       51                  26
link-input hold buffers, clock tree        505                 505
global route, setup SS / hold FF (flow)    -0.3 / -1.4 ps      +17.4 / -1.5 ps
global route, link inputs' setup, worst    +16.3 ps            +27.0 ps
global route, link outputs' setup, worst   -0.3 ps             +44.8 ps
global route, link outputs' hold FF        +34.2 ps            +28.0 ps
link hold buffers, final (in / out)        530 / 51            523 / 26
Vt swaps after routing                     126                 69
top setup SS / hold FF (sign-off)          +1.7 / +9.9 ps      +5.7 / +10.7 ps
top output setup SS / hold FF (sign-off)   +30.5 / +22.9 ps    +43.8 / +15.6 ps
flat setup / hold                          +0.9 / +6.0 ps      +4.2 / +6.1 ps
top cells                                  19,579              19,531
SLVT share, top / total                    6.72% / 3.82%       6.71% / 3.81%
=========================================  ==================  ==================

The change is adopted: every figure of the adoption rule is met (top setup
and flat setup no thinner, flat hold no thinner, fewer swaps). All 69
swaps are on link inputs; the Vt step stays as the last repair on what the
inputs leave. Sign-off's timing (``--only slack``) read::

   setup/func/SS 0.005657 ns (at least 0), lnk_rx_valid to u_link_ingress.word_data[55]$_DFFE_PP_/D
   hold/func/FF 0.010665 ns (at least 0), lnk_rx_valid to u_link_ingress.word_data[6]$_DFFE_PP_/D
   output_hold/func/FF 0.015609 ns (at least 0), u_credit_return.lnk_crd_hopid[7]$_SDFF_PN0_/QN to lnk_crd_hopid[7]

and ``--only clocks,electrical`` passed 16 and 13 items. Flat timing
(``make flat_timing GRADE=1250``) read::

   flat_timing: PASS, worst slack 4.2 ps (slow func setup), 44 s
   fast  func  hold  1       6.1  lnk_rx_valid -> u_link_ingress.word_data[6]$_DFFE_PP_/D

The inputs' hold buffers and their Vt swaps remain. They follow from the
input minimum of 0 ps at the mean arrival, which this attempt leaves as it
is. In the 1.125 GHz grade the cause is not seen: its global route could
not move the tree to the routed offset (475.5 ps against 485 ps planned),
and the routed tree arrives at FF no later than the clock stage's (280.4
ps at the tree, 278.5 ps routed, release rebuild), with 14 hold buffers on
link outputs. Nothing was changed there, and ``make -n views NUM_CORES=8``
expands its recipes identically before and after the change.

11 Sign-off on the working build (runs g1250-15, g1250-16)
=========================================================

The working build is g1250-14's: the partition and the top's stages up to
placement come from the clean run g1250-13 (fresh clone, commit bf0a9f1),
and the top from its clock tree on was rebuilt with the adopted flow
(Section 10). Both runs are ``make signoff GRADE=1250 NUM_CORES=8`` in
that folder, recorded, with every project script, and every stage was
reported up to date by its stamp. Run g1250-15 (commit b147202, the first
bench change) ended ``SIGNOFF PASS`` at both levels, but left the top's
mutant 98 alive::

   note: survivor 98 (control): rtl/cfg_engine.sv:243: the value after 'if (!rst_n) begin' inverted, in the logic of u_cfg_engine.command_busy

The busy check of Section 9.2 followed, and run g1250-16 repeated the
command at commit 3a44ff1. It ended::

   SIGNOFF PASS dpoa_adapter_1250: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dpoa_top_1250: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   flat_timing: PASS, worst slack 4.2 ps (slow func setup)
   clock_tree: PASS, clk at the slow corner over 8225 sinks: latest 511.5 ps (bar 595), spread 52.8 ps (bar 100)
   partition_budgets: 0 of 136 instance rows over budget, PASS
   check_floorplan: 15 passed, 0 failed, 0 skipped
   SLVT_SHARE PASS (partition 2.70%, top 6.71%, total 3.81% of 70,383 cells)
   SCAN_SHIFT PASS
   RESET_XSIM PASS

``lock`` is not applicable in the build's folder, which has no locked copy
beside it; ``signoff lock`` in the working tree gave LOCK PASS. The top's
mutants caught 28 of 30 and 20 of 20, with survivors 7 and 25 as in the
release (Section 9.6). The figures of the grade against the release and
against g1250-13 are listed in the following table.

==================================  ====================  ====================  ====================
Figure                              release (888.9 ps)    g1250-13 (800 ps)     g1250-16 (800 ps)
==================================  ====================  ====================  ====================
verdict, partition / top            PASS / PASS           OPEN / OPEN           PASS / PASS
setup, partition / top, SS          +21.7 / +5.7 ps       +16.1 / +1.7 ps       +16.1 / +5.7 ps
hold, partition / top, FF           +12.1 / +11.6 ps      +10.6 / +9.9 ps       +10.6 / +10.7 ps
flat setup / hold                   +5.7 / +11.6 ps       +0.9 / +6.0 ps        +4.2 / +6.1 ps
cells, 4 partitions and top         71,840                70,431                70,383
SLVT share, total                   0%                    3.82%                 3.81%
power under the workload, SS        98.3 mW               101.4 mW              101.4 mW
static drop VDD / VSS, top          0.74% / 1.15%         0.76% / 1.13%         0.76% / 1.07%
clock latest / spread, both levels  515.8 / 82.2 ps       507.2 / 50.5 ps       511.5 / 52.8 ps
coverage lines / branches, top      99.9% / 99.7%         not judged            99.9% / 99.7%
==================================  ====================  ====================  ====================

This is not a clean run: the build's stages were made in steps, and no
release run was made.

CI (``.ci/run`` with an empty home) on a fresh clone of commit 82af153
passed 14 steps and failed none in 1,359 s (run ci-11).

.. image:: dpoa_top_1250_routed_g1250-16.png

12 What failed or was not run
=============================

* The grade is signed off only on the working build of Section 11. One
  ``make signoff`` from an empty folder at the final commit has not been
  made, and no release 1.1 has been cut.
* Margins stay thin on the router-link inputs: top setup +5.7 ps, flat
  hold +6.1 ps at FF. Their hold buffers follow from the input minimum of
  0 ps at the mean arrival with the early derate on the reference register,
  and 69 cells on those paths still take a faster Vt after routing.
* The top's repair on extracted wires runs no ``repair_timing -setup``
  (RSZ-0074 and a segmentation fault on this database, Section 6).
* Bench steps that rest on the ratio of pclk to clk remain in
  ``test=core_reset`` and ``test=apb_reset`` (Section 9.4). They pass from
  0.75 to 1.0 ns; the busy check catches mutant 98 at 0.75, 0.8 and 0.8889
  ns but not at 1.0 ns, where the two clocks keep one phase.
* The early read clocks for the register files (g1250-3, -4) were taken
  out, not solved.
