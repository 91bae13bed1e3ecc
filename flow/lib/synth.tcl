# ============================================================================
# synth.tcl : Yosys synthesis of one block at the slow corner
# ============================================================================

set flow_lib [file dirname [info script]]
source $flow_lib/platform.tcl
source $::env(BLOCK_DIR)/setup.tcl

set out_dir  $::env(OUT_DIR)
set rtl      $::env(RTL_FILES)
set corner   slow

set libs [cell_libs $vt_list $corner]
foreach macro $macros {
  lappend libs $macro_lib($macro)
}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Kit cells and every macro as black boxes, since the reader elaborates
# wrappers that this level does not use
foreach lib [cell_libs $vt_list $corner] {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach {macro lib} [array get macro_lib] {
  yosys read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Read and elaborate
set slang_args [list -D SYNTHESIS --compat=vcs --ignore-assertions --top $design]
foreach module $black_boxes {
  lappend slang_args --blackboxed-module $module
}
yosys read_slang {*}$slang_args {*}$rtl
yosys setattr -unset init

# The reader hands a black box's generate indices on as parameters, which
# the netlist must not carry
foreach module $black_boxes {
  set dump [yosys tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    yosys setparam -unset $name t:$module
  }
}
yosys hierarchy -check -top $design

# Generic synthesis.  The kit's adder map is left out on purpose, because
# its FAx1 and HAxp5 cells are slower than what ABC builds.
yosys synth -top $design -flatten -noabc

# Flops take the names of the registers they drive
yosys rename -wire
yosys opt -purge

# Flops: DFFHQx4 is excluded so that every plain flop is a DFFHQN with a
# scan twin
yosys dfflibmap -liberty [seq_lib [lindex $vt_list 0] $corner] {*}$dont_use_args
yosys opt

# Gate mapping for delay at the clock period
set constr $out_dir/1_synth.abc.constr
set handle [open $constr w]
puts $handle "set_driving_cell [role_cell buffer [lindex $vt_list 0]]"
puts $handle "set_load 3.898"
close $handle

yosys setundef -zero
yosys abc -script $::env(FLOW_HOME)/scripts/abc_${abc_script}.script \
  {*}$lib_args {*}$dont_use_args -constr $constr -D $clock_period
yosys splitnets
yosys opt_clean -purge

set tiehi [role_cell tiehi [lindex $vt_list 0]]
set tielo [role_cell tielo [lindex $vt_list 0]]
yosys hilomap -singleton -hicell $tiehi H -locell $tielo L
yosys insbuf -buf [role_cell buffer [lindex $vt_list 0]] A Y

# Reports and netlist
yosys tee -o $out_dir/1_synth.check.rpt check -assert -mapped
yosys tee -o $out_dir/1_synth.stat.rpt stat {*}$lib_args
yosys write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
