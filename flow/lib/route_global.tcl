# ============================================================================
# route_global.tcl : global route and repair on its parasitics
# ============================================================================

source [file dirname [info script]]/backend.tcl

open_built_stage 6_1_clock $timing_corners
source $::env(BLOCK_DIR)/route.tcl
if {[info exists pin_edge_keepout]} {
  keep_vias_off_pin_edges $pin_edge_keepout
}

set congestion $out_dir/6_2_route_global.congestion

global_route -congestion_report_file $congestion.rpt -verbose

# Routed clock wires run longer than their estimate, so gated branches are
# balanced and the root delay is set again on global routes.  A clock of
# the stage's own measures them, because the constraints are read only
# afterwards.
create_clock -name routed_tree -period $clock_period [get_ports $clock_port]
set_propagated_clock [get_clocks routed_tree]
balance_clock_gates routed_tree global_routing
set_root_delay routed_tree $clock_port [expr {$planned_insertion + $routed_tree_offset}] \
  global_routing
if {[llength $hard_blocks]} {
  set_trunk_delay routed_tree $clock_port [expr {$trunk_insertion + $routed_trunk_offset}] \
    global_routing
}
delete_clock [get_clocks routed_tree]

estimate_parasitics -global_routing
read_built_constraints
estimate_parasitics -global_routing
report_corners 6_2_route_global.routed

# Slew and capacitance, then timing, each legalized and rerouted in place
repair_design -slew_margin $slew_margin
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $congestion.design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin -repair_tns 100
global_route -start_incremental
detailed_placement -max_displacement $legal_displacement
global_route -end_incremental -congestion_report_file $congestion.timing.rpt
check_placement -verbose

estimate_parasitics -global_routing
report_corners 6_2_route_global
save_stage 6_2_route_global
