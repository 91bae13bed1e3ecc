# ============================================================================
# clock.tcl : dpoa_top register tree and trunk, grade 1250
# ============================================================================
# The default grade's tree, with two steps between the tree builder and the
# root delay: branch buffers move to their loads, and sibling branches are
# balanced.  At this grade the router-link port registers may lie at most
# 40 ps from their mean clock arrival.  In run closure-3 the tree builder
# left two branch buffers of the north-west link registers in the spine,
# 55 um below their leaves and up to 130 um from the farthest one, and
# those leaves came 40 to 50 ps after the north-east ones (port-register
# skew 52.4 ps at the slow corner).

set tree_vt [vt_suffix [lindex $vt_list 0]]

# ---------------------------------------------------------------------------
# Tree shape
# ---------------------------------------------------------------------------

# Level of a branch buffer of the register tree from its name
# (clkbuf_<level>_...), or -1 for leaves, root, trunk and other cells
proc tree_level {inst} {
  if {[regexp {^clkbuf_([0-9]+)_} [$inst getName] -> level]} {
    return $level
  }
  return -1
}

# A buffer of the register tree, leaves included
proc tree_node {inst} {
  return [expr {[tree_level $inst] >= 0 || [string match clkbuf_leaf_* [$inst getName]]}]
}

# Input pins on a buffer's output net
proc output_loads {inst} {
  set loads {}
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Branch buffers, deepest level first
proc branch_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set level [tree_level $inst]
    if {$level >= 0} {
      lappend found [list $level $inst]
    }
  }
  return [lmap entry [lsort -integer -decreasing -index 0 $found] {lindex $entry 1}]
}

# A branch buffer that drives only leaf buffers, the farthest over more
# than the reach, moves to the middle of its leaves.  The long wire from its
# parent then carries one buffer input, and its leaves share short wires.
# The legalizer takes it to the nearest free site.  Higher branch buffers
# stay: moved to the middle of their loads, the first-level buffer of the
# north half landed where the spine meets the north margin, among the link
# input logic, and its wires pushed 16 nets there into detours of 50 to
# 100 um at global route (setup -207 ps in run g1250-17).
proc centre_far_branches {reach_um} {
  set block [ord::get_db_block]
  set reach [expr {round($reach_um * [$block getDbUnitsPerMicron])}]
  set moved 0
  foreach inst [branch_buffers] {
    set points {}
    foreach load [output_loads $inst] {
      if {![string match clkbuf_leaf_* [[$load getInst] getName]]} {
        set points {}
        break
      }
      lappend points [box_centre [[$load getInst] getBBox]]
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
    $inst setLocation [expr {round($sum_x / [llength $points]) - [$master getWidth] / 2}] \
      [expr {round($sum_y / [llength $points]) - [$master getHeight] / 2}]
    incr moved
    puts [format "clock: %s moved to the middle of its %d loads, %.1f um from the farthest" \
      [$inst getName] [llength $points] [expr {double($far) / [$block getDbUnitsPerMicron]}]]
  }
  detailed_placement -max_displacement $::legal_displacement
  puts "clock: $moved branch buffers moved to their loads"
}

# ---------------------------------------------------------------------------
# Branch balance
# ---------------------------------------------------------------------------

# Mean arrival at the slow corner, from the clock pin, of the sinks below
# each buffer of the register tree, and of each register that hangs from a
# branch buffer without a leaf buffer between
proc branch_means {clock} {
  set port [dict get [port_arrivals $clock] slow]
  set below {}
  foreach pin [clock_sinks $clock] {
    set time [expr {[dict get [rise_arrivals $pin $clock] slow] - $port}]
    set inst [sta::sta_to_db_inst [$pin instance]]
    set driver [driver_of [[$inst findITerm [get_name [$pin port]]] getNet]]
    if {$driver ne "" && [tree_level $driver] >= 0} {
      dict lappend below [$inst getName] $time
    }
    while {$driver ne ""} {
      if {[tree_node $driver]} {
        dict lappend below [$driver getName] $time
      }
      if {![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  }
  return [dict map {name times} $below {expr {[tcl::mathop::+ {*}$times] / [llength $times]}}]
}

# The children of each branch buffer (branches, leaves, and registers hung
# on it directly) arrive together: a child whose sinks come earlier than its
# latest sibling's by more than the tolerance gets a buffer ahead of it,
# one a round.  A buffer adds 20 to 27 ps here, so the tolerance is about
# half of that.
proc balance_branches {clock tolerance rounds} {
  set master ${::root_buffer}_[vt_suffix [lindex $::vt_list 0]]
  set block [ord::get_db_block]
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means [branch_means $clock]
    set early {}
    foreach parent [branch_buffers] {
      set children {}
      foreach load [output_loads $parent] {
        set child [$load getInst]
        if {[dict exists $means [$child getName]]} {
          lappend children [list $load [dict get $means [$child getName]]]
        }
      }
      if {[llength $children] < 2} {
        continue
      }
      set latest [tcl::mathfunc::max {*}[lmap child $children {lindex $child 1}]]
      foreach child $children {
        lassign $child load mean
        if {$latest - $mean > $tolerance} {
          lappend early $load
          puts [format "clock: %s at %.1f ps, %.1f ps before its latest sibling" \
            [[$load getInst] getName] $mean [expr {$latest - $mean}]]
        }
      }
    }
    if {![llength $early]} {
      puts "clock: branches balanced within [format %.0f $tolerance] ps after $round rounds"
      return
    }
    foreach load $early {
      set inst [$load getInst]
      lassign [$inst getLocation] x y
      insert_buffer -buffer_cell $master \
        -load_pins [get_pins [$inst getName]/[[$load getMTerm] getName]] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkbranch_delay_
    }
    detailed_placement -max_displacement $::legal_displacement
  }
  puts "clock: branches not balanced within [format %.0f $tolerance] ps after $rounds rounds"
}

# ---------------------------------------------------------------------------
# Register tree
# ---------------------------------------------------------------------------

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

set_propagated_clock [all_clocks]
centre_far_branches 40
balance_branches clk 12.0 6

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

# ---------------------------------------------------------------------------
# Port holds before routing
# ---------------------------------------------------------------------------
# Global route moves the tree by the routed offset of route.tcl (25 ps at
# the slow corner), and the routed tree lands there. The constraints that
# the stage reads next take this offset into the fast corner's arrival, so
# hold repair does not pad the link outputs for the unrouted tree's larger
# neighbour offset (four buffers on lnk_crd_count[1], run g1250-5).
set ::unrouted_tree_offset 25.0
