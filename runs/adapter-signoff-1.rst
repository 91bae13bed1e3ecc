..
   ===========================================================================
   adapter-signoff-1.rst : partition back end and first sign-off
   ===========================================================================

=================
adapter-signoff-1
=================

The partition was taken from its placed database through the clock tree,
routing and an ECO stage to GDS and its hand-off views, with 8 threads, and
then signed off whole twice (adapter-signoff-1 and adapter-signoff-2). The
second run ended ``SIGNOFF PASS dpoa_adapter: 28 passed``.

1 Back end
==========

The tree holds the eight register files' clock pins off the net while it is
built and hangs each from a BUFx8 beside the macro, fed from the register
tree one level above the leaves. Root buffers set the mean arrival to the
planned 280 ps, and global routing raised it by 25 ps, so the target there
is 305 ps. The stage figures are listed in the following table (slow corner
unless named; ``6_*.metrics``).

========================  ==========  ===========  ==========  ==================  ======
Stage                     Setup (ps)  Hold SS/FF   Tree (ps)   Utilization         Cells
========================  ==========  ===========  ==========  ==================  ======
clock tree and repair     +27.6       +29.0/+9.8   261 to 291  55.7%               11,792
global route, unrepaired  -92.5       +18.1/-14.5  296 to 329  55.7%               11,794
global route, repaired    +5.2        +28.5/+13.5  296 to 329  56.6%               12,481
extracted after routing   -18.0       +12.8        --          --                  --
final, after ECO          +16.0       +23.3/+12.8  272 to 300  56.6% (78.3% [1]_)  12,498
========================  ==========  ===========  ==========  ==================  ======

.. [1] With the fill cells, which the stage counts with the taps.

Global routing had no overflow (39.3% of M2 to M5). Detailed routing ended
with no violation. The repair on extracted wires (setup margin 30 ps) then
rerouted its changes and left two markers at one register-file pin::

   violation type: Metal Spacing
       srcs: inst:g_stream\[1\].u_buffer.u_memory_low.u_mem net:net1620
       bbox = (78.0830, 36.4800) - (78.1000, 36.5040) on Layer M4

``net1620`` is a buffered write-data bit shared with a slew buffer. The ECO
stage (``flow/lib/route_eco.tcl``) gives each macro pin named in such a
marker a net of its own from a buffer beside the macro, and routes only the
nets it left: ``6_5_route_eco: 1 macro pins cut, 0 router violations``.

2 Sign-off
==========

The first whole run passed every check of the design but two items of the
project's configuration: 17 rows of the pending list no longer failed, and
the structure check listed 13 unread inputs, the reserved bits of the
configuration word (``cfg_data[6]``, ``[7]``, ``[14]``, ``[15]`` and
``[31:23]``). They now stand under ``[[allow]]`` with their reason, and the
rows were removed. The second run passed. Its figures are listed in the
following table (``build/signoff/dpoa_adapter/report.json``).

=======================================  ======================
Figure                                   adapter-signoff-2
=======================================  ======================
setup slack, func, SS / TT / FF          +16.0 / +180.6 / +255.0 ps
hold slack, func, SS / TT / FF           +23.3 / +18.0 / +12.8 ps
clock arrival, SS                        289.8 ps
clock skew / port skew                   27.9 ps / 11.9 ps
lines / branches covered                 100% / 100%
mutants caught, all / control            96.7% / 80.0%
power (workload, SS)                     71.1 mW, 65.5 mW of it in the macros
static IR drop                           0.29% (1.8 mV), limit 0.5%
router violations, DRC violations        0, 0
wire length                              141,589 um
cells after layout                       12,498
=======================================  ======================

The DRC deck ran on 36 of the die's 91 windows, and 16,699 markers in the
15 rules that stock blocks also break were not judged, as the command's
notes say. Flat timing with the top and the insertion delay across both
levels are measured at the top (``top-signoff-1``).

A third whole run (adapter-signoff-3), after the partition bench
``tb/adapter_tb.sv`` joined as an extra bench and the top bench gained its
``test=full`` run, passed again (``SIGNOFF PASS dpoa_adapter: 27 passed``)
with the same timing, power and IR figures. Its mutant draw left 22 and 98,
both listed with their reasons in ``top-signoff-1.rst``.
