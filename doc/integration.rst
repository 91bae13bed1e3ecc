..
   ===========================================================================
   integration.rst : notes for chip integration
   ===========================================================================

=============================
UGLICH-DPOA integration notes
=============================

1 Block
=======

``dpoa_top`` is a hard block of about 305 x 161 um with four copies of the
hardened partition ``dpoa_adapter``. It needs the core clock ``clk`` at
888.9 ps, the APB clock ``pclk`` at 10 ns, their two resets, the router link,
the APB port and the four PHY adapter lane groups.

2 Router credit contract
========================

The router must keep the following rules, which the block relies on to
bound every buffer. The specification gives them in full (Section 3.3).

* A word of a path is sent only while the router holds a credit for it.
* A packet is started only when the router holds credits for all its words,
  and its words are contiguous on the link.
* A message on the credit port acts at the rising edge where it is sampled:
  a return adds ``lnk_crd_count`` credits to ``lnk_crd_hopid``, a withdrawal
  (``lnk_crd_valid`` and ``lnk_crd_clear``) removes every credit of that HopID,
  and a clear (``lnk_crd_clear`` alone) removes every credit of every HopID.
* After a withdrawal or clear the unsent remainder of a packet that lost its
  credits is discarded, so the next word carries ``lnk_rx_sop``.
* While ``lnk_crd_clear`` is high the router holds no credits. It is high
  from the start of a core reset until the first return after it.

3 Pins
======

The pin sides are listed in the following table.

===================================  ===================================================
Ports                                Edge
===================================  ===================================================
lnk_*, apb_*, clk, pclk, rst_n,      north edge, over the spine and the margin beside it
presetn
scan_*, test_mode                    south edge of the spine
phy0_* and phy1_*                    west edge, beside the outer edges of the west partitions
phy2_* and phy3_*                    east edge, beside the outer edges of the east partitions
===================================  ===================================================

4 Clock latency
===============

The router core and the PHY adapter are balanced to 595 ps of insertion delay
at the slow corner, and the block's flops and macro clock pins are held
within 595 ps. The block's port constraints time the neighbours' flops at
595 ps (scaled to each corner), so output hold is met against their real
clock.

5 Power
=======

The top grid ends in M8 and M9 straps. It is assumed to be fed from a
micro-bump array on M9 with a pitch of 40 um for each rail. The bumps stand
in columns under the M9 straps, which alternate between the rails every
20 um: VSS at x = 20 + 40i um and VDD at x = 40 + 40i um, in rows at
y = 20 + 40j um from the die's lower-left corner (28 VSS and 24 VDD bumps,
with 20 um between a VSS and a VDD bump). The integrator must confirm these
places against the package's bump map. The static IR
drop limit of 2.5% per rail is shared as 2.0% in the top grid and 0.5% inside
each partition, with 2 mW for each SRAM macro.
