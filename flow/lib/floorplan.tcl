# ============================================================================
# floorplan.tcl : outline, macros, pins and scan swap of a block
# ============================================================================

source [file dirname [info script]]/session.tcl
source $flow_lib/scan.tcl

suppress_message PPL 70

# ---------------------------------------------------------------------------
# Procedures shared by the block floorplan scripts
# ---------------------------------------------------------------------------
proc microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Instances of one master, found by query
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Ports matching a glob, buses in bit order
proc ports_matching {pattern} {
  set keyed {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} {
      continue
    }
    set base $name
    set bit 0
    regexp {^(.*)\[([0-9]+)\]$} $name -> base bit
    lappend keyed [list $base $bit $name]
  }
  set sorted [lsort -index 1 -integer $keyed]
  set sorted [lsort -index 0 $sorted]
  set names {}
  foreach item $sorted {
    lappend names [lindex $item 2]
  }
  return $names
}

# Pins in a row along one edge, first pin at 'start', then every 'pitch'
# microns, centred on the layer's tracks
proc place_edge_pins {names side start pitch} {
  set die [[ord::get_db_block] getDieArea]
  set layer $::pin_layer
  if {$side in {top bottom}} {
    set layer $::pin_layer_vertical
  }
  set position $start
  foreach name $names {
    switch $side {
      left   { set location [list [microns [$die xMin]] $position] }
      right  { set location [list [microns [$die xMax]] $position] }
      bottom { set location [list $position [microns [$die yMin]]] }
      top    { set location [list $position [microns [$die yMax]]] }
    }
    if {$side in {left right}} {
      set size {0.24 0.024}
    } else {
      set size {0.024 0.24}
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

# Rows inside a box, given in microns, are cut back to its edges
proc cut_rows_inside {left bottom right top} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap value [list $left $bottom $right $top] {expr {round($value * $dbu)}}] \
    left bottom right top
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box yMin] >= $top ||
        [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set count [$row getSiteCount]
    set orient [$row getOrient]
    set name [$row getName]
    lassign [$row getOrigin] x y
    odb::dbRow_destroy $row

    set west [expr {($left - $x) / $width}]
    if {$west > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west $width
    }
    set first [expr {($right - $x + $width - 1) / $width}]
    if {$first < $count} {
      odb::dbRow_create $block ${name}_east $site [expr {$x + $first * $width}] $y $orient \
        HORIZONTAL [expr {$count - $first}] $width
    }
  }
}

# Centre of the first M4 (in y) or M5 (in x) track at or above a coordinate
proc pin_track {y} {
  set pitch 0.048
  set offset 0.012
  return [expr {$offset + ceil(($y - $offset) / $pitch - 1e-6) * $pitch}]
}

# ---------------------------------------------------------------------------
# Checks after the block script
# ---------------------------------------------------------------------------

# Macros inside the core, on the manufacturing grid, fixed and apart
proc check_macro_placement {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    foreach {x y} [$inst getLocation] {}
    if {$x % $grid != 0 || $y % $grid != 0} {
      error "macro $name is off the manufacturing grid"
    }
    foreach {other xl yl xh yh} $boxes {
      if {[$box xMin] < $xh && [$box xMax] > $xl && [$box yMin] < $yh && [$box yMax] > $yl} {
        error "macros $name and $other overlap"
      }
    }
    lappend boxes $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

proc check_pins_placed {} {
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      error "port [$bterm getName] has no pin"
    }
  }
}

# ---------------------------------------------------------------------------
# Stage
# ---------------------------------------------------------------------------
read_physical_views
read_timing_views
read_verilog $out_dir/1_synth.v
link_design $design
read_constraints

source $::env(BLOCK_DIR)/floorplan.tcl

check_macro_placement
check_pins_placed

# Keep-outs: each macro and its halo is a hard placement blockage, so that
# global placement already leaves the halo free
set halo [expr {round($macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    odb::dbBlockage_create [ord::get_db_block] [expr {[$box xMin] - $halo}] \
      [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
  }
}

scan_swap $scan_enable

save_stage 2_floorplan
