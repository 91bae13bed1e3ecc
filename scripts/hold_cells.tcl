# ============================================================================
# hold_cells.tcl : cells that hold repair inserted, by interface
# ============================================================================
# Reads one final database (HOLD_DB) of a level (HOLD_LEVEL = top or
# partition) and sorts every cell that repair_timing -hold inserted (named
# hold<N>) by where it sits.  The cell's fan-in cone is walked back through
# combinational cells to its starts (input ports, register and latch
# outputs, macro and partition outputs, tie cells) and its fan-out cone
# forward to its ends (output ports, register, latch and clock-gate inputs,
# macro and partition inputs).  The group is the first that applies:
#   1. a start on an input port: that port's group
#   2. an end on an output port: that port's group
#   3. a start on a partition output (top only): partition outputs
#   4. an end on a partition input (top only): partition inputs
#   5. otherwise register to register, split by the end pin: SRAM input,
#      scan input (SI), data (D), clock-gate enable, reset
# A cell whose cones hold more than one kind of start (a port beside a
# register) or of end (a port beside a register pin, or two kinds of
# register pin) is counted in its group and again in the column 'mixed'.
# 'chain_ends' counts the pins that the group's cells drive other than
# further hold cells, so cells over chain_ends is the mean chain length.
# HOLD_SAMPLES = N also prints the first N cells of each group (SAMPLE).
# Prints one HOLDCELLS line a group and a LEVEL line, and exits 1 when the
# database can't be read, holds no hold cell, or a cell has no start or end.
# ============================================================================

proc fail {text} {
  puts "HOLDCELLS-ERROR $text"
  exit 1
}

foreach name {HOLD_DB HOLD_LEVEL} {
  if {![info exists ::env($name)]} { fail "$name is not set" }
}
set level $::env(HOLD_LEVEL)
if {$level ni {top partition}} { fail "HOLD_LEVEL must be top or partition, not $level" }
if {![file readable $::env(HOLD_DB)]} { fail "cannot read $::env(HOLD_DB)" }
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} { fail "$::env(HOLD_DB) holds no block" }

# ---------------------------------------------------------------------------
# Port groups, by the names of the architecture's interface tables
# ---------------------------------------------------------------------------
proc port_group {name} {
  if {$::level eq "top"} {
    set rules {
      {^lnk_rx_(valid|sop|eop|hdr|data)} {router-link inputs}
      {^(lnk_rx_ready|lnk_crd_)}         {router-link outputs}
      {^phy[0-9]_}                       {lanes}
      {^(scan_|test_mode)}               {scan ports}
      {^apb_}                            {APB ports}
      {^(rst_n|presetn)$}                {resets}
    }
  } else {
    set rules {
      {^in_}                             {spine inputs}
      {^crd_free}                        {spine outputs}
      {^(cfg_|sts_)}                     {register bus}
      {^lane_}                           {lanes}
      {^scan_}                           {scan ports}
      {^rst_n$}                          {resets}
    }
  }
  foreach {pattern group} $rules {
    if {[regexp $pattern $name]} { return $group }
  }
  return "other ports"
}

# ---------------------------------------------------------------------------
# Cones
# ---------------------------------------------------------------------------
proc is_stop {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} { return 1 }
  return [regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [$master getName]]
}

proc end_kind {iterm} {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  set pin [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    if {[$master getName] eq "dpoa_adapter"} { return "partition input" }
    return "SRAM input"
  }
  switch -regexp -- [$master getName] {
    {^ICG}   { return "clock-gate enable" }
    default {
      switch -- $pin {
        SI      { return "scan input" }
        SE      { return "scan enable" }
        D       { return "data" }
        RESET   -
        SET     { return "reset" }
        default { return "register pin $pin" }
      }
    }
  }
}

proc start_kind {iterm} {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "dpoa_adapter"} { return "partition output" }
    return "SRAM output"
  }
  return "register"
}

# Ends of a net, memoised: a list of kinds ("port:GROUP" for output ports)
proc ends_of {net} {
  if {$net eq "NULL"} { return {} }
  set key [$net getId]
  if {[info exists ::ends_memo($key)]} { return $::ends_memo($key) }
  set ::ends_memo($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} { lappend kinds "port:[port_group [$bterm getName]]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_stop $inst]} {
      lappend kinds [end_kind $iterm]
      continue
    }
    foreach out [$inst getITerms] {
      if {[$out isOutputSignal]} { lappend kinds {*}[ends_of [$out getNet]] }
    }
  }
  set ::ends_memo($key) [lsort -unique $kinds]
  return $::ends_memo($key)
}

