# ============================================================================
# partition_budgets.tcl : partition port delays measured in the flat design
# ============================================================================

set repo_dir [file normalize [file dirname [info script]]/..]

# The partition session of a corner and mode writes the calibration that
# the flat session of the same corner and mode reads
set role [expr {[info exists ::env(BUDGET_ROLE)] ? $::env(BUDGET_ROLE) : ""}]
if {$role ni {partition flat}} {
  puts "error: BUDGET_ROLE must be partition or flat"
  exit 2
}

# Port groups of dpoa_adapter. scan_en is held by case analysis in both
# modes at both levels, so it carries no timing and is left out.
set port_groups {
  rst_n     {in  {rst_n}}
  spine_in  {in  {in_* cfg_* sts_addr*}}
  spine_out {out {crd_free* sts_data*}}
  lanes     {out {lane_sym* lane_valid*}}
  scan_in   {in  {scan_in*}}
  scan_out  {out {scan_out*}}
}

# Register file cells, which are no sinks of the clock tree in sign-off's
# mean clock arrival
set macro_cells {fakeregfile_128x64}

# ============================================================================
# Shared procedures
# ============================================================================

# In ps
proc ps {seconds} {
  return [expr {1e12 * $seconds}]
}

# Data arrivals and required times at a pin, {rise {{arrival required} ...}
# fall {...}} for the clk tags of one side. Clock network tags are skipped.
# A tag that reaches no constrained check has a required time of exactly 0
# or of the timer's infinity (see constrained below).
proc data_times {pin side} {
  set found {rise {} fall {}}
  foreach vertex [$pin vertices] {
    foreach rf {rise fall} {
      set paths [$vertex path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {![regexp {^\S+ \S+ \S+ (\S+) [v^] (\S+)} [$path tag] -> clock kind]} continue
        if {$clock ne "clk" || [string match "(clock*" $kind]} continue
        dict lappend found $rf [list [$path arrival] [$path required]]
      }
      $paths finish
    }
  }
  return $found
}

# Latest (max) or earliest (min) arrival of each transition, in ps, or "-"
proc extreme_arrival {pin side} {
  set result {}
  dict for {rf entries} [data_times $pin $side] {
    set best "-"
    foreach entry $entries {
      set arrival [ps [lindex $entry 0]]
      if {$best eq "-" || ($side eq "max" ? $arrival > $best : $arrival < $best)} {
        set best $arrival
      }
    }
    dict set result $rf $best
  }
  return $result
}

proc constrained {required} {
  return [expr {$required != 0.0 && abs($required) < 1e-6}]
}

proc opposite {rf} {
  return [dict get {rise fall fall rise} $rf]
}

# Mean clk arrival at the register clock pins, with macros left out, as
# {pin_name ps ...}. The latencies come from sign-off's own definition.
proc register_latencies {} {
  set all [::clock_arrival::latencies $::macro_cells]
  if {![dict exists $all clk]} {
    fail "clk reaches no register"
  }
  set result {}
  dict for {pin scenes} [dict get $all clk] {
    if {[dict size $scenes] != 1} {
      fail "expected one scene at [get_full_name $pin], found [dict size $scenes]"
    }
    lappend result [get_full_name $pin] [ps [lindex [dict values $scenes] 0]]
  }
  return $result
}

# ============================================================================
# Partition session
# ============================================================================

