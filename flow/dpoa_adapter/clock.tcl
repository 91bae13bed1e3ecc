# ============================================================================
# clock.tcl : dpoa_adapter clock tree, planned at 280 ps
# ============================================================================

set tree_vt [vt_suffix [lindex $vt_list 0]]

set held [detach_macro_clocks]

# Clusters of ten flops within 25 um keep the leaf level even.  Dummy
# loads are left out, because with two corners loaded the tree builder
# finds no layout for them (CTS-0118).
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$tree_vt \
  -buf_list [list BUFx4_ASAP7_75t_$tree_vt BUFx8_ASAP7_75t_$tree_vt BUFx12_ASAP7_75t_$tree_vt] \
  -sink_clustering_enable \
  -sink_clustering_size 10 \
  -sink_clustering_max_diameter 25 \
  -dont_use_dummy_load \
  -repair_clock_nets

# Leaf buffers more than 15 um from one of their registers move to them;
# the detailed placement after this file legalizes them
centre_far_leaves 15

# A register file's two clock pins of 25 fF each want a strong buffer, and
# the row strip beside them takes a BUFx8 at most
attach_macro_clocks $held BUFx8_ASAP7_75t_$tree_vt

set_root_delay $clock_port $clock_port $planned_insertion placement
