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
own. Inputs are driven by ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF.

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
Before the clock tree exists the mean arrival is 0, so the full insertion is
applied. Ideal clocks put the block's registers at 0 and the neighbours' at
595 ps, which is the real relation at that stage, and link input paths
therefore show about 130 ps less slack before the tree than after it. A flow
session with several corners loaded takes the mean arrival of the corner
named ``slow`` and the slow ratio, which is the larger offset. After the tree
is built the flow sets ``::clock_tree_built`` and reads the file again, so
the offset follows the measured arrival.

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
the boundary. The path has 888.9 - 27 = 862 ps after uncertainty. The
specification allows 80 ps of clock spread between the two registers and 44
ps of derate on their unshared clock paths, which leaves 738 ps, or 369 ps of
logic and wire to each side. Each level sees its own half of the spread and
derate (62 ps) in its own timing, so the other side's share is given as the
port delay:

   862 - 369 - 62 = 431 ps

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
partition's own mean arrival. The hold buffers therefore sit inside the
partition, next to the lane registers.

4.3 Scan ports
--------------

``scan_en``, ``scan_in`` and ``scan_out`` are wired straight to the top's
south edge. Their delay is the top's 400 ps budget, its planned offset of
595 - 460 = 135 ps, and 100 ps of buffered route, 635 ps in all. In shift
every partition port is given 60% of the period, the top's 50% plus 1 ns for
its route.

4.4 Summary
-----------

The partition budgets are listed in the following table. They are derived
from the plan until the four instances are placed, and are then reset from
the worst of the four.

===================================  =======================  ==================
Ports                                func (max / min)         shift (max / min)
===================================  =======================  ==================
rst_n, in_*, cfg_*, sts_addr         431 / 0                  6000 / 0
crd_free, sts_data                   431 / 0                  6000 / 0
lane_sym, lane_valid                 400 / -e                 6000 / -e
scan_en, scan_in, scan_out           635 / 0                  6000 / 0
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
