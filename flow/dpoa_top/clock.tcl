# ============================================================================
# clock.tcl : dpoa_top clock trees, its flops planned at 460 ps
# ============================================================================

# Clock wires are estimated on M5 (19 ohm/um), not at the kit's 51 ohm/um
set_wire_rc -clock -layer M5

# One buffer family in the first Vt, the root strong enough for the trunk
set tree_vt [vt_suffix [lindex $vt_list 0]]
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$tree_vt \
  -buf_list [list BUFx4_ASAP7_75t_$tree_vt BUFx8_ASAP7_75t_$tree_vt BUFx12_ASAP7_75t_$tree_vt] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50
