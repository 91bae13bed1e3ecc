# ============================================================================
# route.tcl : dpoa_adapter routing layers and margins at global route
# ============================================================================

# Signals on M2 to M5, with M1 for pin access only.  The clock stays on M4
# and M5, the layer its wires were estimated on.
set_routing_layers -signal M2-$max_layer -clock M4-$max_layer
# At 0.25 six global cells below the macro row's south edge stayed one track
# over after every extra iteration (run closure-1), where the pin channels,
# whose strips now hold the register files' clock gates, open onto the rows
set_global_routing_layer_adjustment M2-$max_layer 0.20

# The register files' pin edges on M4 take no vias from M5 (backend.tcl):
# a via dropped there left an M4 spacing marker at a register file in every
# route of run closure-1
set pin_edge_keepout M4

# Against extraction, global routes read the long lane paths some 45 ps
# fast, hold slack some 5 ps high, slews 10% low and the clock tree 25 ps
# slow.  Repair at global route keeps those margins, and the root delay is
# set that much above the plan.
set setup_margin 50
set hold_margin  15
set slew_margin  20
set routed_tree_offset 25.0

# Repair on extracted wires below these margins.  Flat timing at the top
# read hold 7.2 ps lower than the partition alone (top-signoff-3), so the
# partition keeps that and 5 ps for the repair's own error.
set eco_setup_margin 30
set eco_hold_margin  12

# Sign-off read seven pins at 325.7 ps on a 320 ps slew limit after the
# repair on extracted wires (clean run closure-1), so the ECO stage sizes up
# every driver over this bound in ps, 10% inside the limit, as at the top
set eco_max_slew 288
