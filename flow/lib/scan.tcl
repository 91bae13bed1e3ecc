# ============================================================================
# scan.tcl : scan flop swap and stitching by location
# ============================================================================

# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on the
# scan enable.  The masters differ in pins, so each flop is rebuilt under its
# own name.  Flops with an asynchronous reset have no scan twin and stay.
proc scan_swap {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0

  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets $pin [[$inst findITerm $pin] getNet]
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $master $name]
    foreach {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_flop findITerm $pin] connect $net
      }
    }
    [$scan_flop findITerm SE] connect $enable_net
    incr count
  }
  puts "scan: $count flops swapped to SDFH"
}

# Serpentine order: bands of 'band' microns in y, x alternating per band
proc serpentine {flops band} {
  set keyed {}
  foreach inst $flops {
    foreach {x y} [$inst getLocation] {}
    set row [expr {int($y / ($band * 1000.0))}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $key $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# A chain must not end on a synchronizer's first stage: move the last flop
# that is free to the tail
proc free_tail {chain tail_exclude} {
  set last [expr {[llength $chain] - 1}]
  for {set i $last} {$i >= 0} {incr i -1} {
    set name [[lindex $chain $i] getName]
    set excluded 0
    foreach pattern $tail_exclude {
      if {[string match $pattern $name]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      set inst [lindex $chain $i]
      return [concat [lreplace $chain $i $i] [list $inst]]
    }
  }
  error "scan: every flop of a chain is a synchronizer stage"
}

proc net_of_port {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc net_of_output {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The scan output leaves its constant driver and joins the last flop.  A tie
# cell left without loads is removed.
proc drive_port {name net} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  set loads 0
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$old getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $old
  }
}

# One group of chains per clock, cut into equal vertical strips, each strip
# stitched in serpentine order from its scan input to its scan output
proc scan_stitch {chains in_port out_port tail_exclude} {
  set block [ord::get_db_block]
  foreach {clock bits} $chains {
    set flops {}
    foreach cell [all_registers -clock $clock -edge_triggered] {
      set inst [sta::sta_to_db_inst $cell]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
      }
    }
    set keyed {}
    foreach inst $flops {
      lappend keyed [list [lindex [$inst getLocation] 0] $inst]
    }
    set by_x {}
    foreach item [lsort -index 0 -integer $keyed] {
      lappend by_x [lindex $item 1]
    }

    set count [llength $bits]
    set total [llength $by_x]
    for {set c 0} {$c < $count} {incr c} {
      set first [expr {$c * $total / $count}]
      set last [expr {($c + 1) * $total / $count - 1}]
      set chain [free_tail [serpentine [lrange $by_x $first $last] 2.16] $tail_exclude]
      set bit [lindex $bits $c]

      set net [net_of_port "$in_port\[$bit\]"]
      foreach inst $chain {
        [$inst findITerm SI] connect $net
        set net [net_of_output $inst QN]
      }
      drive_port "$out_port\[$bit\]" $net
      puts "scan: chain $bit on $clock, [llength $chain] flops"
    }
  }
}