if {$role eq "partition"} {

  proc fail {message} {
    puts "error: $message"
    exit 2
  }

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

  set corner      [env_value FLAT_CORNER]
  set mode        [env_value FLAT_MODE]
  set netlist     [env_value FLAT_ADAPTER_NETLIST]
  set spef        [env_value FLAT_ADAPTER_SPEF]
  set calibration [env_value BUDGET_CALIBRATION]

  # Settings and constraints of the speed grade, under flow by default
  set flow_dir $repo_dir/flow
  if {[info exists ::env(FLAT_FLOW_DIR)] && $::env(FLAT_FLOW_DIR) ne ""} {
    set flow_dir [file join $repo_dir $::env(FLAT_FLOW_DIR)]
  }

  set mode_sdc   $flow_dir/dpoa_adapter/$mode.sdc
  set common_sdc $flow_dir/dpoa_adapter/constraints.sdc
  foreach file [list $netlist $spef $mode_sdc $common_sdc] {
    if {![file isfile $file] || [file size $file] == 0} {
      fail "missing or empty input $file"
    }
  }

  # Libraries
  source $repo_dir/flow/lib/platform.tcl
  if {![dict exists $corner_tag $corner]} {
    fail "unknown corner $corner"
  }

  # A grade's settings source the default grade's by a path from the
  # repository root, so they are read from there
  set work_dir [pwd]
  cd $repo_dir
  set settings [interp create]
  $settings eval [list source $flow_dir/dpoa_adapter/setup.tcl]
  set vt_used     [$settings eval set vt_list]
  set macros_used [$settings eval set macros]
  interp delete $settings
  cd $work_dir

  suppress_msg 1212
  foreach lib [cell_libs $vt_used $corner] {
    read_liberty $lib
  }
  foreach macro $macros_used {
    read_liberty $macro_lib($macro)
  }

  # Netlist, parasitics and the partition's own constraints, as sign-off
  # reads them after the tree
  read_verilog $netlist
  link_design -no_black_boxes dpoa_adapter

  set spef_messages [captured { read_spef $spef }]
  if {[regexp -line {^Warning.*$} $spef_messages line]} {
    fail "parasitics: $line"
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_ROLE) $corner
  set sdc_messages [captured {
    read_sdc $mode_sdc
    read_sdc $common_sdc
  }]
  if {[regexp -line {^Warning.*$} $sdc_messages line]} {
    fail "constraints: $line"
  }
  set_propagated_clock [all_clocks]

  foreach name {spine_budget lane_budget scan_budget spine_hold_in spine_hold_out scan_hold_out
                scan_hold_in phy_offset mean_arrival} {
    if {![info exists ::$name]} {
      fail "the partition constraints no longer set $name"
    }
  }

  # Budgets of each group, max and min, in ps
  set budgets [dict create \
    rst_n     [list $spine_budget $spine_hold_in] \
    spine_in  [list $spine_budget $spine_hold_in] \
    spine_out [list $spine_budget $spine_hold_out] \
    lanes     [list $lane_budget [expr {-$phy_offset}]] \
    scan_in   [list $scan_budget $scan_hold_in] \
    scan_out  [list $scan_budget $scan_hold_out]]

  # Mean register arrival and the reference register's clock
  set latencies [register_latencies]
  set total 0.0
  foreach {pin latency} $latencies {
    set total [expr {$total + $latency}]
  }
  set mean [expr {$total / ([llength $latencies] / 2)}]

  set references [array names ::clock_arrival::chosen clk,*]
  if {[llength $references] != 1} {
    fail "expected one reference register for clk, found [llength $references]"
  }
  set reference_pin $::clock_arrival::chosen([lindex $references 0])
  set reference_times {}
  foreach side {max min} {
    set vertex [lindex [$reference_pin vertices] 0]
    set paths [$vertex path_iterator rise $side]
    set best ""
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ clk \^ \(clock} [$path tag]]} continue
      set time [ps [$path arrival]]
      if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
        set best $time
      }
    }
    $paths finish
    if {$best eq ""} {
      fail "no clock arrival at the reference register [get_full_name $reference_pin]"
    }
    dict set reference_times $side $best
  }
  set reference_late  [dict get $reference_times max]
  set reference_early [dict get $reference_times min]

  set period [ps [[sta::find_clock clk] period]]

  sta::find_requireds

  # Boundary buffers and their delays to and from the port
  set records {}
  set unloaded {}
  set setup_uncertainties {}
  set hold_uncertainties {}
  foreach {group spec} $port_groups {
    lassign $spec direction patterns
    lassign [dict get $budgets $group] budget_max budget_min
    set names {}
    foreach port [get_ports $patterns] {
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend names [get_full_name [$members next]]
        }
        $members finish
      } else {
        lappend names [get_full_name $port]
      }
    }
    if {![llength $names]} {
      fail "no port matches $patterns"
    }

    foreach name [lsort -dictionary -unique $names] {
      set port_pin [sta::find_pin $name]
      set leaves {}
      set pins [$port_pin connected_pin_iterator]
      while {[$pins has_next]} {
        set pin [$pins next]
        if {![$pin is_leaf]} continue
        if {($direction eq "in" && [$pin is_load]) || ($direction eq "out" && [$pin is_driver])} {
          lappend leaves $pin
        }
      }
      $pins finish

      if {![llength $leaves]} {
        if {$direction eq "out"} {
          fail "output $name has no driver"
        }
        lappend unloaded $name
        continue
      }

      set port_max [extreme_arrival $port_pin max]
      set port_min [extreme_arrival $port_pin min]

      # An input delay is counted from the reference register's clock
      if {$direction eq "in"} {
        foreach side {max min} budget [list $budget_max $budget_min] \
            reference [list $reference_late $reference_early] {
          foreach arrival [dict values [set port_$side]] {
            if {$arrival ne "-" && abs($arrival - $reference - $budget) > 0.05} {
              fail [format "%s: %s input delay reads %.2f ps, the constraints give %.2f ps" \
                $name $side [expr {$arrival - $reference}] $budget]
            }
          }
        }
      }

      # The uncertainty that an output delay check adds, from the port's
      # required times
      if {$direction eq "out"} {
        dict for {rf entries} [data_times $port_pin max] {
          foreach entry $entries {
            lassign $entry arrival required
            if {![constrained $required]} continue
            lappend setup_uncertainties [expr {$period + $reference_late - $budget_max - [ps $required]}]
          }
        }
        dict for {rf entries} [data_times $port_pin min] {
          foreach entry $entries {
            lassign $entry arrival required
            if {![constrained $required]} continue
            lappend hold_uncertainties [expr {[ps $required] - $reference_early + $budget_min}]
          }
        }
      }

      foreach leaf $leaves {
        set instance [$leaf instance]
        set cell [$instance liberty_cell]
        if {$cell eq "NULL" || !([$cell is_buffer] || [$cell is_inverter])} {
          fail "$name meets [get_full_name $leaf], which is no buffer or inverter"
        }
        set other {}
        set cell_pins [$instance pin_iterator]
        while {[$cell_pins has_next]} {
          set pin [$cell_pins next]
          if {[$pin is_pwr_gnd] || $pin eq $leaf} continue
          lappend other $pin
        }
        $cell_pins finish
        if {[llength $other] != 1} {
          fail "[get_full_name $instance] has [llength $other] signal pins besides [get_full_name $leaf]"
        }
        set inverting [$cell is_inverter]

        # The measuring pin is the buffer's far side: its output behind an
        # input port, its input ahead of an output port. Transitions are
        # those at that pin.
        set measured [lindex $other 0]
        set delays {}
        foreach side {max min} {
          set at_pin [extreme_arrival $measured $side]
          set at_port [set port_$side]
          foreach rf {rise fall} {
            set port_rf [expr {$inverting ? [opposite $rf] : $rf}]
            set here [dict get $at_pin $rf]
            set there [dict get $at_port $port_rf]
            if {$here eq "-" || $there eq "-"} {
              lappend delays "-"
            } elseif {$direction eq "in"} {
              lappend delays [format %.4f [expr {$here - $there}]]
            } else {
              lappend delays [format %.4f [expr {$there - $here}]]
            }
          }
        }
        lappend records [list $group $direction $name [get_full_name $measured] {*}$delays]
      }
    }
  }

  foreach kind {setup hold} {
    set values [set ${kind}_uncertainties]
    if {![llength $values]} {
      fail "no output port has a $kind check"
    }
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    if {$high - $low > 0.05} {
      fail [format "output %s uncertainty ranges from %.2f to %.2f ps" $kind $low $high]
    }
    set uncertainty($kind) $high
  }

  # Calibration file, tab separated
  set stream [open $calibration w]
  foreach {key value} [list corner $corner mode $mode period $period mean $mean \
      mean_sdc $mean_arrival reference_late $reference_late reference_early $reference_early \
      setup_uncertainty $uncertainty(setup) hold_uncertainty $uncertainty(hold) \
      registers [expr {[llength $latencies] / 2}]] {
    puts $stream [join [list value $key $value] \t]
  }
  puts $stream [join [list value reference_pin [get_full_name $reference_pin]] \t]
  dict for {group limits} $budgets {
    puts $stream [join [list budget $group {*}$limits] \t]
  }
  foreach record $records {
    puts $stream [join [concat port $record] \t]
  }
  foreach name $unloaded {
    puts $stream [join [list unloaded $name] \t]
  }
  puts $stream done
  close $stream

  puts [format "partition: %s corner, %s mode, mean %.1f ps over %d registers, %d ports, %d unloaded" \
    $corner $mode $mean [expr {[llength $latencies] / 2}] [llength $records] [llength $unloaded]]
  puts "done $corner $mode"
  exit 0
}

