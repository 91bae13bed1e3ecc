..
   ===========================================================================
   top-place-1.rst : first placements of the top and the pre-tree offset
   ===========================================================================

===========================
top-place-1 and top-place-2
===========================

The top was placed with the four partitions from one abstract (R0 west, MY
east) on a die of 276.912 x 144.72 um. Its own cells sit in the spine, the
east-west channel and the north margin.

In top-place-1 every failing endpoint was a link input register. The report
showed the link inputs with 995 ps of input delay, more than the period::

   wns_ps                 -340.0
   wns_from_registers_ps  78.4
   wns_from_inputs_ps     -340.0

Before the clock tree the mean clock arrival is zero, so the neighbour offset
(595 ps less our mean arrival) was applied in full on top of the 400 ps
budget. The fix was in the constraints: before the tree the planned insertion
delays (460 ps at the top flops, 180 ps at the partition pins, 280 ps inside
the partition) are set as ideal latency and taken as the mean arrival, so the
offset is 135 ps, as it will be once the tree is built. After the tree the
measured arrival is used, and sign-off always uses the measured one.

The results before and after are listed in the following table.

===============  ========  ========  ==================  ================
Run              WNS (ps)  TNS (ps)  From registers      From inputs
===============  ========  ========  ==================  ================
top-place-1      -340.0    -45,356   +78.4               -340.0
top-place-2      -3.8      -3.8      -3.8                +9.4
adapter-place-2  +92.4     0         +92.4               +317.7
===============  ========  ========  ==================  ================

The one endpoint left in top-place-2 is ``u_link_ingress.drop_seen``, reached
from ``word_hopid`` through the 16-entry HopID compare (about 9 levels) and a
fanout buffer tree. It is within the -44 ps allowed at placement and is the
first candidate for RTL work before the clock tree. Global placement of the
top diverged (GPL-0305) at a target density of 0.6, so the top runs at 0.85.
