# ============================================================================
# failing_paths.tcl : setup misses of one level, grouped by unit
# ============================================================================
# openroad -exit scripts/failing_paths.tcl with PATHS_DB, PATHS_SPEF,
# PATHS_FLOW (flow folder of the grade) and PATHS_BLOCK set; PATHS_VIEWS
# names the partition views for the top.

set repo_dir [file normalize [file dirname [info script]]/..]

proc env_value {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "error: $name is not set"
    exit 2
  }
  return $::env($name)
}

set db    [env_value PATHS_DB]
set spef  [env_value PATHS_SPEF]
set flow  [env_value PATHS_FLOW]
set block [env_value PATHS_BLOCK]

# Views of the slow corner
source $repo_dir/flow/lib/platform.tcl
set work_dir [pwd]
cd $repo_dir
source $flow/$block/setup.tcl
cd $work_dir

read_db $db
foreach lib [cell_libs $vt_list slow] {
  read_liberty $lib
}
foreach macro $macros {
  read_liberty $macro_lib($macro)
}
foreach hard $hard_blocks {
  read_liberty [env_value PATHS_VIEWS]/${hard}_slow.lib
}
read_spef $spef

# Function mode, propagated clocks, budgets from the built tree
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc $repo_dir/$flow/$block/func.sdc
read_sdc $repo_dir/$flow/$block/constraints.sdc
set_propagated_clock [all_clocks]

# Unit of a pin: the first two levels of its instance name, or the port
proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    regsub {\[.*} [get_full_name $pin] {} name
    return "port $name"
  }
  set parts [split [get_full_name [$pin instance]] .]
  set unit [lindex $parts 0]
  if {[llength $parts] > 2} {
    append unit .[lindex $parts 1]
  }
  regsub -all {\[[0-9]+\]} $unit {[*]} unit
  regsub {\$.*} $unit {} unit
  return $unit
}

proc kind_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell [get_property [$pin instance] ref_name]
  if {[string match fakeregfile* $cell] || [string match dpoa_adapter $cell]} {
    return $cell
  }
  return register
}

# Worst path to every failing endpoint
set groups {}
set paths [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0]
foreach path $paths {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set key "[kind_of $start] [unit_of $start] -> [unit_of $end]"
  set slack [get_property $path slack]
  if {![dict exists $groups $key]} {
    dict set groups $key [list 0 $slack [get_full_name $start] [get_full_name $end]]
  }
  lassign [dict get $groups $key] count worst first_start first_end
  dict set groups $key [list [incr count] [expr {min($worst, $slack)}] $first_start $first_end]
}

puts [format "%-6s %9s  %s" ends "WNS ps" "start kind, start unit -> end unit (worst path)"]
foreach key [lsort -command {apply {{a b} {
  upvar groups groups
  expr {[lindex [dict get $groups $a] 1] < [lindex [dict get $groups $b] 1] ? -1 : 1}
}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count worst first_start first_end
  puts [format "%-6d %9.1f  %s (%s -> %s)" $count $worst $key $first_start $first_end]
}
puts "failing endpoints: [llength $paths]"
