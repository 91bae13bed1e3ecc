..
   ===========================================================================
   adapter-place-1.rst : first placement of the partition
   ===========================================================================

===============
adapter-place-1
===============

The partition was placed on the designed floorplan: the eight macros in one
row flush with the north core edge, in face-to-face pairs with 11.04 um pin
channels, 11.376 um from the inner edge, and the pins by query on the inner
(east) and outer (west) edges on M4.

The results after each placement stage are listed in the following table
(``4_place_global.metrics`` and ``5_place_detail.metrics``).

=====================  ========  ========  ================  ===========  ======
Stage                  WNS (ps)  TNS (ps)  From inputs (ps)  Utilization  Cells
=====================  ========  ========  ================  ===========  ======
global placement       +93.8     0         +329.7            52.7%        10,730
detailed and repair    +89.9     0         +304.1            53.0%        11,054
=====================  ========  ========  ================  ===========  ======

The worst path runs from a macro's read data (``g_stream[3].u_memory_low``)
through the slot word select into ``g_lane[0].u_encoder.gearbox[31]``. An
earlier RTL had a 20-deep XOR chain from the scrambler to its key register at
-29 ps, which the RTL then replaced by a flat key matrix.

Not checked here: clock tree, hold, routing. The floorplan check
(``scripts/check_floorplan.py``) passed 15 of 15 items and failed as expected
on a copy with one macro moved 1 um west.
