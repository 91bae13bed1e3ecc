..
   ===========================================================================
   design_review.rst : faults found in the plan and their cover
   ===========================================================================

=========================
UGLICH-DPOA design review
=========================

1 Plan review
=============

The plan was broken by working concrete cases through it before any design
work. The findings, their severity, the fix now in the specification and the
test or run that covers each are listed in the following table. Bench runs are
named by their plusargs (``test=workload`` and so on).

=====  ====================================================  ========  ====================================================  =======================================
ID     Failing case                                          Severity  Fix                                                   Cover
=====  ====================================================  ========  ====================================================  =======================================
DR-1   A header-only first word cost a link cycle, so        serious   The tunnel header travels beside the first word on    ``test=workload`` and the goal
       four-word packets reached only 115 Gb/s of the 144              ``lnk_rx_hdr``, qualified by ``lnk_rx_sop``, so       ``bench_link_gbps`` of at least 143
       Gb/s link.                                                      every link word is payload.
DR-2   The last symbol of a word left 16 to 17 cycles after  serious   Empty-buffer bypass into the gearbox register, slot   ``test=latency`` and the goal
       the link with eight pipeline edges, a slot-take                 select, scrambler and gearbox in one stage, and one   ``bench_max_latency_cycles`` of at most
       wait, parity and gaps.                                          spine station.                                        15
DR-3   At UHBR10 a parity burst alone spans 9 cycles, so     serious   The lanes run only at the UHBR20 cadence (8 of 9),    lane-valid assertion on every run
       the latency rule fails at any slower cadence.                   with no rate register.
DR-4   A core reset alone with 76 credits at the router,     serious   ``lnk_crd_clear`` from the start of a core reset to   ``test=core_reset`` with the credit
       then a re-send of 128, left the router 204 credits              the first return after it, and the router holds none  assertion
       for 128 words.                                                  while it is high.
DR-5   Disable and re-enable with 128 credits at the router  serious   The top keeps ``credits`` and ``held`` per path and   ``test=reconfig`` and the credit
       gave it 256, and a HopID change with 100 words                  returns only while their sum is below 128. A disable  assertion on every run
       buffered returned their credits on the new HopID.               withdraws the path's credits.
DR-6   An APB reset cleared the apply toggle, so the clk     serious   Four-phase request and acknowledge, acted on only at  ``test=apb_reset``, ``test=core_reset``
       side loaded defaults. A 2 ns ``rst_n`` pulse was                a rising request. The pclk side sees a core reset     with a 1 ns pulse, and the four-state
       missed by a two-flop sample, so no re-send followed.            through its own ``reset_sync`` and re-sends the       reset simulation
                                                                       applied copies.
DR-7   ``lnk_rx_ready`` from a synchronously reset flop      serious   The ready flops take reset one stage ahead of the     reset-edge assertions on every run and
       stayed high at the edge where the link register                 logic behind them and release one stage after it.     first-cycle accesses in both reset runs
       entered reset, so a word and its credit were lost.
DR-8   Two enabled paths with one HopID got 256 credits for  serious   An apply is checked (distinct HopIDs, disjoint        ``test=errors`` with one apply for each
       one buffer. Overlapping slot ranges lost words, and             ranges within 1 to 63, streams below ``STREAMS``),    rule
       start 60 with count 10 overwrote the MTP header.                and a failing apply changes nothing.
DR-9   At ``STREAMS`` = 3 stream 3 could be enabled, and     minor     Path table, counters and decode are sized by          elaboration, a short simulation and a
       its words were lost.                                            ``STREAMS``. Absent streams read zero and cannot be   cell count at ``STREAMS`` 2 and 3
                                                                       enabled.
DR-10  16 mW of macros in a 111 x 34 um row drop about 2.2%  serious   The 2.5% is split as 0.5% in the partition and 2.0%   ``signoff`` ir at both levels at the
       in the top grid, over a 1.5% share.                             at the top, and the top grid is checked over the      slow corner
                                                                       macro rows.
DR-11  A 22 um gap between the west and east partitions      serious   An 11.664 um spine, with the top logic in the cross   floorplan check script
       broke the 12 um channel limit.                                  of the spine and the east-west channels.
