..
   ===========================================================================
   constraints.rst : clock, port budget and exception derivation
   ===========================================================================

==============================
UGLICH-DPOA timing constraints
==============================

1 Clocks and modes
==================

Both levels are timed in two modes. Each mode file sets ``timing_mode`` and
its case analysis, and the common constraints file of the level follows it.
The flow reads the common file alone, with ``scan_en`` and ``test_mode``
free, so that the shift paths are repaired for hold together with the
functional paths. Times in the SDC are in ps and capacitance in fF.

The clocks and case values of each mode are listed in the following table.

=====  ========  =========  ============  ============  ==========================
Mode   clk       pclk       ``scan_en``   test_mode     Relation
=====  ========  =========  ============  ============  ==========================
func   888.9 ps  10 ns      0             0             asynchronous
shift  10 ns     10 ns      1             1             chains never mix clocks
=====  ========  =========  ============  ============  ==========================

Every clock carries 27 ps of setup and 10 ps of hold uncertainty. Cell and
net delays are derated by 5% early and late. The register file
``fakeregfile_128x64`` has a typical view only, so its cell delays are
derated by 10% inside the partition. The top has no register file of its
own. The top reads a timing view of the routed partition for each corner,
each written in a session with that corner alone, so the partition's arcs
carry no derate beyond the 5%. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

2 Neighbour clock offset
========================

Port budgets count from the mean clock arrival at the registers of the
level, while the router core and the PHY adapters are clocked 595 ps after
the source at the slow corner. The difference is added to the maximum delay
of every clk input and subtracted from the minimum delay of every clk output.
Output hold is therefore repaired against the neighbours' clock. The offset
is never taken below 0, so it can only tighten a budget.

Sign-off reads each corner in a session of its own, so the insertion is
scaled by a stated ratio per corner role. The ratios come from a chain of
``BUFx12f_ASAP7_75t_R`` stages with 12 fF loads, which takes 270.7 ps at SS,
184.2 ps at TT and 135.5 ps at FF (0.68 and 0.50 of the slow figure). About a
sixth of a clock stage is wire RC, which does not scale with the corner, so
the ratios are rounded up as given in the following table. A larger ratio
only costs hold buffers.

=========  =====  ==========================  ============================
Role       Ratio  Top insertion (595 ps)      Lane insertion (415 ps)
=========  =====  ==========================  ============================
slow       1.00   595 ps                      415 ps
typical    0.75   446 ps                      311 ps
fast       0.60   357 ps                      249 ps
=========  =====  ==========================  ============================

The role comes from ``SIGNOFF_ROLE``, and an unknown role stops the read.
A flow session with several corners loaded takes the mean arrival of the
corner named ``slow`` and the slow ratio, which is the larger offset, for
the input maximum delays. Output hold binds at the fast corner, so the top's
output minimum delays in such a session after the tree take the fast
corner's own offset (357 ps less the fast mean arrival). With the slow
offset, 55 ps larger, hold repair at the fast corner put nine buffers on
``lnk_crd_count`` and left its setup 43 ps short at the slow corner (run
top-signoff-1). Sign-off reads one corner a session and is not affected.

Before the clock tree exists the clocks are ideal and would put every
register at 0. The planned insertion of the specification is therefore set
as ideal clock latency on ``clk`` and taken as the mean arrival. The planned
figures are listed in the following table, at the slow corner.

=================================  ===========  ===========================
Point                              Latency      Set on
=================================  ===========  ===========================
top flops                          460 ps       ``clk`` at the top
partition clock pins (trunk)       180 ps       ``u_adapter*/clk``
partition flops, from its pin      280 ps       ``clk`` in the partition
=================================  ===========  ===========================

The partition views are written before the partition's tree, so their arcs
already hold the 280 ps. The top therefore gives the partition pins only
the trunk, and the partition flops sit at 460 ps like the top's own. A pin
latency would also hold those pins ideal after the tree is built, so the
top removes it once ``::clock_tree_built`` is 1. The latency on the clock
itself needs no removal, because a propagated clock ignores it. Ideal
latency moves the launch and the capture of every port path alike, so only
the offset changes. It is 595 - 460 = 135 ps at the top and 415 - 280 =
135 ps on the lanes.

After the tree the flow sets ``::clock_tree_built`` and reads the file
again, so the offset follows the measured arrival. Sign-off always reads
with ``::clock_tree_built`` set. Its early run has ideal clocks at 0 and no
planned latency, so it sees the full insertion, which only widens the
delays that its checks compare with the limits. The offset that each stage
sees is listed in the following table, at the slow corner.

=====================================  ==========================  ==========  ==========
Stage                                  Mean arrival                Top *d*     Lane *e*
=====================================  ==========================  ==========  ==========
flow, floorplan to placement, views    planned, 460 ps and 280 ps  135 ps      135 ps
flow, after the tree                   measured                    595 - mean  415 - mean
sign-off, early run                    0                           595 ps      415 ps
sign-off, whole run                    measured, each corner       595 - mean  415 - mean
=====================================  ==========================  ==========  ==========

3 Top-level port budgets
========================

