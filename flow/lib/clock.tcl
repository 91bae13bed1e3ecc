# ============================================================================
# clock.tcl : clock tree, post-tree repair and legalization of a block
# ============================================================================

source [file dirname [info script]]/backend.tcl

# ---------------------------------------------------------------------------
# Macro clock pins
# ---------------------------------------------------------------------------

# The tree builder puts macros on a tree of their own, clocked apart from
# the registers, so their clock pins leave the net while it is built.  A
# macro clock pin behind a clock gate of its own stays on the gate, and the
# gate's clock pin leaves the net instead.
proc detach_macro_clocks {} {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::get_port_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {![$iterm isInputSignal] || ![sta::is_clock $pin]} {
        continue
      }
      set gate [driver_of [$iterm getNet]]
      if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
        set gate_clock [$gate findITerm CLK]
        if {[$gate_clock getNet] ne "NULL"} {
          lappend held $gate_clock
          $gate_clock disconnect
        }
      } else {
        lappend held $iterm
        $iterm disconnect
      }
    }
  }
  puts "clock: [llength $held] macro clock pins and macro clock gates held off the tree"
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

# The register tree's net that feeds the nearest leaf buffer to a point,
# one buffer ahead of the registers' leaf level, or further up by levels
proc feed_near {leaves x y {levels 1}} {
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
  set net [[$nearest findITerm A] getNet]
  for {set level 0} {$level < $levels} {incr level} {
    set net [[[driver_of $net] findITerm A] getNet]
  }
  return $net
}

# Rows of the strip beside a macro's pin edge, from south to north, and
# whether the strip lies east of the macro
proc strip_rows {macro pin_box} {
  set block [ord::get_db_block]
  set box [$macro getBBox]
  set reach [expr {round(($::macro_halo + 1.2) * [$block getDbUnitsPerMicron])}]
  set east [expr {abs([$pin_box xMax] - [$box xMax]) < abs([$pin_box xMin] - [$box xMin])}]
  set rows {}
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {$east && ([$row_box xMin] < [$box xMax] || [$row_box xMin] > [$box xMax] + $reach)} {
      continue
    }
    if {!$east && ([$row_box xMax] > [$box xMin] || [$row_box xMax] < [$box xMin] - $reach)} {
      continue
    }
    lappend rows [list [$row_box yMin] $row]
  }
  return [list [lmap entry [lsort -integer -index 0 $rows] {lindex $entry 1}] $east]
}

# Index of the strip row at a height
proc row_at {rows y} {
  set found 0
  set index 0
  foreach row $rows {
    if {[[$row getBBox] yMin] > $y} {
      break
    }
    set found $index
    incr index
  }
  return $found
}

# A cell fixed in a strip row, on the side nearest the macro next to the
# row's end cap, so that the legalizer moves other cells out of its way
proc fix_in_strip {inst row east} {
  set row_box [$row getBBox]
  set endcap [[[ord::get_db] findMaster [role_cell tap [lindex $::vt_list 0]]] getWidth]
  if {$east} {
    set x [expr {[$row_box xMin] + $endcap}]
  } else {
    set x [expr {[$row_box xMax] - $endcap - [[$inst getMaster] getWidth]}]
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [$row_box yMin]
  $inst setPlacementStatus FIRM
}

# A buffer from a net to a macro clock pin
proc buffer_macro_pin {iterm source master index} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block $master clkbuf_macro_$index]
  set net [odb::dbNet_create $block clknet_macro_$index]
  $net setSigType CLOCK
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  return $buffer
}