DR-12  Stage budgets ignored the scan flop's clock to        minor     678 ps per stage, 559 ps after the macro, and about   placed timing at the slow corner and
       output, and the boundary ignored clock spread and               369 ps per side of the boundary.                      flat timing across both levels
       derate.
DR-13  A 68.0 um partition was 251.85 rows, and a 76 um      minor     Sizes, origins and pitch lie on 0.432 um in x and     floorplan check script
       pitch was off the M4 tracks.                                    2.16 um in y.
DR-14  The worst insertion delay was stated as 485 ps,       minor     500 ps is stated.                                     insertion delay and skew script across
       while the top's own flops reach 500 ps.                                                                               both levels
DR-15  Parallel configuration and status buses put about     serious   Shadow configuration in the partition, written over   the top's global route with no overflow
       1,130 nets through a spine with about 713 vertical              a narrow ``cfg_`` bus, and status over a narrow       in the spine, and the congestion map in
       tracks.                                                         ``sts_`` bus.                                         the run record
=====  ====================================================  ========  ====================================================  =======================================

2 Second review of the plan
===========================

A second reading of the plan found the cases in the following table. Each
held for the plan as it stood, and the specification now carries the fix.

====  ====================================================  ========  ====================================================  ========================================
ID    Failing case                                          Severity  Fix                                                   Cover
====  ====================================================  ========  ====================================================  ========================================
SR-1  A disabled idle path kept the router's 128 credits.   serious   Disabling a path withdraws its credits at the router  ``test=reconfig`` (HopID moved to
      Its HopID enabled on another adapter got 128 more,              (``lnk_crd_valid`` with ``lnk_crd_clear``), so the    another adapter right after its disable)
      so 256 credits met a 128-word buffer, and the old               HopID is free at once.                                and the credit assertion
      path could never reach zero.
SR-2  A packet that ran out of credits midway, or was cut   serious   The router starts a packet only with credits for all  ``test=core_reset`` in mid-packet and
      by a core reset, held the link for every path, and              of it and discards the remainder of a packet whose    ``test=reconfig`` with a withdrawal in
      its remainder came without ``sop`` and was                      credits are withdrawn or cleared. The top closes the  mid-packet
      misrouted.                                                      open packet.
SR-3  After an APB reset the applied copies read disabled,  serious   The apply check runs in the clk domain against the    ``test=apb_reset`` (a colliding apply is
      so an apply that reused a HopID still active in the             active path table.                                    rejected with rule 1)
      clk domain passed.
SR-4  A second apply could rewrite the shadow while the     serious   An apply completes only after its partition has       ``test=reconfig`` (two applies back to
      first waited for the MTP boundary, so a mixed slot              adopted the table, and the engine runs one command    back)
      table was adopted.                                              at a time.
SR-5  ``reset_sync`` asserts asynchronously into            serious   Two plain flops follow ``reset_sync`` and feed every  four-state reset simulation and the
      synchronously reset flops, so the ready flop could              synchronous reset, the ready flop's included.         reset pipeline as read in the netlist
      miss the reset edge and accept a word into logic in
      reset.
SR-6  Ports were timed against the block's own latency of   serious   The constraints add the difference to 595 ps to       ``signoff`` timing at both corners and
      about 460 ps while the neighbours see 595 ps, so                input maximum delays and subtract it from output      flat timing
      lane output hold passed sign-off and failed at the              minimum delays, so output hold is repaired against
      PHY by about 60 ps.                                             the neighbours' clock.
====  ====================================================  ========  ====================================================  ========================================

3 Review of the changed plan
============================

The fixes above changed the architecture, so the changed plan was reviewed
again in the same way. The cases it found and their fixes are listed in the
following table.

=====  ====================================================  ========  ====================================================  ========================================
ID     Failing case                                          Severity  Fix                                                   Cover
=====  ====================================================  ========  ====================================================  ========================================
AR-1   One apply disabled stream 0 and enabled stream 1      serious   Rule 1 also rejects an enabled path whose HopID       ``test=reconfig`` (the move in one apply
       with the same HopID. Words that the router sent                 belongs to another path enabled in the active table,  is rejected with rule 1) and a model
       before it sampled the withdrawal went to stream 1,              this adapter included, so a HopID moves only by two   test
       were counted as overruns, and a foreign word entered            applies.
       its buffer.
