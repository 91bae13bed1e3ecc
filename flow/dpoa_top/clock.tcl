# ============================================================================
# clock.tcl : dpoa_top register tree and partition clock trunk
# ============================================================================

set tree_vt [vt_suffix [lindex $vt_list 0]]

# The partitions' clock pins leave the net while the registers' tree is
# built, and get a trunk of their own afterwards
set held [detach_macro_clocks]

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_$tree_vt \
  -buf_list [list BUFx4_ASAP7_75t_$tree_vt BUFx8_ASAP7_75t_$tree_vt BUFx12_ASAP7_75t_$tree_vt] \
  -sink_clustering_enable \
  -sink_clustering_size 20 \
  -sink_clustering_max_diameter 50 \
  -dont_use_dummy_load \
  -repair_clock_nets

set_root_delay $clock_port $clock_port $planned_insertion placement

# ---------------------------------------------------------------------------
# Trunk
# ---------------------------------------------------------------------------
# One strong buffer at the centre of the four clock pins, in the channel
# across the spine, drives them over wires of equal length
set block [ord::get_db_block]
set centre_x 0
set centre_y 0
foreach iterm $held {
  lassign [box_centre [$iterm getBBox]] x y
  set centre_x [expr {$centre_x + $x / double([llength $held])}]
  set centre_y [expr {$centre_y + $y / double([llength $held])}]
}
set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_$tree_vt]
set centre [odb::dbInst_create $block $master clktrunk_centre]
set trunk_net [odb::dbNet_create $block clknet_trunk]
$trunk_net setSigType CLOCK
[$centre findITerm A] connect [[$block findBTerm $clock_port] getNet]
[$centre findITerm Y] connect $trunk_net
foreach iterm $held {
  $iterm connect $trunk_net
}
$centre setLocation [expr {round($centre_x - [$master getWidth] / 2)}] \
  [expr {round($centre_y - [$master getHeight] / 2)}]
$centre setPlacementStatus PLACED
detailed_placement -max_displacement $legal_displacement

# The constraints before the tree hold the partitions' clock pins at their
# planned latency, which would hide the trunk
foreach iterm $held {
  unset_clock_latency [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
set_trunk_delay $clock_port $clock_port $trunk_insertion placement