# ============================================================================
# Flat session
# ============================================================================

source $repo_dir/scripts/flat_design.tcl

set check       [env_value FLAT_CHECKS]
set calibration [env_value BUDGET_CALIBRATION]
set results     [env_value BUDGET_RESULTS]
if {$check ni {setup hold}} {
  fail "FLAT_CHECKS must be setup or hold, not $check"
}
set side [dict get {setup max hold min} $check]

# Calibration from the partition session of this corner and mode
if {![file isfile $calibration]} {
  fail "missing calibration $calibration"
}
set stream [open $calibration]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
if {[lindex $lines end] ne "done"} {
  fail "calibration $calibration is incomplete"
}
set ports {}
foreach line [lrange $lines 0 end-1] {
  set fields [split $line \t]
  switch -- [lindex $fields 0] {
    value    { set value([lindex $fields 1]) [lindex $fields 2] }
    budget   { }
    unloaded { }
    port     { lappend ports [lrange $fields 1 end] }
    default  { fail "calibration line not understood: $line" }
  }
}
foreach key {corner mode period setup_uncertainty hold_uncertainty} {
  if {![info exists value($key)]} {
    fail "calibration has no $key"
  }
}
if {$value(corner) ne $corner || $value(mode) ne $mode} {
  fail "calibration is for $value(corner) $value(mode), not $corner $mode"
}
set period [ps [[sta::find_clock clk] period]]
if {abs($period - $value(period)) > 0.01} {
  fail "clk period is $period ps here and $value(period) ps in the partition session"
}

