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