AR-2   Disabling a path under traffic set ``unknown_hopid``  minor     Words of a disabled path are dropped without a        ``test=reconfig`` checks that no sticky
       or ``framing`` for a router that kept the contract,             sticky, and the withdrawal closes the packet for      is set
       and the moment a withdrawal closed a packet had two             words sampled after the router samples it.
       readings.
AR-3   The next return was computed without the message      serious   The top counts a message when it loads the register,  credit assertion on every run
       still in the register, so one path could be granted             one edge before the router acts on it.
       15 credits twice and the router held 143.
AR-4   An APB reset during a long apply dropped the          serious   The clk side returns a ``busy`` level, and the pclk   ``test=apb_reset`` (reset in mid-apply,
       request. The next command then took the late                    side starts no command after an APB reset or an       then a second apply)
       acknowledge of the old one and stored a candidate               abandoned command until acknowledge and ``busy`` are
       that never ran.                                                 both low.
AR-5   The pclk side noticed a short core reset late, so a   serious   The clk side accepts requests only while its copy of  ``test=core_reset`` with a 1 ns pulse
       command written in that window ran on the reset                 the pclk side's view of the core reset shows the      and an apply written right after it
       core, and its late acknowledge completed the first              core out of reset. The view is released at least one
       re-send.                                                        pclk edge after the pclk side drops its request.
AR-6   After a short core reset the partitions, still        serious   The credit model and the ``crd_free`` receive         ``test=core_reset`` with a 1 ns pulse
       running, freed words into freshly reset ``held``                registers are reset over the same span as the ready   under traffic and the credit assertion
       counters, which wrapped.                                        flop, to one edge after the last partition stage.
AR-7   The top logic (about 2,440 flops and 13,000 cells)    serious   The top logic uses the whole cross (spine and both    top placement utilization over the cross
       was sized against the 11.664 um spine alone, which              east-west channels, about 5,200 um2), and the         and the floorplan check script
       it would fill to 68% or more, and the outline                   outline derivation is written from the first
       derivation was missing.                                         synthesis.
AR-8   The boundary budget derated only the clock, while     minor     Each side of the boundary owns 351 ps.                partition port budgets in the sign-off
       sign-off derates data cells and nets by 5% too, so 2                                                                  configuration and flat timing
       x 369 ps of logic timed at 775 ps.
AR-9   A disabled stream set to count 0 with 92 words        minor     Rule 6 rejects enabling a disabled path that still    ``test=reconfig`` (re-enable while busy
       buffered kept them for ever, and a later enable                 holds words, and a zero count while the path holds    is rejected with rule 6) and a model
       under a new HopID sent them first.                              words.                                                test
AR-10  The first ``pending`` poll could read the old value,  minor     The first poll is at least four edges after           ``test=reconfig`` (two applies back to
       so an apply completed before adoption, and the                  ``cfg_apply``, and the table names the first take of  back)
       meeting table's "next take of slot 63" could fall               slot 63 after ``cfg_apply`` reaches the partition.
       before ``cfg_apply`` arrived.
=====  ====================================================  ========  ====================================================  ========================================

4 Review of the back-end changes
================================

The outline, clock plan and power grid were read again after the north
margin grew and the grids were drawn, with the cases in the following table.

====  ====================================================  ========  ====================================================  ========================================
ID    Failing case                                          Severity  Fix                                                   Cover
====  ====================================================  ========  ====================================================  ========================================
CR-1  Partition pins at 430 to 490 ps and top flops at 420  serious   The 100 ps is read at nominal delays, since the       clock insertion and skew script across
      to 500 ps, derated by 5% early and late, spread over            derate is a margin that every path carries in its     both levels: 62.9 ps over 8,225 sinks
      116 ps, past the 100 ps across both levels.                     own timing. The built trees are narrower than the     (run top-signoff-1)
                                                                      plan's windows.
