# ============================================================================
# route_repair.tcl : dpoa_top repair on extracted wires, grade 1250
# ============================================================================

set flow_lib [file normalize [file dirname [info script]]/../../lib]
source $flow_lib/backend.tcl
source $flow_lib/reroute.tcl

open_built_stage 6_3_route_detail $timing_corners
source $::env(BLOCK_DIR)/route.tcl

# Hold margin at each corner.  Flat timing read the link inputs' hold up to
# 6.5 ps below the top's own figure (run g1250-5).
set keep_hold 10.0

# Hold that a path must keep, by the estimate before routing, for one of its
# buffers to be removed.  Routed, the merged nets read up to 10 ps less than
# the estimate, and hold repair then put 30 buffers back (run g1250-6).
set removal_hold 20.0

# Setup that hold repair leaves.  Its estimate of a new buffer's wires read
# up to 35 ps more setup than the routed result (run g1250-6).
set keep_setup 15.0

# Router shorts at macro pins
set repairs [macro_pins_at $out_dir/6_3_route_detail.drc.rpt Short]

# Extraction in a session of its own
exec env EXTRACT_DB=$out_dir/6_3_route_detail.odb EXTRACT_SPEF=$out_dir/6_4_route_repair.spef \
  openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) $flow_lib/extract.tcl \
  >@ stdout 2>@ stderr
foreach corner $timing_corners {
  read_spef -corner $corner $out_dir/6_4_route_repair.spef
}
read_built_constraints
set slews [sta::max_slew_violation_count]
set setup [expr {1e12 * [sta::worst_slack_cmd max]}]
set hold [expr {1e12 * [sta::worst_slack_cmd min]}]
puts [format "route: setup %.1f ps, hold %.1f ps, %d slew violations after extraction" \
  $setup $hold $slews]

# ---------------------------------------------------------------------------
# Hold buffers on setup misses
# ---------------------------------------------------------------------------
# Hold repair at the tree and at global route put up to four buffers on a
# router-link path that the routed wires no longer need: lnk_crd_count[1]
# kept 86 ps of hold at FF and missed setup by 13 ps (run g1250-5).  On each
# path below the setup margin, the slowest hold buffer whose removal leaves
# the path removal_hold at both corners is removed, until the path meets the
# margin or no such buffer is left.  The removals come before the
# global router's incremental session, whose routes of merged nets miss a
# pin (GRT-0703).

proc timing_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return [get_ports $name]
  }
  return $pin
}

# Largest delay of a buffer's arcs at a corner, in ps
proc buffer_delay {name corner} {
  utl::redirectStringBegin
  report_dcalc -from $name/A -to $name/Y -corner $corner -min
  set report [utl::redirectStringEnd]
  set delays [regexp -all -inline {Delay = ([-0-9.]+)} $report]
  if {[llength $delays] == 0} {
    error "route: no delay reported for $name at $corner"
  }
  return [tcl::mathfunc::max {*}[lmap {match value} $delays {set value}]]
}

# Hold slack at a corner of the paths from a start to an end, in ps.  A
# search with -through would leave the buffer's pin in the timer's path
# filter, where it counts as constrained and the buffer can no longer be
# removed (RSZ-0097).
proc hold_between {start end corner} {
  set ends [find_timing_paths -path_delay min -from [timing_pin $start] -to [timing_pin $end] \
    -corner $corner]
  if {[llength $ends] == 0} {
    return 1e6
  }
  return [expr {1e12 * [[lindex $ends 0] slack]}]
}

# Setup slack of the worst path to a pin, its start, and its hold buffers
proc hold_buffers_to {pin} {
  set ends [find_timing_paths -path_delay max -to $pin]
  if {[llength $ends] == 0} {
    return [list 1e6 "" {}]
  }
  set path [[lindex $ends 0] path]
  set start [get_full_name [[$path start_path] pin]]
  set found {}
  foreach path_pin [$path pins] {
    set inst [$path_pin instance]
    if {$inst eq "NULL" || $inst eq ""} {
      continue
    }
    set name [get_full_name $inst]
    if {[regexp {^hold[0-9]+$} $name] && [get_name [$path_pin port]] eq "Y"} {
      lappend found $name
    }
  }
  return [list [expr {1e12 * [[lindex $ends 0] slack]}] $start $found]
}

set misses [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
  -group_path_count 1000 -endpoint_path_count 1]
set endpoints [lmap path_end $misses {get_full_name [$path_end pin]}]
puts "route: [llength $endpoints] endpoints below the setup margin of $eco_setup_margin ps"

