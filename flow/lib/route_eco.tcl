# ============================================================================
# route_eco.tcl : router violations left at macro pins
# ============================================================================

source [file dirname [info script]]/backend.tcl

open_built_stage 6_4_route_repair $timing_corners
source $::env(BLOCK_DIR)/route.tcl

# The repair's reroute can leave a spacing or end-of-line violation where a
# shared net meets a register file's pin.  That pin gets a net of its own
# from a buffer beside the macro, and only the nets it left are routed
# again.
set drc $out_dir/6_4_route_repair.drc.rpt
set pins [macro_pins_at $drc *]
if {[llength $pins] > 0} {
  set master [[ord::get_db] findMaster [role_cell buffer [lindex $vt_list 0]]]

  # insert_buffer -load_pins needs the legalizer set up, or it crashes
  detailed_placement -max_displacement $legal_displacement
  global_route -start_incremental
  set nets [cut_macro_pins $pins $master]
  detailed_placement -max_displacement $legal_displacement
  global_route -end_incremental
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  set drc $out_dir/6_5_route_eco.drc.rpt
  detailed_route -output_drc $drc -verbose 1
  check_antennas -report_file $out_dir/6_5_route_eco.antenna.rpt
}

set violations [expr {[llength [read_violations $drc]] / 2}]
set handle [open $out_dir/6_5_route_eco.metrics w]
puts $handle [format "%-26s %d" macro_pins_cut [llength $pins]]
puts $handle [format "%-26s %d" router_violations $violations]
close $handle
puts "6_5_route_eco: [llength $pins] macro pins cut, $violations router violations"

save_stage 6_5_route_eco
