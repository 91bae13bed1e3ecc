# ============================================================================
# finish.tcl : fill, final database, netlist, parasitics and timing
# ============================================================================

source [file dirname [info script]]/backend.tcl

set final_corners {slow typical fast}
open_built_stage 6_5_route_eco $final_corners

# Every row is filled, taps stay.  Decap cells are left out, since added
# after routing they can break spacing to the wires.
set fillers {}
foreach vt $vt_list {
  lappend fillers FILLER_ASAP7_75t_[vt_suffix $vt] FILLERxp5_ASAP7_75t_[vt_suffix $vt]
}
filler_placement $fillers
check_placement -verbose
global_connect

# Database and DEF before extraction, which drops the router's patches
save_stage 6_final
write_def $out_dir/6_final.def

write_verilog -remove_cells [physical_only_masters] $out_dir/6_final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/6_final.spef
foreach corner $final_corners {
  read_spef -corner $corner $out_dir/6_final.spef
}
read_built_constraints
report_corners 6_final
