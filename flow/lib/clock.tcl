# ============================================================================
# clock.tcl : clock tree, post-tree repair and legalization of a block
# ============================================================================

source [file dirname [info script]]/backend.tcl

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked apart from
# the registers, so their clock pins leave the net while it is built
proc detach_macro_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::get_port_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [sta::is_clock $pin]} {
        lappend held $iterm
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $held] macro clock pins held off the tree"
  return $held
}

# A leaf buffer fed by buffers alone from a port, not through a clock gate
proc on_port_tree {inst} {
  while {$inst ne ""} {
    set net [[$inst findITerm A] getNet]
    if {[llength [$net getBTerms]] > 0} {
      return 1
    }
    set inst [driver_of $net]
    if {$inst ne "" && ![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 0
}

# Each macro gets a buffer of its own beside its clock pins, fed from the
# net that feeds the register tree's nearest leaf buffer.  The macro is so
# clocked one buffer ahead of the registers' leaf level, which leaves its
# 50 ps hold time some room.
proc attach_macro_clocks {held master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]

  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [on_port_tree $inst]} {
      lappend leaves $inst
    }
  }

  set by_macro {}
  foreach iterm $held {
    dict lappend by_macro [$iterm getInst] $iterm
  }

  set index 0
  dict for {macro iterms} $by_macro {
    lassign [box_centre [[lindex $iterms 0] getBBox]] x y
    set box [$macro getBBox]
    set gap [expr {round(($::macro_halo + 0.6) * [$block getDbUnitsPerMicron])}]
    if {abs($x - [$box xMax]) < abs($x - [$box xMin])} {
      set x [expr {$x + $gap}]
    } else {
      set x [expr {$x - $gap - [$master getWidth]}]
    }

    set nearest ""
    set distance 1e18
    foreach leaf $leaves {
      lassign [$leaf getLocation] leaf_x leaf_y
      set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$d < $distance} {
        set nearest $leaf
        set distance $d
      }
    }
    set source [[[driver_of [[$nearest findITerm A] getNet]] findITerm A] getNet]

    set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
    set net [odb::dbNet_create $block clknet_macro_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
      $iterm connect $net
    }
    $buffer setLocation $x [expr {$y - [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    puts "clock: [$macro getName] on clkbuf_macro_$index, fed from [$source getName]"
    incr index
  }
}

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
read_db $out_dir/5_place_detail.odb
read_corner_views $timing_corners
read_constraints
set_clock_wires
set_routing_layers -signal $min_layer-$max_layer

source $::env(BLOCK_DIR)/clock.tcl

set_propagated_clock [all_clocks]
estimate_parasitics -placement
detailed_placement -max_displacement $legal_displacement
report_clock_latency -include_internal_latency > $out_dir/6_1_clock.built.rpt

# Port budgets now count from the built tree's mean arrival
set ::clock_tree_built 1
read_constraints
set_clock_wires
estimate_parasitics -placement

repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -repair_tns 100
detailed_placement -max_displacement $legal_displacement
check_placement -verbose

estimate_parasitics -placement
foreach corner $timing_corners {
  report_clock_skew -scenes $corner > $out_dir/6_1_clock.skew.$corner.rpt
  report_clock_latency -scenes $corner -include_internal_latency > $out_dir/6_1_clock.latency.$corner.rpt
}
report_corners 6_1_clock
save_stage 6_1_clock