The budgets of ``dpoa_top`` are listed in the following table. Delays are
relative to the mean arrival of the port's clock, and *d* is the offset of
Section 2.

===================================  =====  ===================  ===================
Ports                                Clock  func (max / min)     shift (max / min)
===================================  =====  ===================  ===================
lnk_* inputs                         clk    400 + d / 0          5000 + d / 0
lnk_* outputs                        clk    400 / -d             5000 / -d
phy*                                 clk    360 / -d             5000 / -d
scan_en, test_mode, scan_in[17:0]    clk    400 + d / 0          5000 + d / 0
scan_out[17:0]                       clk    400 / -d             5000 / -d
apb_* inputs and outputs             pclk   5000 / 0             5000 / 0
scan_in[18], scan_out[18]            pclk   400 / 0              5000 / 0
rst_n, presetn                       none   bounded, Section 5   bounded, Section 5
===================================  =====  ===================  ===================

4 Partition port budgets
========================

4.1 Registered boundary
-----------------------

Every spine-facing port of ``dpoa_adapter`` is registered on both sides of
the boundary. Sign-off derates the data path by 5%, so each side's share
is given both as timed delay, which includes that derate, and as library
delay. The derivation is given in the following table.

==================================================  =======
Item                                                Value
==================================================  =======
period less setup uncertainty (888.9 - 27)          862 ps
clock spread between the two registers              80 ps
derate on the unshared clock paths                  44 ps
timed data path, both sides                         738 ps
timed share of one side (738 / 2)                   369 ps
library delay of one side (369 / 1.05)              351 ps
port delay (369 + 62)                               431 ps
==================================================  =======

Each level sees its own half of the spread and clock derate (62 ps) in its
own timing, and the timer applies the data path derate to its own logic.
The port delay is not derated, so it carries the other side's timed share
and its half of the spread and derate. The partition then keeps 862 - 431 -
62 = 369 ps of timed delay, which is the 351 ps of logic and wire that the
specification gives each side.

The spine registers and the partition registers are balanced to the same
arrival (180 ps of trunk and 280 ps of partition tree against the top's
460 ps), so these ports carry no offset.

4.2 Lanes
---------

``lane_sym`` and ``lane_valid`` leave the partition for the top's ``phy*``
ports through a short top wire and a port buffer. Their delay is the top's
360 ps budget plus 40 ps for that wire and buffer, which includes 9 ps of
late derate on the 180 ps trunk. Lane hold is set against the PHY clock seen
from the partition's clock pin, 595 - 180 = 415 ps at the slow corner. The
lane offset *e* is that figure scaled by the ratio of Section 2, less the
partition's own mean arrival (Section 2). The hold buffers therefore sit
inside the partition, next to the lane registers.

4.3 Scan ports
--------------

``scan_en``, ``scan_in`` and ``scan_out`` are wired straight to the top's
south edge. Their delay is the top's 400 ps budget, its planned offset of
595 - 460 = 135 ps, and 100 ps of buffered route, 635 ps in all. In shift
every partition port is given 60% of the period, the top's 50% plus 1 ns for
its route.

4.4 Summary
-----------

The partition budgets are listed in the following table. The maximum delays
are derived above. The minimum delays of the spine outputs and the scan ports
come from the four placed instances of the assembled top (the specification,
Section 7.4). The top's spine and scan registers capture up to 75 ps after
the partition's mean arrival at the slow corner and 44 ps at the fast one,
so those outputs' minimum delays scale with the insertion like the lane
offset *e*: -100 ps and -90 ps at the slow corner, -75 and -67.5 at the
typical one, -60 and -54 at the fast one. Scan and spine inputs may arrive
15 ps before the mean.

===================================  =======================  ==================
Ports                                func (max / min)         shift (max / min)
===================================  =======================  ==================
rst_n, in_*, cfg_*, sts_addr         431 / -15                6000 / -15
crd_free, sts_data                   431 / -100 s, -60 f      6000 / as func
lane_sym, lane_valid                 400 / -e                 6000 / -e
scan_en, scan_in                     635 / -15                6000 / -15
scan_out                             635 / -90 s, -54 f       6000 / as func
===================================  =======================  ==================

5 Exceptions
============

The exceptions of both levels are listed in the following table. Each one
also carries its reason as a comment in the SDC.

==================================================  =====  ====================================================
Exception                                           Level  Reason
==================================================  =====  ====================================================
case ``scan_en`` 0, ``test_mode`` 0 (func)          both   scan muxes pass functional data and each
                                                           ``reset_sync`` is in use
case ``scan_en`` 1, ``test_mode`` 1 (shift)         both   only scan data reaches the flops, and the tester
                                                           owns each reset through the bypass
max delay 888.9 ps, pclk to clk, latency ignored    top    the command register is held while the request is
                                                           high and is taken after the request's synchronizer
max delay 888.9 ps, clk to pclk, latency ignored    top    the result and busy flag are held until the
                                                           acknowledge has passed its synchronizer
