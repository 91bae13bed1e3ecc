# ============================================================================
# views_timing.tcl : Liberty view of a final block at one corner
# ============================================================================

source [file dirname [info script]]/backend.tcl

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.  The constraints' port offsets follow the corner.
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) $corner
set views $out_dir/views
file mkdir $views

# write_timing_model counts an input's driving cell into every arc, the
# clock port's too, so the view is written from the constraints without
# drivers
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set sdc $views/$design.$corner.sdc
set handle [open $sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $handle $line
  }
}
close $handle

set ::clock_tree_built 1
read_db $out_dir/6_final.odb
read_corner_views [list $corner]
read_spef $out_dir/6_final.spef
read_sdc $sdc
file delete $sdc

write_timing_model -library_name ${design}_$corner -cell_name $design \
  $views/${design}_$corner.lib.part
file rename -force $views/${design}_$corner.lib.part $views/${design}_$corner.lib
