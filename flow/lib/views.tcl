# ============================================================================
# views.tcl : abstract, netlist, parasitics and layout of a final block
# ============================================================================

source [file dirname [info script]]/backend.tcl

set views $out_dir/views
file mkdir $views

open_built_stage 6_final slow
read_spef $out_dir/6_final.spef
read_built_constraints

# Signal pins on M4 and supply pins on M6.  The obstruction covers every
# layer up to the routing limit, and M6 is left to the top between the
# supply straps.
write_abstract_lef -bloat_occupied_layers $views/$design.lef.part
set handle [open $views/$design.lef.part]
set lines [split [read $handle] \n]
close $handle
set above {}
set found 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    if {$found} {
      lappend above [$layer getName]
    }
    if {[$layer getName] eq $max_layer} {
      set found 1
    }
  }
}
set kept {}
set skipping 0
set in_obstruction 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  }
  if {$in_obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    set skipping [expr {$layer in $above}]
  }
  if {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
    set skipping 0
  }
  if {!$skipping} {
    lappend kept $line
  }
}
set handle [open $views/$design.lef.part w]
puts -nonewline $handle [join $kept \n]
close $handle
file rename -force $views/$design.lef.part $views/$design.lef

write_verilog -remove_cells [physical_only_masters] $views/$design.v
file copy -force $out_dir/6_final.spef $views/$design.spef
write_sdc -no_timestamp $views/$design.sdc
file copy -force $out_dir/6_final.gds $views/final.gds