# Mean register arrival of each instance
set instance_means {}
foreach {pin latency} [register_latencies] {
  set instance [lindex [split $pin /] 0]
  if {$instance ni $partitions} continue
  dict lappend instance_means $instance $latency
}

sta::find_requireds

# Equivalent port delays
#
# The budgets count from the mean clock arrival at the partition's registers
# (macros left out, as in sign-off). Placed in the top, the partition's
# clock arrives later by the trunk and through a different driver, so both
# sessions are aligned on that mean: a time t in the flat design stands for
# t - M in the partition session, where M is the instance's mean here.
#
# The boundary is a hierarchical pin and carries no timing of its own. Each
# partition port meets exactly one buffer next to its pin, so the figures
# are taken one cell inside the partition. The real drive, load and slew of
# the boundary net then stay in the figure, where the partition session
# has its driving cell and its 5 fF load instead.
#
#   input, setup    D = A(Y) - M - w(Y)
#   input, hold     D = a(Y) - M - w'(Y)
#   output, setup   O = T + M - Us - v(X) - R(X)
#   output, hold    O = M + Uh - v'(X) - r(X)
#
# Y is the output of the first buffer behind an input and X the input of
# the last buffer ahead of an output. A and a are the latest and earliest
# flat arrivals, R and r the setup and hold required times of the flat
# paths beyond the pin, with the capturing side's setup or hold time,
# uncertainty and reconvergence credit. w(Y) is the partition session's
# delay from the port to Y, its driving cell included, and v(X) its delay
# from X to the port into 5 fF, primed on the early side. T is the period.
# Us and Uh are the setup and hold uncertainty, subtracted because the
# partition session adds them again to every output delay check.
#
# Set as the budget in the partition session, D reproduces the flat arrival
# at Y and O the flat required time at X, so each figure compares directly
# with a delay in the partition's constraints. The partition session counts
# a port delay from its reference register, with that clock late on the max
# side and early on the min side. The offset from the mean is the
# partition's own share of the clock derate and is left out of the figures.
# It is written to the calibration file for the summary.
#
# Only paths that end at a constrained check count. A pin without one is
# listed as constant where the top ties it, and otherwise as unconstrained
# (scan setup in function mode, a false path at both levels).

