# ============================================================================
# flat_timing.tcl : setup and hold of one corner and mode, flat
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

set checks [env_value FLAT_CHECKS]

foreach check $checks {
  set side [dict get {setup max hold min} $check]
  set tag  ${corner}_${mode}_$check

  set wns [expr {1e12 * [sta::worst_slack_cmd $side]}]
  set tns [expr {1e12 * [sta::total_negative_slack_cmd $side]}]
  set violators [sta::endpoint_violation_count $side]
  puts [format "result %s %s %s wns %.1f tns %.1f violators %d" $corner $mode $check $wns $tns $violators]

  # Five worst paths over every path group
  set paths [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1]
  set ranked {}
  foreach path $paths {
    lappend ranked [list [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  set rank 0
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 4] {
    lassign $entry slack from to
    puts [format "path %s %s %s %d %.1f %s %s" $corner $mode $check [incr rank] $slack $from $to]
  }

  report_checks -path_delay $side -sort_by_slack -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {capacitance slew fanout} -digits 1 > $report_dir/$tag.paths.rpt
  report_checks -path_delay $side -sort_by_slack -group_path_count 1000 -slack_max 0 \
    -format end -digits 1 > $report_dir/$tag.violators.rpt
}

puts "done $corner $mode"
