# ============================================================================
# power.tcl : tap cells and power grid of a block
# ============================================================================

source [file dirname [info script]]/session.tcl

# Every supply pin of every instance must sit on a supply net
proc check_supply_pins {} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        puts "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
        incr open
      }
    }
  }
  if {$open > 0} {
    error "supply: $open unconnected supply pins"
  }
}

open_stage 2_floorplan

# Rows stop short of the macros by their halo, and every row gets taps
set tap [role_cell tap [lindex $vt_list 0]]
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $::env(BLOCK_DIR)/power.tcl
pdngen
global_connect

check_supply_pins
foreach net {VDD VSS} {
  check_power_grid -net $net
}

report_stage 3_power
save_stage 3_power
