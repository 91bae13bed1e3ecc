# ============================================================================
# session.tcl : views, constraints, databases and reports of a stage
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl

set out_dir   $::env(OUT_DIR)
set build_dir [file dirname $out_dir]
set corner    slow
set_thread_count $::env(NUM_CORES)

# Hardened blocks' views: the final ones, or the placed estimates that the
# Makefile names instead
proc hard_block_views {} {
  if {[info exists ::env(HARD_VIEWS)]} {
    return $::env(HARD_VIEWS)
  }
  return $::build_dir/[lindex $::hard_blocks 0]/views
}

proc read_physical_views {} {
  read_lef $::tech_lef
  foreach lef [cell_lefs $::vt_list] {
    read_lef $lef
  }
  foreach macro $::macros {
    read_lef $::macro_lef($macro)
  }
  foreach block $::hard_blocks {
    read_lef [hard_block_views]/$block.lef
  }
}

# Timing views of the slow corner
proc read_timing_views {} {
  suppress_message STA 1212
  foreach lib [cell_libs $::vt_list $::corner] {
    read_liberty $lib
  }
  foreach macro $::macros {
    read_liberty $::macro_lib($macro)
  }
  foreach block $::hard_blocks {
    read_liberty [hard_block_views]/${block}_$::corner.lib
  }
}

# Any STA warning while reading the SDC stops the stage, because it means a
# constraint that matches nothing or was dropped.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(SDC)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline {\[WARNING STA-[0-9]+\][^\n]*} $messages]
  if {[llength $warnings] > 0} {
    error "constraints: [llength $warnings] STA warnings in $::env(SDC)"
  }
  set_false_path -setup -from [get_ports $::test_inputs]
  set_false_path -setup -to [get_ports $::test_outputs]
  set_dont_use $::dont_use_cells
  set_asap7_rc
}

# Unconstrained endpoints, unclocked registers, loops and clock conflicts
# stop the stage
proc check_constraints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock \
    -loops -generated_clocks
  set report [string trim [utl::teeStringEnd]]
  if {$report ne ""} {
    error "constraints: check_setup found problems"
  }
}

proc open_stage {stage} {
  read_db $::out_dir/$stage.odb
  read_timing_views
  read_constraints
  set_routing_layers -signal $::min_layer-$::max_layer
}

proc save_stage {stage} {
  write_db $::out_dir/$stage.odb
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------
proc cell_counts {} {
  set counts {cells 0 slvt 0 flops 0 taps 0 buffers 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set name [$master getName]
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
      dict incr counts taps
      continue
    }
    dict incr counts cells
    if {[string match *_SL $name]} {
      dict incr counts slvt
    }
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
    }
    if {[regexp {^(BUF|HB)} $name]} {
      dict incr counts buffers
    }
  }
  return $counts
}

proc utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / 1e6}]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / 1e6}]
  }
  return [expr {$used / $core_area}]
}

# Worst setup slack of the paths that start at the given pins
proc worst_slack_from {pins} {
  set paths [find_timing_paths -from $pins -path_delay max -sort_by_slack -group_path_count 1]
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# Slack summary, worst paths and a metrics file for the checks.  Slack from
# input ports is given apart, because before the tree their budgets carry
# the neighbours' full insertion.
proc report_stage {stage} {
  set rpt $::out_dir/$stage
  set wns [expr {1e12 * [sta::worst_slack_cmd max]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd max]}]
  set wns_registers [worst_slack_from [all_registers -clock_pins]]
  set wns_inputs [worst_slack_from [all_inputs]]
  set counts [cell_counts]
  set util [utilization]

  report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 \
    -fields {fanout cap slew} -digits 1 > $rpt.paths.rpt
  report_checks -path_delay max -sort_by_slack -group_path_count 200 -format end > $rpt.ends.rpt
  report_design_area > $rpt.area.rpt

  set handle [open $rpt.metrics w]
  set metrics [dict create wns_ps $wns tns_ps $tns wns_from_registers_ps $wns_registers \
    wns_from_inputs_ps $wns_inputs utilization $util]
  dict for {key value} [dict merge $metrics $counts] {
    if {[string match *_ps $key]} {
      set value [format %.1f $value]
    } elseif {$key eq "utilization"} {
      set value [format %.4f $value]
    }
    puts $handle [format "%-22s %s" $key $value]
  }
  close $handle

  puts [format "%s: WNS %.1f ps (from registers %.1f, from inputs %.1f), TNS %.1f ps, utilization %.1f%%, %d cells" \
    $stage $wns $wns_registers $wns_inputs $tns [expr {100 * $util}] [dict get $counts cells]]
}
