# ============================================================================
# clock_tree.tcl : clock arrival at every sink of both levels
# ============================================================================

source [file dirname [info script]]/flat_design.tcl

# Nominal arrivals: the derates are symmetric, so early and late agree
unset_timing_derate
sta::worst_slack_cmd max

# Propagated arrival of each clock's rising edge at a pin, in ps
proc clock_arrivals {pin} {
  set found {}
  foreach vertex [$pin vertices] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop} [$path tag] -> clock]} {
        set time [expr {1e12 * [$path arrival]}]
        if {![dict exists $found $clock] || $time > [dict get $found $clock]} {
          dict set found $clock $time
        }
      }
    }
    $paths finish
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Sinks
# ============================================================================

# Flop clock pins, and every clock pin of the macros: the register file's
# write clock has no clock-to-output arc, so all_registers leaves it out
set sinks {}
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
set macro_cells {}
foreach macro $macros_used {
  set clock_ports {}
  foreach port [get_lib_pins */$macro/*] {
    if {[get_property $port is_clock]} {
      lappend clock_ports [get_name $port]
    }
  }
  foreach cell [get_cells -hierarchical -quiet -filter "ref_name == $macro"] {
    set cell_name [get_full_name $cell]
    lappend macro_cells $cell_name
    foreach port $clock_ports {
      dict set sinks $cell_name/$port [sta::find_pin $cell_name/$port]
    }
  }
}
if {![llength $macro_cells]} {
  fail "no instance of $macros_used in the flat netlist"
}

proc sink_level {name} {
  foreach partition $::partitions {
    if {[string match $partition/* $name]} {
      if {[lsearch -exact $::macro_cells [file dirname $name]] >= 0} {
        return [list partition_macros $partition]
      }
      return [list partition_flops $partition]
    }
  }
  return [list top_flops top]
}

# ============================================================================
# Origins
# ============================================================================

# Arrivals count from the clock port's first load, as the flow measures its
# trees, so the SDC's modelled driver at the port is left out
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach clock $clocks {
  set port [lindex [get_property [get_clocks $clock] sources] 0]
  set origin ""
  foreach vertex [[sta::find_pin [get_full_name $port]] vertices] {
    set edges [$vertex out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] ne "wire"} continue
      set times [clock_arrivals [$edge to_pin]]
      if {[dict exists $times $clock]} {
        set time [dict get $times $clock]
        if {$origin eq "" || $time < $origin} {
          set origin $time
        }
      }
    }
    $edges finish
  }
  if {$origin eq ""} {
    fail "clock $clock reaches no load of its port"
  }
  dict set origins $clock $origin
  puts [format "origin %s %s %.1f" $corner $clock $origin]
}

# Entry of clk into each partition, at the loads of its clock pin
foreach partition $partitions {
  set entry ""
  foreach pin [get_pins -quiet -of_objects [get_nets $partition/clk]] {
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} continue
    set times [clock_arrivals $pin]
    if {[dict exists $times clk]} {
      set time [expr {[dict get $times clk] - [dict get $origins clk]}]
      if {$entry eq "" || $time < $entry} {
        set entry $time
      }
    }
  }
  if {$entry eq ""} {
    fail "clk reaches no load of $partition/clk"
  }
  puts [format "entry %s clk %s %.1f" $corner $partition $entry]
}

# ============================================================================
# Arrivals
# ============================================================================

set table [open $report_dir/sinks_$corner.csv w]
puts $table "pin,clock,level,instance,arrival_ps"
set missing {}
set arrivals {}
dict for {name pin} $sinks {
  lassign [sink_level $name] level instance
  set times [clock_arrivals $pin]
  if {![dict size $times]} {
    lappend missing $name
    continue
  }
  dict for {clock time} $times {
    set time [expr {$time - [dict get $origins $clock]}]
    dict lappend arrivals $clock [list $time $name $level $instance]
    puts $table [format "%s,%s,%s,%s,%.1f" $name $clock $level $instance $time]
  }
}
close $table

puts "missing $corner [llength $missing]"
foreach name [lrange $missing 0 9] {
  puts "no_arrival $corner $name"
}

# ============================================================================
# Figures
# ============================================================================

foreach clock $clocks {
  if {![dict exists $arrivals $clock]} {
    fail "clock $clock reaches no sink"
  }
  set entries_of_clock [lsort -real -index 0 [dict get $arrivals $clock]]
  set times [lmap entry $entries_of_clock {lindex $entry 0}]
  set least [lindex $times 0]
  set most [lindex $times end]
  puts [format "clock %s %s sinks %d min %.1f max %.1f mean %.1f spread %.1f" \
    $corner $clock [llength $times] $least $most [mean $times] [expr {$most - $least}]]

  # By level and by instance
  set groups {}
  foreach entry $entries_of_clock {
    lassign $entry time name level instance
    dict lappend groups "level $level" $time
    dict lappend groups "instance $instance" $time
  }
  foreach key [lsort [dict keys $groups]] {
    set times [dict get $groups $key]
    puts [format "%s %s %s %s sinks %d min %.1f max %.1f mean %.1f" [lindex $key 0] $corner $clock \
      [lindex $key 1] [llength $times] [lindex $times 0] [lindex $times end] [mean $times]]
  }

  # Earliest and latest sinks
  foreach entry [lrange $entries_of_clock 0 4] {
    puts [format "early %s %s %.1f %s" $corner $clock [lindex $entry 0] [lindex $entry 1]]
  }
  foreach entry [lreverse [lrange $entries_of_clock end-4 end]] {
    puts [format "late %s %s %.1f %s" $corner $clock [lindex $entry 0] [lindex $entry 1]]
  }
}

report_clock_latency -clocks [all_clocks] -include_internal_latency -digits 1 > $report_dir/latency_$corner.rpt

puts "done $corner"
