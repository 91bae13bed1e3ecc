# ============================================================================
# route.tcl : dpoa_top routing layers and margins, grade 1250
# ============================================================================

source flow/dpoa_top/route.tcl

# The 180 router-link ports enter within 18 um of the north edge beside the
# spine, and their input and hold buffers fill the north margin west of
# them.  Global routing of that corner needs extra iterations at every
# grade, and the repair at global route then moved and added cells there:
# rerouted in place, 43 to 82 nets took detours of up to 180 um through the
# spine (setup -570 ps, runs g1250-17 and g1250-18).  A layer adjustment of
# 0.20 in place of 0.25, as in the partition, left no detour and no
# overflow (setup +20.1 ps at global route, in a trial on the clock-stage
# database of g1250-18).
set_global_routing_layer_adjustment M2-$max_layer 0.20

# Hold margin at global route, as at the tree.  15 ps put some 900 hold
# buffers on paths 10 to 15 ps short, about 110 of them in that corner;
# the repair on extracted wires keeps 10 ps in any case.
set hold_margin 10
