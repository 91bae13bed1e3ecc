# ============================================================================
# floorplan.tcl : dpoa_top die, partitions and pins
# ============================================================================

# ---------------------------------------------------------------------------
# Die
# ---------------------------------------------------------------------------
set partition [[lindex [instances_of dpoa_adapter] 0] getMaster]
set partition_width  [microns [$partition getWidth]]
set partition_height [microns [$partition getHeight]]

# Two partitions a side of the spine and two above each other, with the
# margins that hold the port buffers.  Every figure is a multiple of 0.432
# in x and 2.16 in y, so the partitions' origins and pins land on the top's
# sites and tracks.  The 10.8 channel is the largest such height below 12.
set die_width [expr {$margin_west + 2 * $partition_width + $spine_width + $margin_east}]
set die_height [expr {$margin_south + 2 * $partition_height + $channel_height + $margin_north}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
  -site $site
make_asap7_tracks

# ---------------------------------------------------------------------------
# Partitions
# ---------------------------------------------------------------------------
# One abstract for all four: R0 west and MY east, so every copy has its
# inner edge on the spine and its lanes on the die edge
set west_x  $margin_west
set east_x  [expr {$margin_west + $partition_width + $spine_width}]
set south_y $margin_south
set north_y [expr {$margin_south + $partition_height + $channel_height}]

set quadrant [dict create \
  0 [list $west_x $north_y R0] \
  1 [list $west_x $south_y R0] \
  2 [list $east_x $north_y MY] \
  3 [list $east_x $south_y MY]]

foreach inst [instances_of dpoa_adapter] {
  regexp {([0-9]+)$} [$inst getName] -> index
  lassign [dict get $quadrant $index] x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------
set spine_centre [expr {$margin_west + $partition_width + $spine_width / 2}]
set pitch 0.096

# North edge over the spine: link, clocks and resets, APB
set north [concat [ports_matching lnk_*] [ports_matching clk] [ports_matching rst_n] \
  [ports_matching pclk] [ports_matching presetn] [ports_matching apb_*]]
set start [pin_track [expr {$spine_centre - [llength $north] / 2 * $pitch}]]
place_edge_pins $north top $start $pitch

# South edge of the spine: scan and test
set south [concat [ports_matching scan_in*] [ports_matching scan_en] \
  [ports_matching test_mode] [ports_matching scan_out*]]
set start [pin_track [expr {$spine_centre - [llength $south] / 2 * 2 * $pitch}]]
place_edge_pins $south bottom $start [expr {2 * $pitch}]

# Lane ports on the die edge beside their partition's outer edge, each at
# the height of the partition pin that drives it
set die [[ord::get_db_block] getDieArea]
foreach name [ports_matching phy*] {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne "dpoa_adapter"} {
      continue
    }
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$inst getOrient] eq "R0"} {
      set x [microns [$die xMin]]
    } else {
      set x [microns [$die xMax]]
    }
    place_pin -pin_name $name -layer $pin_layer -location [list $x $y] \
      -pin_size {0.24 0.024} -force_to_die_boundary
  }
}
