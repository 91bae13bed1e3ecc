# ============================================================================
# backend.tcl : corners, clock wires and reports after placement
# ============================================================================

source [file dirname [info script]]/session.tcl

# The fast libraries carry arcs that the slow ones lack, and the register
# file's one view is read for every corner
suppress_message STA 1111
suppress_message STA 1140

# Setup is repaired at the slow corner, hold at the slow and fast ones
set timing_corners {slow fast}

# Repair margins in ps, before routing
set setup_margin 0
set hold_margin  10

# Legalization may move a cell from a short row strip in a macro channel
# down past the macros
set legal_displacement {500 300}

# Clock wires are estimated on M5 (19 ohm/um), where the clock is routed,
# not at the kit's 51 ohm/um.  read_constraints resets them.
proc set_clock_wires {} {
  set_wire_rc -clock -layer M5
}

proc read_corner_views {corners} {
  suppress_message STA 1212
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [cell_libs $::vt_list $corner] {
      read_liberty -corner $corner $lib
    }
    foreach macro $::macros {
      read_liberty -corner $corner $::macro_lib($macro)
    }
    foreach block $::hard_blocks {
      read_liberty -corner $corner [hard_block_views]/${block}_$corner.lib
    }
  }
}

# A stage after the tree, without its constraints yet
proc open_built_stage {stage corners} {
  set ::clock_tree_built 1
  read_db $::out_dir/$stage.odb
  read_corner_views $corners
  set_asap7_rc
  set_clock_wires
  set_routing_layers -signal $::min_layer-$::max_layer
}

# Port budgets count from the built tree's mean arrival, measured as the
# constraints are read, so they are read once the stage's parasitics are
# in place.  A second read in the same session is refused once an input
# delay has a reference pin.
proc read_built_constraints {} {
  read_constraints
  set_clock_wires
}

# Masters without a timing view (taps and fill), which netlists leave out
proc physical_only_masters {} {
  set names {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![$master isBlock] && [sta::find_liberty_cell [$master getName]] eq "NULL"} {
        lappend names [$master getName]
      }
    }
  }
  return $names
}

# ---------------------------------------------------------------------------
# Clock arrivals
# ---------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Clock pins of a clock's flops and of every macro.  A hardened block's
# clock pin hangs from the trunk, which is measured apart.
proc clock_sinks {clock} {
  set pins {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] getName] ni $::hard_blocks} {
      lappend pins $pin
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $::hard_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::get_port_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [sta::is_clock $pin] && [lsearch -exact $pins $pin] < 0} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Rising arrival of a clock at a pin per corner in ps, midway between the
# early and late derates
proc rise_arrivals {pin clock} {
  sta::worst_slack_cmd max
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> corner name] &&
          $name eq $clock} {
        dict lappend times $corner [$path arrival]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {
    expr {1e12 * ([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}
  }]
}

# Arrival at the clock port's first load, which holds the driving cell's
# delay
proc port_arrivals {clock} {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
  set iterm [lindex [$net getITerms] 0]
  return [rise_arrivals [sta::get_port_pin_error pin \
    [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] $clock]
}

# Per corner: sinks, least, mean and greatest arrival from the clock pin of
# the block, in ps
proc tree_arrivals {clock} {
  set port [port_arrivals $clock]
  set times {}
  foreach pin [clock_sinks $clock] {
    dict for {corner time} [rise_arrivals $pin $clock] {
      dict lappend times $corner [expr {$time - [dict get $port $corner]}]
    }
  }
  set summary {}
  dict for {corner values} $times {
    dict set summary $corner [list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $summary
}

proc tree_mean {clock corner} {
  return [lindex [dict get [tree_arrivals $clock] $corner] 2]
}

# Clock pins of the hardened blocks
proc trunk_sinks {clock} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::hard_blocks} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::get_port_pin_error pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {[$iterm isInputSignal] && [sta::is_clock $pin]} {
        lappend pins $pin
      }
    }
  }
  return $pins
}

# Per corner: least, mean and greatest arrival at the blocks' clock pins,
# from the clock port, in ps
proc trunk_arrivals {clock} {
  set port [port_arrivals $clock]
  set times {}
  foreach pin [trunk_sinks $clock] {
    dict for {corner time} [rise_arrivals $pin $clock] {
      dict lappend times $corner [expr {$time - [dict get $port $corner]}]
    }
  }
  set summary {}
  dict for {corner values} $times {
    dict set summary $corner [list [llength $values] [tcl::mathfunc::min {*}$values] \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::max {*}$values]]
  }
  return $summary
}

