# ============================================================================
# flat_design.tcl : both levels of dpoa_top linked flat in sta
# ============================================================================

set repo_dir [file normalize [file dirname [info script]]/..]

proc fail {message} {
  puts "error: $message"
  exit 2
}

# Output of a script, which stops the session with its error if it fails
proc captured {script} {
  sta::redirect_string_begin
  set failed [catch {uplevel 1 $script} message]
  set output [sta::redirect_string_end]
  if {$failed} {
    puts $output
    fail $message
  }
  return $output
}

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

set corner          [env_value FLAT_CORNER]
set mode            [env_value FLAT_MODE]
set top_netlist     [env_value FLAT_TOP_NETLIST]
set top_spef        [env_value FLAT_TOP_SPEF]
set adapter_netlist [env_value FLAT_ADAPTER_NETLIST]
set adapter_spef    [env_value FLAT_ADAPTER_SPEF]
set report_dir      [env_value FLAT_REPORTS]

# Settings and constraints of the speed grade, under flow by default
set flow_dir $repo_dir/flow
if {[info exists ::env(FLAT_FLOW_DIR)] && $::env(FLAT_FLOW_DIR) ne ""} {
  set flow_dir [file join $repo_dir $::env(FLAT_FLOW_DIR)]
}

set mode_sdc   $flow_dir/dpoa_top/$mode.sdc
set common_sdc $flow_dir/dpoa_top/constraints.sdc
foreach file [list $top_netlist $top_spef $adapter_netlist $adapter_spef $mode_sdc $common_sdc] {
  if {![file isfile $file] || [file size $file] == 0} {
    fail "missing or empty input $file"
  }
}
file mkdir $report_dir

# ============================================================================
# Libraries
# ============================================================================

source $repo_dir/flow/lib/platform.tcl
if {![dict exists $corner_tag $corner]} {
  fail "unknown corner $corner"
}

# Vt flavours and macros of both levels, each read from its own settings.
# A grade's settings source the default grade's by a path from the
# repository root, so they are read from there.
set vt_used {}
set macros_used {}
set work_dir [pwd]
cd $repo_dir
foreach block {dpoa_adapter dpoa_top} {
  set settings [interp create]
  $settings eval [list source $flow_dir/$block/setup.tcl]
  lappend vt_used {*}[$settings eval set vt_list]
  lappend macros_used {*}[$settings eval set macros]
  interp delete $settings
}
cd $work_dir
set vt_used [lsort -unique $vt_used]
set macros_used [lsort -unique $macros_used]

# Every ASAP7 library has timing groups on output ports
suppress_msg 1212

foreach lib [cell_libs $vt_used $corner] {
  read_liberty $lib
}

# The register file ships one typical view, read at every corner
foreach macro $macros_used {
  read_liberty $macro_lib($macro)
}

# ============================================================================
# Netlists and parasitics
# ============================================================================

read_verilog $adapter_netlist
read_verilog $top_netlist
link_design -no_black_boxes dpoa_top

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "dpoa_adapter"} {
    lappend partitions [get_full_name $cell]
  }
}
set partitions [lsort $partitions]
if {[llength $partitions] != 4} {
  fail "expected four dpoa_adapter instances in $top_netlist, found [llength $partitions]"
}

# One extraction serves every corner, since the kit has one set of RC rules.
# A warning here is a SPEF that does not belong to the netlist.
set spef_messages [captured {
  read_spef $top_spef
  foreach partition $partitions {
    read_spef -path $partition $adapter_spef
  }
}]
set spef_warnings [regexp -all -inline -line {^Warning.*$} $spef_messages]
if {[llength $spef_warnings] > 0} {
  puts [join [lrange $spef_warnings 0 4] \n]
  fail "[llength $spef_warnings] warnings while reading the parasitics"
}

# Drivers with loads but no parasitics, after both levels are read. Tie
# cells and unused input ports without loads carry no net in the SPEF.
set annotation [captured {report_parasitic_annotation -report_unannotated}]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated_count] ||
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial_count]} {
  fail "parasitic annotation report could not be read"
}
if {$partial_count > 0} {
  fail "$partial_count drivers have partial parasitics"
}
set listed [regexp -all -inline -line {^ (\S+)$} $annotation]
if {[llength $listed] / 2 != $unannotated_count} {
  fail "parasitic annotation report lists [expr {[llength $listed] / 2}] of $unannotated_count drivers"
}
set unannotated {}
foreach {line name} $listed {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "unannotated driver $name is not in the netlist"
  }
  set loaded 0
  foreach vertex [$pin vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      if {[[$edges next] role] eq "wire"} {
        set loaded 1
      }
    }
    $edges finish
  }
  if {$loaded} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  fail "[llength $unannotated] loaded nets have no parasitics, first [lrange $unannotated 0 4]"
}

# ============================================================================
# Constraints
# ============================================================================

# The tree is built, so the top's constraints take the measured mean
# arrival and drop the planned pin latency on the partitions' clock pins.
# The corner role scales the neighbours' 595 ps insertion.
set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $corner

# A warning while the constraints are read is a constraint that matched
# nothing in the flat netlist
set sdc_messages [captured {
  read_sdc $mode_sdc
  read_sdc $common_sdc
}]
set sdc_warnings [regexp -all -inline -line {^Warning.*$} $sdc_messages]
if {[llength $sdc_warnings] > 0} {
  puts [join $sdc_warnings \n]
  fail "[llength $sdc_warnings] warnings while reading the constraints"
}

# The partition's own constraints derate the register file by 10%, because
# of its single typical view. The top's file does not, so it is set here.
foreach macro $macros_used {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late  1.10 [get_lib_cells */$macro]
}

set_propagated_clock [all_clocks]

puts [format "flat design: %s corner, %s mode, %d partitions, %d cells" \
  $corner $mode [llength $partitions] [sta::network_leaf_instance_count]]