CR-2  The plan sized no strap. A register file's 3.2 mA     serious   Specification Section 7.7 lists both grids. M5 pairs  ``signoff`` ir: 0.29% in the partition
      per rail reaches its M4 pins through M5 alone, and              every 1.08 um over each macro.                        (run adapter-signoff-2), 0.20% after the
      M5 fed only at the macro's north and south edges                                                                      clock gates; the top read 22.8% (run
      drops about 7 mV, over the partition's 3.15 mV.                                                                       top-signoff-1), 0.74% on the new grid
                                                                                                                            (run closure-1)
CR-3  The outline table gave a core height "rounded to      minor     The table states 212 rows of 0.27 um (52.3%),         floorplan check script (utilization at
      2.16 um" that is not, and a partition margin on the             margins of 1.08 um west, east and south and 2.16 um   floorplan)
      north edge alone, and the old north margin as four              north, and 32 rows.
      rows where it held 32.
CR-4  The top's cell count and its 28% utilization could    minor     The outline section gives the top's synthesized and   run records synth-1 and top-signoff-1
      not be reproduced from the table.                               placed figures from the run records.
CR-5  About 300 north pins cannot sit within the 11.664 um  minor     The 266 north pins stand on M5 over 25.4 um centred   the top's global route with no overflow
      spine end, and the plan gave no pin span.                       on the spine (x = 125.7 to 151.2 um), above the       (run top-signoff-1)
                                                                      partitions' inner corners.
CR-6  The bump array holds 28 VSS and 24 VDD bumps, 20 um   minor     The integration notes state the bump places for the   ``signoff`` ir on VDD and VSS at the top:
      apart between rails, and is not symmetric about the             integrator to confirm. Sign-off judges the drop on    0.74% and 0.96% (run closure-1)
      spine.                                                          each rail, VDD included.
====  ====================================================  ========  ====================================================  ========================================

5 Review of the closure changes
===============================

The register-file clock gates, the budgets from the assembled top and the
new power grid changed the plan again, and the changed plan was reviewed in
the same way. The cases it found and their fixes are listed in the following
table.

====  ====================================================  ========  ====================================================  ==========================================
ID    Failing case                                          Severity  Fix                                                   Cover
====  ====================================================  ========  ====================================================  ==========================================
RR-1  Read as "a pop or a new head", the read enable would  serious   The specification states the read enable exactly: a   every bench run, the register-file clock
      read a word at the edge that writes it, get the old             pop, or the edge after a word was written as the      checks of the partition bench
      contents and send them at a later take, and the                 only word (the RTL's registered ``head_new``). A      (``adapter_tb``) and the gate-level
      order of two gated edges would be undefined.                    read at the edge that writes the same word is never   simulation of both netlists
                                                                      used.
RR-2  The grid table assumed an even load, while the drop   serious   The specification states the analysis's model, takes  ``signoff`` ir at the top on the final
      analysis draws each partition's current at the                  the hand estimate as a bound for the path into a      database: 0.74% and 0.96% (run closure-1),
      middles of its pins; a network model of the plan                partition, and sizes that path by the analysis (M7    and the scratch analysis of run grid-1
      read about 19 mV against the 12.6 mV share.                     beside the middles, pins of 0.608 um every 2.7 um).
RR-3  Hold budgets came from the fast corner alone, while   serious   Hold is measured at both corners, and the spine and   ``scripts/partition_budgets.sh --check``
      the top's registers sit later in ps at the slow                 scan outputs' minimum delays scale with the           in ``make signoff``: on top-signoff-3 0 of
      corner; spine outputs needed 75 ps there against a              insertion (100 and 90 ps at the slow corner).         136 instance rows over budget
      60 ps budget.
RR-4  A scan-input minimum of -10 ps left 7.7 ps in shift,  minor     -15 ps, at least 15 ps to spare in every mode.        the budget script, as RR-3
      under the rule of 10 ps.
RR-5  Outer M9 straps 4.6 um off a bump reached 5.4 um,     minor     The straps stand 4.2 um apart, inside the pad, and    the grid of the final database and
      past the 10 um pad, and the 5.4 um M8 pitch puts one            the text says one or two M8 straps.                   ``signoff`` ir at the top
      or two, not two, M8 straps of a rail under a pad.
RR-6  6.2 mW a macro did not follow from 1.345 pJ a clock   minor     The view's energy is stated per rising and falling    ``signoff`` power at both levels (the run
      edge, and the gated load behind the 150 mW sizing               edge (6.05 mW, 6.2 mW with the data pins), and the    records)
      was not derived.                                                load is measured on the gated netlists.