# ---------------------------------------------------------------------------
# Root delay
# ---------------------------------------------------------------------------

# A register file's pin layer is free of its obstruction in a narrow band
# along the pin edge, where the pins end.  The router dropped vias from the
# layer above into that band, whose landing then stood too close to the
# obstruction (an M4 spacing marker in runs closure-1 and before), and its
# repair passes never moved them.  An obstruction on the layer above, over
# the band, keeps vias out of it; the pins are still reached along their
# own layer from outside the macro.
proc keep_vias_off_pin_edges {pin_layer_name} {
  set block [ord::get_db_block]
  set pin_layer [[ord::get_db_tech] findLayer $pin_layer_name]
  set above [[$pin_layer getUpperLayer] getUpperLayer]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
      continue
    }
    # The pin edge in the master's frame, and the band's depth: the gap
    # between that edge and the obstruction on the pin layer
    set west 0
    set east 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] ne $pin_layer} {
            continue
          }
          if {[$shape xMin] == 0} {
            incr west
          } elseif {[$shape xMax] == [$master getWidth]} {
            incr east
          }
        }
      }
    }
    if {$west == 0 && $east == 0} {
      continue
    }
    set depth [$master getWidth]
    foreach obs [$master getObstructions] {
      if {[$obs getTechLayer] ne $pin_layer} {
        continue
      }
      if {$west >= $east} {
        set depth [expr {min($depth, [$obs xMin])}]
      } else {
        set depth [expr {min($depth, [$master getWidth] - [$obs xMax])}]
      }
    }
    # The same edge once placed: the side that the pins lie on
    set box [$inst getBBox]
    set pins_x 0
    set pins 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        set pins_x [expr {$pins_x + [lindex [box_centre [$iterm getBBox]] 0]}]
        incr pins
      }
    }
    set mean [expr {$pins_x / max($pins, 1)}]
    if {abs($mean - [$box xMin]) < abs($mean - [$box xMax])} {
      set x1 [$box xMin]
      set x2 [expr {[$box xMin] + $depth}]
    } else {
      set x1 [expr {[$box xMax] - $depth}]
      set x2 [$box xMax]
    }
    odb::dbObstruction_create $block $above $x1 [$box yMin] $x2 [$box yMax]
    incr count
  }
  puts "route: [$above getName] kept out of the pin edge band of $count macros"
  return $count
}

proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc root_buffers {port} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clkroot_${port}_* [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

# Buffers between the clock port and the tree's root set the mean arrival
# of a clock at the slow corner to the planned insertion delay.  They sit
# beside the port, and the tree below them is left as built.  Parasitics
# come from placement or from global routes, which are then updated in
# place after each change.
proc set_root_delay {clock port target parasitics} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set die [$block getDieArea]
  set inset [expr {3 * [$block getDbUnitsPerMicron]}]
  lassign [box_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x y
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset) / 1000.0}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset) / 1000.0}]
  set master ${::root_buffer}_[vt_suffix [lindex $::vt_list 0]]

  estimate_parasitics -$parasitics
  set mean [tree_mean $clock slow]
  set step 20.0
  set changes 0
  while {abs($target - $mean) > $step / 2} {
    if {$mean > $target && [llength [root_buffers $port]] == 0} {
      break
    }
    if {$changes == 16} {
      error "clock: $clock still at [format %.1f $mean] ps after $changes root changes"
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    if {$mean < $target} {
      # insert_buffer needs the legalizer set up on global routes, or it crashes
      if {$parasitics eq "global_routing"} {
        detailed_placement -max_displacement $::legal_displacement
      }
      insert_buffer -buffer_cell $master -net [[$bterm getNet] getName] -location [list $x $y] \
        -buffer_name clkroot_${port}_
    } else {
      remove_buffers [get_cells [lindex [root_buffers $port] 0]]
    }
    if {$parasitics eq "global_routing"} {
      detailed_placement -max_displacement $::legal_displacement
      global_route -end_incremental
    }
    estimate_parasitics -$parasitics
    set now [tree_mean $clock slow]
    set step [expr {abs($now - $mean)}]
    set mean $now
    incr changes
  }
  puts [format "clock: %d root buffers, mean arrival %.1f ps at the slow corner, %.0f planned" \
    [llength [root_buffers $port]] $mean $target]
}

