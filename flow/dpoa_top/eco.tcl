# ============================================================================
# eco.tcl : dpoa_top repair after global placement
# ============================================================================

# Port buffers, the lane ports' beside the partitions' outer edges
buffer_ports -inputs -outputs

# Slew, capacitance and fanout
repair_design

# Setup at ideal clocks, with the clock tree's share left as margin
repair_timing -setup -setup_margin 0 -repair_tns 100
