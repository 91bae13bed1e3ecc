# ============================================================================
# abstract.tcl : LEF and Liberty views of a placed partition
# ============================================================================

source [file dirname [info script]]/session.tcl

# The timing model counts an input's driving cell into every arc, and at the
# clock port that cell drives every clock pin of the unbuilt tree.  The views
# are therefore written from a copy of the constraints without drivers.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
file mkdir $out_dir/abstract
set handle [open $out_dir/abstract/abstract_$::env(VIEW_CORNER).sdc w]
foreach line [split $text \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $handle $line
  }
}
close $handle
set ::env(SDC) $out_dir/abstract/abstract_$::env(VIEW_CORNER).sdc

# One corner a session, as for the final views
set corner $::env(VIEW_CORNER)
set ::env(SIGNOFF_ROLE) $corner
open_stage 5_place_detail

# Before the tree the top times the partition with an ideal clock, so clock
# nets get no wire
set_wire_rc -clock -resistance 0 -capacitance 0
estimate_parasitics -placement

# Every layer the partition uses is blocked whole, so the top routes over it
# on M7 only and joins its supply pins on M6
set views $out_dir/abstract
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib
