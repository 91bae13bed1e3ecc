# ============================================================================
# route.tcl : dpoa_adapter routing layers and margins at global route
# ============================================================================

# Signals on M2 to M5, with M1 for pin access only.  The clock stays on M4
# and M5, the layer its wires were estimated on.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# Against extraction, global routes read the long lane paths some 45 ps
# fast, hold slack some 5 ps high, slews 10% low and the clock tree 25 ps
# slow.  Repair at global route keeps those margins, and the root delay is
# set that much above the plan.
set setup_margin 50
set hold_margin  15
set slew_margin  20
set routed_tree_offset 25.0