set block [ord::get_db_block]
set removed {}
set merged {}
foreach endpoint $endpoints {
  set pin [timing_pin $endpoint]
  while 1 {
    lassign [hold_buffers_to $pin] slack start names
    if {$slack >= $eco_setup_margin || [llength $names] == 0} {
      break
    }
    set best ""
    set best_delay 0.0
    foreach name $names {
      set fit 1
      foreach corner $timing_corners {
        if {[hold_between $start $endpoint $corner] - [buffer_delay $name $corner] < $removal_hold} {
          set fit 0
        }
      }
      set delay [buffer_delay $name slow]
      if {$fit && $delay > $best_delay} {
        set best $name
        set best_delay $delay
      }
    }
    if {$best eq ""} {
      break
    }
    set inst [$block findInst $best]
    lappend merged [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    remove_buffers [get_cells $best]
    if {[$block findInst $best] ne "NULL"} {
      error "route: $best was not removed"
    }
    lappend removed $best
    puts [format "route: %s removed from the path from %s to %s (%.1f ps slow, setup was %.1f ps)" \
      $best $start $endpoint $best_delay $slack]
  }
}
puts "route: [llength $removed] hold buffers removed"

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster [role_cell buffer [lindex $vt_list 0]]]

# insert_buffer -load_pins needs the legalizer set up, or it crashes
detailed_placement -max_displacement $legal_displacement
set masters [cell_masters]
global_route -start_incremental
set nets [cut_macro_pins $repairs $master]

# The router is not told of a merge, so each surviving net has a sink taken
# off and put back, which marks it for a new global route.  Its old wire no
# longer reaches every pin, so it is routed again in full.
foreach name [lsort -unique $merged] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
      break
    }
  }
  lappend nets $net
}

# Hold to its margin.  Setup is left to the removals above: repair_timing
# -setup on this database stopped with RSZ-0074 in rebuffering (run g1250-5)
# and with a segmentation fault in buffer removal, whose slew estimate reads
# the loaded global routes.
if {$slews > 0} {
  repair_design
}
repair_timing -hold -hold_margin $keep_hold -setup_margin $keep_setup -repair_tns 100

# On a path still below the setup margin, a hold buffer takes the next
# faster Vt, while every path through it keeps the hold margin.  A cell of
# another Vt has the same footprint and pins, so its wires stay as they are
# and legalization leaves it in place.
set faster_vt {R L L SL}
proc faster_hold_buffer {names endpoint} {
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] ||
        ![dict exists $::faster_vt $vt]} {
      continue
    }
    set faster $stem[dict get $::faster_vt $vt]
    replace_cell [get_cells $name] $faster
    if {[get_property [get_pins $name/Y] slack_min] >= $::keep_hold} {
      puts "route: $name on the path to $endpoint from $master to $faster"
      dict set ::masters $name $faster
      return 1
    }
    replace_cell [get_cells $name] $master
  }
  return 0
}

# Path ends live only until the next search, so the endpoints are taken by
# name first
set misses [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
  -group_path_count 1000 -endpoint_path_count 1]
set endpoints [lmap path_end $misses {get_full_name [$path_end pin]}]
set swapped 0
foreach endpoint $endpoints {
  set pin [timing_pin $endpoint]
  while 1 {
    lassign [hold_buffers_to $pin] slack start names
    if {$slack >= $eco_setup_margin || ![faster_hold_buffer $names $endpoint]} {
      break
    }
    incr swapped
  }
}
puts "route: $swapped hold buffers took a faster Vt"

legalize_changed $masters
global_route -end_incremental
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set drc $out_dir/6_4_route_repair.drc.rpt
route_after_eco $drc
check_antennas -report_file $out_dir/6_4_route_repair.antenna.rpt

set violations [expr {[llength [read_violations $drc]] / 2}]
set handle [open $out_dir/6_4_route_repair.metrics w]
puts $handle [format "%-26s %d" macro_pins_cut [llength $repairs]]
puts $handle [format "%-26s %d" extracted_slew_violations $slews]
puts $handle [format "%-26s %d" hold_buffers_removed [llength $removed]]
puts $handle [format "%-26s %d" hold_buffers_faster_vt $swapped]
puts $handle [format "%-26s %d" router_violations $violations]
close $handle
puts "6_4_route_repair: [llength $repairs] macro pins cut, [llength $removed] hold buffers removed, $violations router violations"

save_stage 6_4_route_repair