====  ====================================================  ========  ====================================================  ==========================================

6 Review of the APB reset change
================================

A ``presetn`` pulse with no pclk edge inside let the first access after it
complete before the APB logic reset, which then undid it. ``apb_pready`` is
now held from ``sync1``, and no command starts while it is held
(specification, Section 2.2). The changed plan was reviewed in the same way.
The fault and the review's cases are listed in the following table.

====  ====================================================  ========  ====================================================  ==========================================
ID    Failing case                                          Severity  Fix                                                   Cover
====  ====================================================  ========  ====================================================  ==========================================
PR-1  ``presetn`` low from 1 to 4 ns after edge E0 (pclk    serious   ``apb_pready`` is held from ``sync1`` to one stage    ``test=apb_reset``: two 3 ns pulses, a
      10 ns). A write of PATH[0] set up after E1                      beyond the logic, and no command, re-sent applies     write of PATH[0] read back and a read
      completed at E3 and the banks were reset at E4. A               included, starts while it is held.                    of PATH[0] as the first access
      read as the first access gave the old value, and a
      command write started with the old bank values.
PR-2  A requester that does not see the pulse holds an      serious   None in the design. The integration notes require     not tested: the bench's requester is
      apply write in its access phase across it. After                the requester to be reset by the same ``presetn``.    reset by ``presetn``
      the hold the access is taken as a new command with
      the reset registers and disables the adapter's
      paths.
PR-3  If the acknowledge and ``busy`` synchronizers took    minor     They have no reset, and the specification says so     ``test=apb_reset`` (reset in mid-apply,
      the APB reset, the hold would end before ``busy``               in Section 2.2.                                       then a second apply)
      showed an apply still running, and a new read would
      take its acknowledge.
PR-4  A pulse that falls within a setup time before E1      minor     None in the design. The specification states the      not tested: a zero-delay simulation
      and rises before E1 can reach ``sync1`` one edge                window, and that a transfer in flight when            cannot place a pulse inside a setup
      late, at E2, so a write set up at E1 completes at               ``presetn`` falls can be undone.                      window
      E3 and is undone. A transfer in flight when
      ``presetn`` falls can complete and be undone.
PR-5  The rule that ``reset_sync`` reaches synchronous      minor     The rule covers the reset of logic. Only the          ``signoff`` crossings and structure at
      resets only through two plain flops no longer held              ``PREADY`` hold and the command start take            the top
      once ``sync1`` feeds the ``PREADY`` hold.                       ``sync1``, a whole pclk period after it can go
                                                                      metastable.
PR-6  A status read waiting at the start of a core reset    minor     The interface states that the APB reset takes         not tested
      is not completed with ``PSLVERR`` when an APB reset             precedence.
      holds ``PREADY`` at that edge.
====  ====================================================  ========  ====================================================  ==========================================

7 Covers on the release
=======================

Each row above was checked against the release: run closure-2 (one ``make
signoff`` of both levels from a clean clone of commit 0610e57) and the
release runs release-1.0 on its databases, with CI run ci-8 for the checks
that CI runs. Rows PR-1 to PR-6 were checked on run closure-3 instead. The
following table gives each row's cover and whether it passed there.
Figures are in ``runs/closure-2.rst`` and ``runs/closure-3.rst``.

=====  ============================================  ====================================================
ID     Cover                                         Result on the release
=====  ============================================  ====================================================
DR-1   ``test=workload``, goal bench_link_gbps       passed: 143.98 Gb/s, goal met at the top (closure-2,
                                                     release-1.0)
DR-2   ``test=latency``, goal                        passed: 13 cycles, goal met (closure-2, release-1.0)
       bench_max_latency_cycles
DR-3   lane-valid assertion on every run             passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
DR-4   ``test=core_reset``, credit assertion         passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
DR-5   ``test=reconfig``, credit assertion           passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
DR-6   ``test=apb_reset``, ``test=core_reset``,      passed: bench (closure-2, release-1.0) and
       four-state reset simulation                   RESET_XSIM PASS (closure-2)
