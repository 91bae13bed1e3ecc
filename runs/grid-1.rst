..
   ===========================================================================
   grid-1.rst : top power grid sized by drop analysis
   ===========================================================================

===================================
grid-1: top power grid and its drop
===================================

1 Cause
=======

Run top-signoff-3 read a static drop of 22.8% on VDD and 20.4% on VSS
against the top's 2.0%, at 288 mW. Of that power 262 mW were the 32
register files at 8.2 mW each, and the drop was spread over the whole die
(68 mV on average). Sign-off's own lines were::

   Total power      : 2.88e-01 W
   Worstcase IR drop: 1.44e-01 V
   Percentage drop  : 22.83 %

Its current map showed 36 mA flowing along a single 1.6 um M9 strap from a
bump to the first M8 strap of its rail, 9 um away, since each bump fed one
point of one strap and M8 pairs stood 21.6 um apart. The maps below colour
each 1 um bin by its worst drop, from blue (none) to red (25% and more). The
analysis holds each partition as one point, so the partitions are filled
with that point's colour.

.. image:: ir_top_vdd_before.png

.. image:: ir_top_vss_before.png

The load was taken down by gating the register files' clocks (the
specification, Section 7.1). The grid was sized as follows.

2 Grid exploration
==================

Candidate grids were compared with OpenROAD's drop analysis on the routed
database of run top-signoff-3: its grid removed and rebuilt by the
candidate's power script, the kit's sheet resistances (0.38 to 0.40 ohm a
square on M6 to M9, 8.2 ohm a cut on V6 and V7, 6.3 on V8), the top's cells
at their sign-off power, the partitions at a set power, and the bump feed
points as sources. This is a scratch analysis, not sign-off. With the old
grid and 71.06 mW a partition it read 22.76% and 20.32%, against
sign-off's 22.83% and 20.41% on the same database. The candidates are
listed in the following table, all but the first at 30 mW a partition.

====  ==============================================  =====================  ======  ======
Step  Top grid                                        Partition M6 pins      VDD     VSS
====  ==============================================  =====================  ======  ======
old   M8 1.6 um pairs every 21.6 um, one M9 strap a   0.288 um every 5.4 um  22.76%  20.32%
      column, one feed point a bump (71.06 mW)
1     M8 1.6 um pairs every 5.4 um, two 2.0 um M9     0.288 um every 5.4 um  2.73%   2.37%
      straps a pad, four feed points
2     three 1.6 um M9 straps a pad, nine feed points  0.288 um every 5.4 um  2.51%   2.23%
3     M7 pairs every 5.4 um                           0.288 um every 5.4 um  2.01%   --
4     M7 pairs every 8.64 um beside the partitions'   0.288 um every 5.4 um  1.84%   --
      middles
5     as step 4                                       0.608 um every 5.4 um  1.32%   --
6     as step 4                                       0.608 um every 2.7 um  0.94%   1.01%
====  ==============================================  =====================  ======  ======

The worst drop sat at the partitions' points throughout: in step 2 the top's
own cells read 5.5 mV at worst against 10 to 16 mV at the partitions. The
current map showed why. The analysis draws a partition's current at the
middle of each of its M6 pins, and each pin handed it to the M7 strap
nearest that middle, so the M7 pitch and its place, and the pins' width and
number, decide the drop there. Step 6 is the grid of the specification,
Section 7.7. pdngen dropped M9 straps that stood 1.0 or 1.4 um from
another of their rail and kept them at 2.6 um, so the three straps under a
pad stand 4.2 um apart, within the 10 um pad.

3 Straps over the south partitions
==================================

The layout picture of run top-signoff-3 (since replaced by later runs'
pictures) showed horizontal straps about
5 um apart over the south partitions and none over the north ones. They
were the top's own M6 straps (0.288 um pairs every 5.4 um, meant for the
spine and margins). pdngen left them across the south pair, where the
5.4 um pitch fell between the partitions' own M6 pins, and removed them
over the north pair, where they would have overlapped pins of the other
rail, since the rows' origins differ by 71.28 um, 13.2 pitches. They touched
no partition pin and joined the top grid outside the partitions, so DRC and
LVS passed, but they were a grid fault: metal of the top over a hardened
block on its pin layer. The power stage now blocks M1 to M6 over each
partition while the grid is built, and fails if any strap of the level
crosses a partition below its pin layer. On the old flow that check failed
with "supply: 44 straps of this level cross a hardened block below its pin
layer".
