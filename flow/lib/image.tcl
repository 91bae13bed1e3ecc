# ============================================================================
# image.tcl : picture of a block's latest placed database
# ============================================================================

source [file dirname [info script]]/session.tcl

foreach stage {5_place_detail 4_place_global 3_power 2_floorplan} {
  if {[file exists $out_dir/$stage.odb]} {
    break
  }
}
read_db $out_dir/$stage.odb
write_def $out_dir/$stage.def

set lefs [concat [list $tech_lef] [cell_lefs $vt_list]]
foreach macro $macros {
  lappend lefs $macro_lef($macro)
}
foreach block $hard_blocks {
  lappend lefs $build_dir/$block/$block.lef
}

set die [[ord::get_db_block] getDieArea]
set width 2400
set height [expr {int($width * [$die dy] / [$die dx])}]
exec klayout -zz -r $flow_lib/image.py -rd def_file=$out_dir/$stage.def \
  -rd lefs=[join $lefs ,] -rd out=$build_dir/${design}_placed.png \
  -rd width=$width -rd height=$height
puts "image: $build_dir/${design}_placed.png from $stage"
