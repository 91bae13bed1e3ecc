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

# Setup that hold repair leaves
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
# kept 86 ps of hold at FF and missed setup by 13 ps (run g1250-5).  After
# routing, such buffers take a faster Vt.  A cell of another Vt has the same
# footprint and pins, so wires and guides stay as they are.  Removing the
# buffers instead merges nets whose global routes then miss a pin, and the
# ECO's router stopped on them (DRT-0206, run g1250-10).

proc timing_pin {name} {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    return [get_ports $name]
  }
  return $pin
}

# Setup slack of the worst path to a pin and the gates of its data path
# that drive a Y output, hold buffers first
proc hold_buffers_to {pin} {
  set ends [find_timing_paths -path_delay max -to $pin]
  if {[llength $ends] == 0} {
    return [list 1e6 {}]
  }
  set path [[lindex $ends 0] path]
  set start [[$path start_path] pin]
  set buffers {}
  set gates {}
  foreach path_pin [$path pins] {
    if {$path_pin eq $start} {
      break
    }
    set inst [$path_pin instance]
    if {$inst eq "NULL" || $inst eq "" || [get_name [$path_pin port]] ne "Y"} {
      continue
    }
    set name [get_full_name $inst]
    if {[regexp {^hold[0-9]+$} $name]} {
      lappend buffers $name
    } else {
      lappend gates $name
    }
  }
  return [list [expr {1e12 * [[lindex $ends 0] slack]}] [concat $buffers $gates]]
}

# ---------------------------------------------------------------------------
# Repair and reroute
# ---------------------------------------------------------------------------
set master [[ord::get_db] findMaster [role_cell buffer [lindex $vt_list 0]]]

# insert_buffer -load_pins needs the legalizer set up, or it crashes
detailed_placement -max_displacement $legal_displacement
set masters [cell_masters]
global_route -start_incremental
set nets [cut_macro_pins $repairs $master]

# Hold to its margin.  repair_timing -setup is not run: on this database it
# stopped with RSZ-0074 in rebuffering (run g1250-5) and with a segmentation
# fault in buffer removal, whose slew estimate reads the loaded global
# routes.
if {$slews > 0} {
  repair_design
}
repair_timing -hold -hold_margin $keep_hold -setup_margin $keep_setup -repair_tns 100

legalize_changed $masters
global_route -end_incremental
foreach net $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

set drc $out_dir/6_4_route_repair.drc.rpt
route_after_eco $drc
check_antennas -report_file $out_dir/6_4_route_repair.antenna.rpt

# ---------------------------------------------------------------------------
# Faster Vt on the link paths
# ---------------------------------------------------------------------------
# On a path below the setup margin, a hold buffer, or else another gate of
# the path, takes the next faster Vt while every path through it keeps the
# hold margin, until the path meets the margin.  In run g1250-11 hold
# buffers alone left word_data[72] at -2.8 ps, all four of them in SLVT.  The swaps come after routing and outside the global router's
# session, which would otherwise route their nets again.
set faster_vt {R L L SL}
proc faster_cell {names} {
  foreach name $names {
    set master [get_property [get_cells $name] ref_name]
    if {![regexp {^(.*_ASAP7_75t_)([A-Z]+)$} $master -> stem vt] ||
        ![dict exists $::faster_vt $vt]} {
      continue
    }
    set faster $stem[dict get $::faster_vt $vt]
    replace_cell [get_cells $name] $faster
    if {[get_property [get_pins $name/Y] slack_min] >= $::keep_hold} {
      return [list $name $master $faster]
    }
    replace_cell [get_cells $name] $master
  }
  return {}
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
    lassign [hold_buffers_to $pin] slack names
    if {$slack >= $eco_setup_margin} {
      break
    }
    set swap [faster_cell $names]
    if {[llength $swap] == 0} {
      break
    }
    puts [format "route: %s from %s to %s on the path to %s (setup was %.1f ps)" \
      {*}$swap $endpoint $slack]
    incr swapped
  }
}
puts "route: $swapped cells took a faster Vt"

set violations [expr {[llength [read_violations $drc]] / 2}]
set handle [open $out_dir/6_4_route_repair.metrics w]
puts $handle [format "%-26s %d" macro_pins_cut [llength $repairs]]
puts $handle [format "%-26s %d" extracted_slew_violations $slews]
puts $handle [format "%-26s %d" cells_faster_vt $swapped]
puts $handle [format "%-26s %d" router_violations $violations]
close $handle
puts "6_4_route_repair: [llength $repairs] macro pins cut, $swapped cells made faster, $violations router violations"

save_stage 6_4_route_repair
