# ============================================================================
# route.tcl : dpoa_top routing layers and margins at global route
# ============================================================================

# Signals on M2 to M7, with M1 for pin access only.  Over the partitions
# only M7 is free, so nets between the spine and the lanes' die edge cross
# there.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Global routes read the top's clock nets across the partitions up to
# 170 ps slow, where the placement estimate and the partition's own routes
# agree within 30 ps, so the tree and timing are repaired only on the
# extracted wires after routing.
set global_route_repair 0

# Margins against extraction, as in the partition.  The trunk is mostly
# buffers, so its routed wires add less than the registers' tree.
set setup_margin 50
set hold_margin  15
set slew_margin  20
set routed_tree_offset  25.0
set routed_trunk_offset 10.0
