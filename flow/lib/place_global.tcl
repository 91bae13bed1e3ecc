# ============================================================================
# place_global.tcl : global placement and scan stitching
# ============================================================================

source [file dirname [info script]]/session.tcl
source $flow_lib/scan.tcl

open_stage 3_power

# Constant drivers, many of them the macros' write masks, one per load
foreach {role pin} {tielo L tiehi H} {
  set cell [get_lib_cells [role_cell $role [lindex $vt_list 0]]]
  set library [get_name [get_property $cell library]]
  repair_tie_fanout -separation 0.5 $library/[get_name $cell]/$pin
}

global_placement -density $place_density -timing_driven -pad_left 1 -pad_right 1

scan_stitch $scan_chains $scan_in_port $scan_out_port $scan_tail_exclude

# Endpoints and constraints are judged on the stitched netlist
estimate_parasitics -placement
check_constraints
report_stage 4_place_global
save_stage 4_place_global
