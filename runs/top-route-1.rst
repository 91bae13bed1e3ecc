..
   ===========================================================================
   top-route-1.rst : first global route of the top and the north margin
   ===========================================================================

===========
top-route-1
===========

The first top run on the final partition views built the register tree
(mean 455 ps at the slow corner, 428 to 509 ps) and the trunk (181.0 to
181.7 ps to the four partition clock pins) as planned. Global routing then
reported no overflow, but read the tree at 448 to 731 ps and the worst
setup path at -559 ps::

   u_cfg_engine.current_count[4]$_DFFE_PP_/QN   65.6 fF  859.1 ps slew
   clkbuf_3_6_0_clk/Y  (10 leaf buffers)         80.5 fF  115.5 ps
   clkbuf_leaf_22_clk/Y                          21.6 fF  273.2 ps
                                                 -559.1   slack (VIOLATED)

Both nets lie in the north margin, whose 32 cell rows (8.64 um) held the
link input registers, most of the configuration engine and the 266 north
pins. The global routes of ``_01345_``, whose pins lie at y = 139 um, ran
down to y = 67.8 um through the channel, and the guides of
``clknet_3_6_0_clk`` spanned 121 um for loads within 45 um. Against the
placement estimate, twelve leaf buffers there arrived 136 to 167 ps late,
while the others arrived 25 to 31 ps late, as in the partition. Allowing
the clock on M2 and M3 made it worse (leaf_22 287 ps late).

A trial with the north margin at 17.28 um (64 rows), placed and routed
from the same netlist with 4 threads, gave the figures in the following
table (both without repair at global route).

========================  ==================  ==================
Figure                    North margin 8.64   North margin 17.28
========================  ==================  ==================
setup, global routes      -559.1 ps           -53.5 ps
register tree, slow       448 to 731 ps       453 to 491 ps
M6 / M7 usage             7.8% / 8.1%         3.0% / 3.3%
total wire length         221,297 um          160,203 um
========================  ==================  ==================

The north margin is therefore 17.28 um, and the die 276.912 x 153.36 um
(specification Section 7.5). The same run showed a second fault: the link
outputs ``lnk_crd_count`` carried nine hold buffers and missed setup by
43 ps after the tree. The flow's sessions load both corners, and the output
minimum delays took the slow corner's neighbour offset, 55 ps more than the
fast corner's own. The top's constraints now give those delays the fast
corner's offset in such sessions (``doc/constraints.rst``), and the clock
stage then ended at -3.3 ps from inputs and +2.8 ps between registers. Not
checked here: detailed routing, which neither run reached.