# The trunk to the blocks' clock pins is a chain of buffers from the clock
# port to one buffer at the pins' centre, which drives all of them over
# wires of equal length.  Buffers at the head of the chain, beside the
# port, set the mean arrival at the pins to the planned trunk delay.
proc trunk_buffers {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clktrunk_chain_* [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc trunk_head {} {
  set block [ord::get_db_block]
  set head [$block findInst clktrunk_centre]
  while {1} {
    set driver [driver_of [[$head findITerm A] getNet]]
    if {$driver eq "" || ![string match clktrunk_* [$driver getName]]} {
      return $head
    }
    set head $driver
  }
}

proc set_trunk_delay {clock port target parasitics} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set die [$block getDieArea]
  set inset [expr {3 * [$block getDbUnitsPerMicron]}]
  lassign [box_centre [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]] x y
  set x [expr {min(max($x, [$die xMin] + $inset), [$die xMax] - $inset) / 1000.0}]
  set y [expr {min(max($y, [$die yMin] + $inset), [$die yMax] - $inset) / 1000.0}]
  set master ${::root_buffer}_[vt_suffix [lindex $::vt_list 0]]

  estimate_parasitics -$parasitics
  set mean [lindex [dict get [trunk_arrivals $clock] slow] 2]
  set step 20.0
  set changes 0
  while {abs($target - $mean) > $step / 2} {
    if {$mean > $target && [llength [trunk_buffers]] == 0} {
      break
    }
    if {$changes == 12} {
      error "clock: trunk of $clock still at [format %.1f $mean] ps after $changes changes"
    }
    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    set head [trunk_head]
    if {$mean < $target} {
      if {$parasitics eq "global_routing"} {
        detailed_placement -max_displacement $::legal_displacement
      }
      insert_buffer -buffer_cell $master -load_pins [get_pins [$head getName]/A] \
        -location [list $x $y] -buffer_name clktrunk_chain_
    } else {
      remove_buffers [get_cells [$head getName]]
    }
    if {$parasitics eq "global_routing"} {
      detailed_placement -max_displacement $::legal_displacement
      global_route -end_incremental
    }
    estimate_parasitics -$parasitics
    set now [lindex [dict get [trunk_arrivals $clock] slow] 2]
    set step [expr {max(abs($now - $mean), 1.0)}]
    set mean $now
    incr changes
  }
  lassign [dict get [trunk_arrivals $clock] slow] count least mean most
  puts [format "clock: trunk of %d buffers to %d pins, %.1f to %.1f ps at the slow corner, %.0f planned" \
    [expr {[llength [trunk_buffers]] + 1}] $count $least $most $target]
}

# The clock gate that a sink hangs from, through buffers, or none
proc clock_gate_of {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  set net [[$inst findITerm [get_name [$pin port]]] getNet]
  while {[set driver [driver_of $net]] ne ""} {
    set name [[$driver getMaster] getName]
    if {[string match ICG* $name]} {
      return $driver
    }
    if {![string match BUF* $name]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A gated branch that arrives early against the free sinks gets a buffer
# in front of its gate.  Routed, the free tree's longer wires left the
# configuration gates some 30 ps ahead.
proc balance_clock_gates {clock parasitics} {
  set master ${::root_buffer}_[vt_suffix [lindex $::vt_list 0]]
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -$parasitics
    set port [dict get [port_arrivals $clock] slow]
    set free {}
    set gated {}
    foreach pin [clock_sinks $clock] {
      set time [expr {[dict get [rise_arrivals $pin $clock] slow] - $port}]
      set gate [clock_gate_of $pin]
      if {$gate eq ""} {
        lappend free $time
      } else {
        dict lappend gated [$gate getName] $time
      }
    }
    set target [expr {[tcl::mathop::+ {*}$free] / [llength $free]}]

    set early {}
    dict for {gate times} $gated {
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts [format "clock: %s branch at %.1f ps, free sinks at %.1f" $gate $mean $target]
      if {$target - $mean > 15.0} {
        lappend early $gate
      }
    }
    if {![llength $early]} {
      return
    }

    if {$parasitics eq "global_routing"} {
      global_route -start_incremental
    }
    # insert_buffer -load_pins needs the legalizer set up, or it crashes
    detailed_placement -max_displacement $::legal_displacement
    foreach gate $early {
      lassign [[[ord::get_db_block] findInst $gate] getLocation] x y
      insert_buffer -buffer_cell $master -load_pins [get_pins $gate/CLK] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name clkgate_delay_
    }
    if {$parasitics eq "global_routing"} {
      detailed_placement -max_displacement $::legal_displacement
      global_route -end_incremental
    }
  }
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

proc report_corners {stage} {
  report_stage $stage
  set rpt $::out_dir/$stage
  report_checks -path_delay min -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $rpt.hold.rpt

  set metrics {}
  set line ""
  foreach corner [sta::scenes] {
    set scene [sta::find_scene $corner]
    set setup [expr {1e12 * [sta::worst_slack_scene $scene max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene $scene min]}]
    lappend metrics setup_wns_${corner}_ps $setup \
      setup_tns_${corner}_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      hold_wns_${corner}_ps $hold \
      hold_tns_${corner}_ps [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene min]}]
    append line [format " %s setup %.1f hold %.1f," $corner $setup $hold]
  }

  # Clock pins of flops and macros, from the block's clock pin
  if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    foreach clock [lmap object [all_clocks] {get_name $object}] {
      dict for {corner values} [tree_arrivals $clock] {
        lassign $values count least mean most
        lappend metrics tree_min_${clock}_${corner}_ps $least tree_mean_${clock}_${corner}_ps $mean \
          tree_max_${clock}_${corner}_ps $most
        append line [format " %s %s tree %.1f..%.1f mean %.1f (%d sinks)," \
          $clock $corner $least $most $mean $count]
      }
      dict for {corner values} [trunk_arrivals $clock] {
        lassign $values count least mean most
        lappend metrics trunk_min_${clock}_${corner}_ps $least trunk_max_${clock}_${corner}_ps $most
        append line [format " %s %s trunk %.1f..%.1f," $clock $corner $least $most]
      }
    }
  }

  set handle [open $rpt.metrics a]
  foreach {key value} $metrics {
    puts $handle [format "%-26s %.1f" $key $value]
  }
  close $handle
  puts "$stage:[string trimright $line ,]"
}

# ---------------------------------------------------------------------------
# Router violations at macro pins
# ---------------------------------------------------------------------------

# Type and sources of each violation in a router report
proc read_violations {path} {
  set found {}
  if {[file exists $path]} {
    set handle [open $path]
    set text [read $handle]
    close $handle
    foreach {match type sources} [regexp -all -inline \
        {violation type: ([^\n]+)\n\s*srcs: ([^\n]*)} $text] {
      lappend found [string trim $type] $sources
    }
  }
  return $found
}

# Input pins of macros on the nets of the violations of the given types
# that name a macro and a net ("*" for every type)
proc macro_pins_at {path types} {
  set block [ord::get_db_block]
  set pins {}
  foreach {type sources} [read_violations $path] {
    if {($types ne "*" && $type ni $types) || ![regexp {inst:(\S+)} $sources -> inst_name] ||
        ![regexp {net:(\S+)} $sources -> net_name]} {
      continue
    }
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    if {$inst eq "NULL" || $net eq "NULL" || ![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq $net && [$iterm isInputSignal] && [lsearch $pins $iterm] < 0} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

# A buffer in front of each macro pin, beside the macro's edge, gives the
# pin a net of its own.  Returns the nets that the pins left, whose wires
# must be routed again.
proc cut_macro_pins {iterms master} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round(($::macro_halo + 0.6) * $dbu)}]
  set nets {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set macro [[$iterm getInst] getBBox]
    if {abs($x - [$macro xMax]) < abs($x - [$macro xMin])} {
      set x [expr {$x + $gap}]
    } else {
      set x [expr {$x - $gap - [$master getWidth]}]
    }
    lappend nets [$iterm getNet]
    set pin [sta::get_port_pin_error pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    puts "route: [get_full_name $pin] cut from [[$iterm getNet] getName]"
    insert_buffer -buffer_cell [$master getName] -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name macro_pin_
  }
  return $nets
}
