..
   ===========================================================================
   synth-1.rst : first synthesis and the STREAMS count
   ===========================================================================

=======
synth-1
=======

The first synthesis of both levels, with the flow's own script at the slow
corner (LVT and RVT, no SLVT), gave the counts below. The partition was
synthesized alone and the top with the partition as a black box. The counts
at ``STREAMS`` 2 and 3 come from ``scripts/streams_check.sh``, which
synthesizes a copy of the RTL with the package changed.

The cell counts at each value of ``STREAMS`` are listed in the following
table (``1_synth.stat.rpt`` of each build).

=======  ===============  ======  ====================  ==============
STREAMS  Partition cells  Macros  Top cells (own)       Total, 4 + top
=======  ===============  ======  ====================  ==============
2        8,366            4       not synthesized       --
3        9,022            6       not synthesized       --
4        9,660            8       15,909                54,549
=======  ===============  ======  ====================  ==============

``STREAMS`` stays at 4, the value nearest the planned 109,000 cells. Even
there the total is about half the plan. The partition holds 40% of its
planned 24,000 cells, because the unit estimates of the plan (3,500 cells
per lane encoder, 3,000 for the slot mapper) were higher than the logic that
the function needs. The scrambler and RS constant multiplies map to flat
XOR matrices, and the gearbox to one shifter per lane. The top holds 122% of
its planned 13,000 cells, mostly in the APB register banks, the command
engine and the credit model. Nothing was added or removed to move the count.

The partition outline was derived from this run (specification, Section
7.5): 126.576 x 60.48 um, and a top die of 276.912 x 144.72 um.

The same script also elaborates the top and runs the testbench's ``idle``
and ``workload`` runs at each value. At ``STREAMS`` = 2 both pass. At
``STREAMS`` = 3 ``idle`` passes and ``workload`` fails at edge 1658::

   BENCH FAIL adapter 1 stream 0 sent d300000aaf9c6d2a98442ea2651ebaf6 where 00000000000000000000000000000000 was next

The word is path 3's own (the bench writes the path into bits [123:120]),
and the bench's expected entry is all zeros, so the bench's record of the
accepted link data is the first suspect. It is not yet proven, and the miss
stands in ``signoff/pending`` as ``streams_check_3_workload``.