# Starts of a net, memoised
proc starts_of {net} {
  if {$net eq "NULL"} { return {} }
  set key [$net getId]
  if {[info exists ::starts_memo($key)]} { return $::starts_memo($key) }
  set ::starts_memo($key) {}
  set kinds {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend kinds "port:[port_group [$bterm getName]]" }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_stop $inst]} {
      lappend kinds [start_kind $iterm]
      continue
    }
    if {[regexp {^TIE} [[$inst getMaster] getName]]} {
      lappend kinds "constant"
      continue
    }
    foreach in [$inst getITerms] {
      if {[$in isInputSignal] && [$in getSigType] eq "SIGNAL"} { lappend kinds {*}[starts_of [$in getNet]] }
    }
  }
  set ::starts_memo($key) [lsort -unique $kinds]
  return $::starts_memo($key)
}

# ---------------------------------------------------------------------------
# Level totals, counted as the SLVT share counts them: kit cells without
# taps, fillers and decaps
# ---------------------------------------------------------------------------
set level_cells 0
set level_area 0.0
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set holds {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr level_cells
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set level_area [expr {$level_area + $area}]
  if {[regexp {^hold[0-9]+$} [$inst getName]]} { lappend holds [list $inst $area] }
}
if {![llength $holds]} { fail "no cell named hold<N> in $::env(HOLD_DB)" }

set unresolved 0
set count [dict create]
set mixed_count [dict create]
set area_sum [dict create]
set end_pins [dict create]
foreach entry $holds {
  lassign $entry inst area
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    if {[$iterm isInputSignal]} { set in_net [$iterm getNet] }
    if {[$iterm isOutputSignal]} { set out_net [$iterm getNet] }
  }
  set starts [starts_of $in_net]
  set ends [ends_of $out_net]
  if {![llength $starts] || ![llength $ends]} {
    incr unresolved
    puts "HOLDCELLS-UNRESOLVED [$inst getName] starts={$starts} ends={$ends}"
    set group "unresolved"
  } else {
    set group ""
    foreach kind $starts {
      if {[string match port:* $kind]} { set group [string range $kind 5 end]; break }
    }
    if {$group eq ""} {
      foreach kind $ends {
        if {[string match port:* $kind]} { set group [string range $kind 5 end]; break }
      }
    }
    if {$group eq "" && "partition output" in $starts} { set group "partition outputs" }
    if {$group eq "" && "partition input" in $ends} { set group "partition inputs" }
    if {$group eq ""} {
      foreach kind {"SRAM input" "scan input" "scan enable" "reset" "clock-gate enable" "data"} {
        if {$kind in $ends} { set group "register to register: $kind"; break }
      }
    }
    if {$group eq ""} { set group "register to register: [lindex $ends 0]" }
  }
  set mixed 0
  set start_types [lsort -unique [lmap kind $starts {
    expr {[string match port:* $kind] ? "port" : $kind}
  }]]
  if {[llength [lsearch -all -inline -not $start_types constant]] > 1} { set mixed 1 }
  set end_types [lsort -unique [lmap kind $ends {
    expr {[string match port:* $kind] ? "port" : $kind}
  }]]
  if {[llength $end_types] > 1} { set mixed 1 }
  dict incr count $group
  if {[info exists ::env(HOLD_SAMPLES)] && [dict get $count $group] <= $::env(HOLD_SAMPLES)} {
    puts "SAMPLE group=\"$group\" cell=[$inst getName]"
  }
  # Pins that the cell drives other than further hold cells: the ends of
  # its chain, so that cells over ends is the mean chain length
  foreach iterm [$out_net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[regexp {^hold[0-9]+$} [[$iterm getInst] getName]]} continue
    dict set end_pins $group "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
  }
  foreach bterm [$out_net getBTerms] {
    dict set end_pins $group "port [$bterm getName]" 1
  }
  dict incr mixed_count $group $mixed
  if {![dict exists $area_sum $group]} { dict set area_sum $group 0.0 }
  dict set area_sum $group [expr {[dict get $area_sum $group] + $area}]
}

set total_area 0.0
foreach group [lsort [dict keys $count]] {
  set n [dict get $count $group]
  set a [dict get $area_sum $group]
  set total_area [expr {$total_area + $a}]
  set ends 0
  if {[dict exists $end_pins $group]} { set ends [dict size [dict get $end_pins $group]] }
  puts [format "HOLDCELLS level=%s group=\"%s\" cells=%d chain_ends=%d mixed=%d area_um2=%.2f cell_share_pct=%.3f area_share_pct=%.3f" \
    $level $group $n $ends [dict get $mixed_count $group] $a \
    [expr {100.0 * $n / $level_cells}] [expr {100.0 * $a / $level_area}]]
}
puts [format "LEVEL level=%s db=%s cells=%d area_um2=%.2f hold_cells=%d hold_area_um2=%.2f hold_cell_share_pct=%.3f hold_area_share_pct=%.3f" \
  $level $::env(HOLD_DB) $level_cells $level_area [llength $holds] $total_area \
  [expr {100.0 * [llength $holds] / $level_cells}] [expr {100.0 * $total_area / $level_area}]]
if {$unresolved} { fail "$unresolved hold cells have no start or no end" }
