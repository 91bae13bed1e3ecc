# ============================================================================
# route_detail.tcl : detailed route and antenna check
# ============================================================================

source [file dirname [info script]]/session.tcl

read_db $out_dir/6_2_route_global.odb
source $::env(BLOCK_DIR)/route.tcl

set drc $out_dir/6_3_route_detail.drc.rpt
detailed_route -output_drc $drc -output_maze $out_dir/6_3_route_detail.maze.log -verbose 1

# The kit has no antenna rules, so the check only proves the wires complete
check_antennas -report_file $out_dir/6_3_route_detail.antenna.rpt

set violations 0
if {[file exists $drc]} {
  set handle [open $drc]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set handle [open $out_dir/6_3_route_detail.metrics w]
puts $handle [format "%-26s %d" router_violations $violations]
close $handle
puts "6_3_route_detail: $violations router violations"

save_stage 6_3_route_detail