DR-7   reset-edge assertions, first-cycle accesses   passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
DR-8   ``test=errors``                               passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
DR-9   elaboration, short simulation and cell count  passed in CI (run ci-8)
       at STREAMS 2 and 3
DR-10  ``signoff`` ir at both levels                 passed: 0.20% / 0.13% and 0.74% / 1.15% (closure-2)
DR-11  floorplan check script                        passed: 15 of 15 (closure-2)
DR-12  placed timing, flat timing across both        passed: flat timing +5.7 ps setup, +11.6 ps hold
       levels                                        (closure-2)
DR-13  floorplan check script                        passed: 15 of 15 (closure-2)
DR-14  insertion delay and skew script               passed: 515.8 ps, 82.2 ps over 8,225 sinks
                                                     (closure-2)
DR-15  the top's global route                        passed: 0 overflow (closure-2)
SR-1   ``test=reconfig``, credit assertion           passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
SR-2   ``test=core_reset``, ``test=reconfig``        passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
SR-3   ``test=apb_reset``                            passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
SR-4   ``test=reconfig``                             passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
SR-5   four-state reset simulation                   passed: RESET_XSIM PASS (closure-2)
SR-6   ``signoff`` timing at both corners, flat      passed: slack at both levels, flat timing
       timing                                        (closure-2, release-1.0)
AR-1   ``test=reconfig`` and a model test            passed: bench (closure-2) and model tests (ci-8)
AR-2   ``test=reconfig``                             passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
AR-3   credit assertion on every run                 passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
AR-4   ``test=apb_reset``                            passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
AR-5   ``test=core_reset`` with a 1 ns pulse         passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
AR-6   ``test=core_reset`` with a 1 ns pulse,        passed: ``signoff`` bench at both levels (closure-2,
       credit assertion                              release-1.0)
AR-7   top placement utilization, floorplan check    passed: 15 of 15 (closure-2)
       script
AR-8   partition port budgets, flat timing           passed: ``signoff`` slack of the partition, flat
                                                     timing and 0 of 136 budget rows over (closure-2)
AR-9   ``test=reconfig`` and a model test            passed: bench (closure-2) and model tests (ci-8)
AR-10  ``test=reconfig``                             passed: ``signoff`` bench at both levels (closure-2,
                                                     release-1.0)
CR-1   clock insertion and skew script               passed: 82.2 ps over 8,225 sinks (closure-2)
CR-2   ``signoff`` ir                                passed: 0.20% partition, 0.74% / 1.15% top
                                                     (closure-2)
CR-3   floorplan check script                        passed: 15 of 15 (closure-2)
CR-4   run records synth-1 and top-signoff-1         a document, not a check: not run again
CR-5   the top's global route                        passed: 0 overflow (closure-2)
CR-6   ``signoff`` ir on both rails at the top       passed: 0.74% and 1.15% (closure-2, release-1.0)
RR-1   bench runs, register-file clock checks,       passed: bench, gatesim (closure-2, release-1.0); the
       gate-level simulation                         partition bench counts only outside a release
RR-2   ``signoff`` ir at the top on the final        passed: 0.74% and 1.15% (closure-2)
       database
RR-3   ``scripts/partition_budgets.sh --check``      passed: 0 of 136 rows over (closure-2)
RR-4   the budget script                             passed: scan inputs 11.0 ps to spare (closure-2)
RR-5   the grid of the final database, ``signoff``   passed: grid and ir (closure-2, release-1.0)
       ir
RR-6   ``signoff`` power at both levels              passed: 23.6 and 98.3 mW (closure-2)
PR-1   ``test=apb_reset`` with two 3 ns pulses       passed: ``signoff`` bench at both levels of both
                                                     grades (closure-3); failed on the old RTL
PR-2   none                                          not tested
PR-3   ``test=apb_reset``                            passed: ``signoff`` bench at both levels of both
                                                     grades (closure-3)
PR-4   none                                          not tested
PR-5   ``signoff`` crossings and structure at the    passed at both grades (closure-3)
       top
PR-6   none                                          not tested
=====  ============================================  ====================================================