# Every macro clock pin gets a buffer of its own in the row strip beside
# it, because the register file's clock pins take 25 fF each.  A pin's
# feed is the net one buffer ahead of the nearest leaf, so the macro is
# clocked about one buffer ahead of the registers, which leaves its 50 ps
# hold time some room.  Behind a clock gate the gate takes that net and
# drives the buffer from the strip row next to it.
proc attach_macro_clocks {held master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]

  set leaves {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]] && [on_port_tree $inst]} {
      lappend leaves $inst
    }
  }

  # Each macro's clock pins, with the gate in front of each
  set by_macro {}
  foreach iterm $held {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      dict lappend by_macro $inst [list $iterm ""]
      continue
    }
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        dict lappend by_macro [$load getInst] [list $load $iterm]
      }
    }
  }

  # From south to north: the first gate goes below its buffer, later ones
  # above theirs
  set index 0
  dict for {macro entries} $by_macro {
    set entries [lsort -command {apply {{a b} {
      expr {[[[lindex $a 0] getBBox] yMin] - [[[lindex $b 0] getBBox] yMin]}
    }}} $entries]
    lassign [strip_rows $macro [[lindex $entries 0 0] getBBox]] rows east
    set next_free -1
    set position 0
    foreach entry $entries {
      lassign $entry pin gate_clock
      lassign [box_centre [$pin getBBox]] x y
      set source [feed_near $leaves $x $y]
      set row [expr {max([row_at $rows $y], $next_free)}]
      if {$gate_clock eq ""} {
        set buffer [buffer_macro_pin $pin $source $master $index]
        fix_in_strip $buffer [lindex $rows $row] $east
        set next_free [expr {$row + 1}]
        puts "clock: [$macro getName]/[[$pin getMTerm] getName] on [$buffer getName], fed from [$source getName]"
      } else {
        set gate [$gate_clock getInst]
        set buffer [buffer_macro_pin $pin [$pin getNet] $master $index]
        if {$position == 0} {
          set row [expr {max($row, 1)}]
          fix_in_strip $gate [lindex $rows [expr {$row - 1}]] $east
          fix_in_strip $buffer [lindex $rows $row] $east
          set next_free [expr {$row + 1}]
        } else {
          fix_in_strip $buffer [lindex $rows $row] $east
          fix_in_strip $gate [lindex $rows [expr {$row + 1}]] $east
          set next_free [expr {$row + 2}]
        }
        $gate_clock connect $source
        puts "clock: [$macro getName]/[[$pin getMTerm] getName] on [$buffer getName] through [$gate getName], fed from [$source getName]"
      }
      incr index
      incr position
    }
  }
}

# A leaf buffer of the register tree left far from its flops: the tree
# builder hangs a small group of far registers on the nearest branch of its
# H-tree, and the buffer at that branch then drives them over a long wire
# (six flops 55 um away from their leaf BUFx12 read 60.27 ps of clock slew
# at the typical corner against 60, run closure-1).  Such a buffer moves to
# the middle of its registers, so that the long wire carries one buffer
# input instead of the flops.
proc centre_far_leaves {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_macro_* [$inst getName]] ||
        [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set points {}
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[$master isBlock] || [string match BUF* [$master getName]] ||
          [string match ICG* [$master getName]]} {
        set points {}
        break
      }
      lappend points [box_centre [$load getBBox]]
    }
    if {[llength $points] == 0} {
      continue
    }
    lassign [box_centre [$inst getBBox]] x y
    set far 0
    set sum_x 0
    set sum_y 0
    foreach point $points {
      lassign $point px py
      set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
      set sum_x [expr {$sum_x + $px}]
      set sum_y [expr {$sum_y + $py}]
    }
    if {$far <= $reach} {
      continue
    }
    set master [$inst getMaster]
    set new_x [expr {round($sum_x / [llength $points]) - [$master getWidth] / 2}]
    set new_y [expr {round($sum_y / [llength $points]) - [$master getHeight] / 2}]
    $inst setLocation $new_x $new_y
    incr moved
    puts [format "clock: %s moved to the middle of its %d registers, %.1f um from the farthest" \
      [$inst getName] [llength $points] [expr {double($far) / [$block getDbUnitsPerMicron]}]]
  }
  puts "clock: $moved leaf buffers moved to their registers"
  return $moved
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