false path, hold only, between clk and pclk         top    hold has no meaning between asynchronous clocks
max delay 888.9 ps from rst_n and presetn           top    asynchronous assertion, bounded into ``reset_sync``
false path, hold only, from rst_n and presetn       top    an asynchronous input has no hold relation
false path, setup only, from ``scan_in`` (func)     both   ``scan_en`` is 0, so no flop captures its SI pin
false path, setup only, to ``scan_out`` (func)      both   the tester reads ``scan_out`` in shift only
==================================================  =====  ====================================================

There are no clock groups and no full false paths. Each bound is one clk
period (the limit ``max_delay_ns``), shorter than the two clk edges that any
synchronizer takes, so the held data is stable before it is sampled.

6 Crossings
===========

The crossing entries of the top-level sign-off configuration are listed in
the following table. The partition has one clock and no asynchronous input.

=============  ============================================  =====  ============================================
Scheme         Source                                        Modes  Reason
=============  ============================================  =====  ============================================
reset          rst_n, presetn                                func   each enters its domain through ``reset_sync``
other          rst_n, presetn                                shift  ``test_mode`` makes ``reset_sync``
                                                                    transparent, and the tester holds the reset
synchroniser   u_cfg_cdc.command_request                     all    four-phase request, a held level
synchroniser   u_cfg_engine.command_ack, command_busy        all    acknowledge and the engine's busy level
qualified      u_cfg_cdc.command_* (the command register)    all    held while the request is high, taken at the
                                                                    rise of the synchronized request
qualified      u_cfg_engine.result_pass, result_rule,        all    held until the request falls, taken at the
               result_data                                          rise of the synchronized acknowledge
=============  ============================================  =====  ============================================

7 Scan ports
============

The scan ports stand in the RTL with their outputs tied low. Flops are
swapped and chains stitched after placement, so both configurations list
``scan_in*`` and ``scan_out*`` as inserted at layout, with ``scan_en`` held at
0 (and ``test_mode`` at 0 at the top) for the functional comparison.

The flow reads the common file without a mode file, so ``scan_en`` and
``test_mode`` are free and every test port is timed at the function clock.
``scan_en`` then reaches about 1,600 SE pins within one 888.9 ps period,
which cannot be met and is never required. The flow therefore adds its own
setup-only false paths from ``scan_en``, ``test_mode`` and ``scan_in`` and to
``scan_out``, and keeps their hold checks.

The constraints file carries the sound part of this for sign-off. In
function mode ``scan_in`` and ``scan_out`` lose their setup check
(Section 5), since no flop captures SI with ``scan_en`` at 0 and the tester
reads ``scan_out`` only in shift. Both exceptions match paths in function
mode, and shift still holds the ports to their budgets. Without them,
function mode would hold ``scan_out`` to 635 ps from the last flop of a
chain across the partition, which is no requirement of the design.

The file carries no exception on ``scan_en`` or ``test_mode``. Case analysis
holds both in each sign-off mode, so such an exception would match no path
and fail the exception check. These two belong to the flow's reading of the
two modes at once, which sign-off never makes.

8 Speed grade 1250
==================

The grade's constraints are ``flow/grade_1250/<level>/constraints.sdc``,
with the same mode files. They differ from the 1.125 GHz grade's in the
following figures.

==========================================  ==================  ==================
Figure                                      1.125 GHz grade     Grade 1250
==========================================  ==================  ==================
clk in function mode                        888.9 ps            800 ps
max delay of the three top bounds           888.9 ps            800 ps
partition spine budget                      431 ps              387 ps
output hold minima in the flow's sessions   slow corner's       fast corner's
                                                                (partition)
top output hold minima at the clock stage   fast arrival        fast arrival plus
                                            as measured         15 ps
setup of scan data pins in the flow         timed               left out
==========================================  ==================  ==================

The spine budget is the other side's share of the period, (800 - 27 - 80 -
40) / 2 = 327 ps, and its 60 ps half of the clock spread and the unshared
clock derate. The lane, link, APB and scan budgets are absolute figures and
stay as they are, and so does the 595 ps neighbour insertion.

The last two rows apply only where ``SIGNOFF_ROLE`` is unset, that is in
the flow's own sessions, which load the slow and fast corners together.
There the partition's scaled output minima (spine, scan and lane) take the
fast corner's figure once the tree is built, because hold binds at the
fast corner and the slow figure over-padded the outputs (specification
Section 8.4). The flow also drops the setup check of every SI pin, which
with ``scan_en`` free it would otherwise time at 800 ps. Sign-off and the
views set ``SIGNOFF_ROLE`` and time both in their own modes and corners, so
neither row is an exception of sign-off.

The top's clock stage times the new tree on placement estimates, which
put it early against its routed wires (274.4 ps at FF against 289.3 ps
routed, run g1250-13). Global route moves the tree by the routed offset of
25 ps at the slow corner, and the routed tree lands there. The clock stage
therefore adds that offset, scaled to the fast corner (15 ps), to the fast
arrival from which the output hold minima are taken, so that hold repair
pads the link and scan outputs for the neighbour offset that routing
gives (67 ps rather than 82 ps). Global route and the later stages take
the arrival as measured. The link inputs keep their hold buffers, because
their minimum of 0 ps counts from a reference register with the early
derate and no common path credited, which the placement estimate already
times within a few picoseconds of the routed figure.
