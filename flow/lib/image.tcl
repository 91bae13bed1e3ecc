# ============================================================================
# image.tcl : picture of a block's latest database
# ============================================================================

source [file dirname [info script]]/session.tcl

foreach stage {6_final 5_place_detail 4_place_global 3_power 2_floorplan} {
  if {[file exists $out_dir/$stage.odb]} {
    break
  }
}
read_db $out_dir/$stage.odb

# A routed block shows its signal layers, a placed one its cells and grid.
# The final DEF is the one written before extraction.
set def $out_dir/$stage.def
if {$stage eq "6_final"} {
  set picture $build_dir/${design}_routed.png
  set shown {OUTLINE M2 M3 M4 M5 M6}
} else {
  set picture $build_dir/${design}_placed.png
  write_def $def
  set shown {OUTLINE M4 M4.PIN M5 M6 M6.PIN}
}

set lefs [concat [list $tech_lef] [cell_lefs $vt_list]]
foreach macro $macros {
  lappend lefs $macro_lef($macro)
}
foreach block $hard_blocks {
  lappend lefs [hard_block_views]/$block.lef
}

set die [[ord::get_db_block] getDieArea]
set width 2400
set height [expr {int($width * [$die dy] / [$die dx])}]
exec klayout -zz -r $flow_lib/image.py -rd def_file=$def -rd lefs=[join $lefs ,] \
  -rd shown=[join $shown ,] -rd out=$picture -rd width=$width -rd height=$height
puts "image: $picture from $stage"