set out [open $results w]
set worst_pins {}
foreach instance $partitions {
  if {![dict exists $instance_means $instance]} {
    fail "no register clock pin found in $instance"
  }
  set latencies [dict get $instance_means $instance]
  set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
  puts $out [join [list mean $instance [format %.4f $mean] [llength $latencies]] \t]

  foreach record $ports {
    lassign $record group direction name leaf max_rise max_fall min_rise min_fall
    set delays [dict create max [dict create rise $max_rise fall $max_fall] \
                            min [dict create rise $min_rise fall $min_fall]]
    set pin [sta::find_pin $instance/$leaf]
    if {$pin eq "NULL"} {
      fail "$instance/$leaf is not in the flat netlist"
    }

    # Worst figure over both transitions and every constrained tag
    set worst ""
    dict for {rf entries} [data_times $pin $side] {
      set delay [dict get $delays $side $rf]
      foreach entry $entries {
        lassign $entry arrival required
        if {![constrained $required]} continue
        if {$delay eq "-"} {
          fail "$instance/$leaf has a constrained $rf $side path in the flat design but none in the partition session"
        }
        set arrival  [ps $arrival]
        set required [ps $required]
        switch -- $direction,$check {
          in,setup -
          in,hold   { set figure [expr {$arrival - $mean - $delay}] }
          out,setup { set figure [expr {$period + $mean - $value(setup_uncertainty) - $delay - $required}] }
          out,hold  { set figure [expr {$mean + $value(hold_uncertainty) - $delay - $required}] }
        }
        if {$worst eq "" || ($check eq "setup" ? $figure > $worst : $figure < $worst)} {
          set worst $figure
        }
      }
    }
    if {$worst ne ""} {
      puts $out [join [list pin $instance $group $name [format %.2f $worst]] \t]
      if {![dict exists $worst_pins $group] ||
          ($check eq "setup" ? $worst > [lindex [dict get $worst_pins $group] 1] :
                               $worst < [lindex [dict get $worst_pins $group] 1])} {
        dict set worst_pins $group [list $instance/$leaf $worst]
      }
    } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
      puts $out [join [list constant $instance $group $name] \t]
    } else {
      puts $out [join [list unconstrained $instance $group $name] \t]
    }
  }
}
puts $out done
close $out

# Worst path of each group, through its measuring pin
dict for {group worst} $worst_pins {
  set pin [get_pins [lindex $worst 0]]
  report_checks -path_delay $side -through $pin -format full_clock_expanded \
    -fields {capacitance slew fanout} -digits 1 > $report_dir/${corner}_${mode}_${check}_$group.rpt
}

puts "done $corner $mode"
