# ============================================================================
# gds.tcl : GDS of a final database by KLayout
# ============================================================================

source [file dirname [info script]]/session.tcl

set lefs [concat [list $tech_lef] [cell_lefs $vt_list]]
foreach macro $macros {
  lappend lefs $macro_lef($macro)
}
set layouts {}
foreach vt $vt_list {
  lappend layouts $platform_dir/gds/asap7sc7p5t_28_[vt_suffix $vt]_220121a.gds
}

set blocks {}
# KLayout reads LEF paths from the DEF's folder, so these are made absolute
foreach block $hard_blocks {
  lappend lefs [file normalize [hard_block_views]/$block.lef]
  lappend blocks [file normalize [hard_block_views]/final.gds]
}

# The register file ships no layout and stays an empty cell
set empty fakeregfile_.*

exec klayout -zz -r $flow_lib/gds.py -rd def_file=$out_dir/6_final.def \
  -rd tech_file=$platform_dir/KLayout/asap7.lyt -rd lefs=[join $lefs ,] \
  -rd layouts=[join $layouts ,] -rd blocks=[join $blocks ,] -rd top=$design -rd allow_empty=$empty \
  -rd out=$out_dir/6_final.partial.gds >@ stdout 2>@ stderr
file rename -force $out_dir/6_final.partial.gds $out_dir/6_final.gds
puts "gds: $out_dir/6_final.gds"
