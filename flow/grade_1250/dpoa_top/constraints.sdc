# ============================================================================
# constraints.sdc : dpoa_top clocks, budgets and crossings, grade 1250
# ============================================================================

# Times in ps, capacitance in fF. The sign-off modes set timing_mode and
# their case analysis ahead of this file. The flow reads it alone, with
# scan_en and test_mode left free so that shift paths get hold repair.
if {![info exists timing_mode]} { set timing_mode func }

# ============================================================================
# Clocks
# ============================================================================

set clk_period  800.0
set pclk_period 10000.0
if {$timing_mode eq "shift"} { set clk_period 10000.0 }

create_clock -name clk  -period $clk_period  [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  10 [get_clocks {clk pclk}]

# On-chip variation. The register files sit inside the partitions, whose
# views carry their own derate.
set_timing_derate -early 0.95
set_timing_derate -late  1.05


# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Mean clock arrival and the neighbour offset
# ============================================================================

source /opt/signoff/sdc.tcl

# Corner role, for the scaled insertions below
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set corner_role $::env(SIGNOFF_ROLE) }
set insertion_scales {slow 1.00 typical 0.75 fast 0.60}
set insertion_scale [dict get $insertion_scales $corner_role]

# Before the tree the clocks are ideal, so clk takes the planned insertion
# as latency: 460 ps at the top's flops, which is also the mean arrival, and
# the 180 ps trunk at each partition's clock pin, whose view already carries
# the partition's own 280 ps. A pin latency would hold the partition pins
# ideal after the tree as well, so it is removed once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    unset_clock_latency [get_pins u_adapter*/clk]
    set mean_arrival [mean_clock_arrival clk slow]
} else {
    set mean_arrival [expr {460.0 * $insertion_scale}]
    set_clock_latency $mean_arrival [get_clocks clk]
    set_clock_latency [expr {180.0 * $insertion_scale}] [get_pins u_adapter*/clk]
}
set outside     [at_mean_arrival clk]
set apb_outside [at_mean_arrival pclk]

# The router core and the PHY adapters are clocked 595 ps after the source
# at the slow corner. Every clk port budget moves by that insertion, scaled
# to the corner, less the mean arrival here: input maximum delays grow by it
# and output minimum delays fall by it, 135 ps before the tree at the slow
# corner. A session with several corners takes the slow figure, which is
# the larger one. The offset never goes below 0, so it only tightens.
set neighbour_offset [expr {max(0.0, 595.0 * $insertion_scale - $mean_arrival)}]

# ============================================================================
# Port budgets
# ============================================================================

set link_budget 400
set phy_budget  360
set apb_budget  5000
set test_budget 400
if {$timing_mode eq "shift"} {
    set link_budget 5000
    set phy_budget  5000
    set test_budget 5000
}

# Scan chain 18 runs on pclk, chains 0 to 17 on clk
set clk_chains {}
for {set chain 0} {$chain < 18} {incr chain} { lappend clk_chains $chain }
set clk_scan_inputs   [get_ports [lmap chain $clk_chains { format {scan_in[%d]} $chain }]]
set clk_scan_outputs  [get_ports [lmap chain $clk_chains { format {scan_out[%d]} $chain }]]
set pclk_scan_inputs  [get_ports {scan_in[18]}]
set pclk_scan_outputs [get_ports {scan_out[18]}]

set link_inputs  [get_ports {lnk_rx_valid lnk_rx_sop lnk_rx_eop lnk_rx_hdr* lnk_rx_data*}]
set link_outputs [get_ports {lnk_rx_ready lnk_crd_*}]
set phy_outputs  [get_ports {phy*}]
set apb_inputs   [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set apb_outputs  [get_ports {apb_prdata* apb_pready apb_pslverr}]
set test_inputs  [concat [get_ports {scan_en test_mode}] $clk_scan_inputs]

# Output hold binds at the fast corner, where the offset is some 40% less.
# The flow's sessions load both corners, so their output minimum delays take
# the fast corner's own offset; with the slow one, hold repair padded the
# link outputs at the fast corner past their setup budget at the slow one.
#
# The clock stage times the tree on placement estimates, which put it 15 ps
# early at the fast corner against its routed wires (274.4 ps against 289.3
# ps, run g1250-13). That stage names the routed tree offset it expects,
# and the arrival here takes it, scaled to the fast corner, so that hold
# repair pads the outputs for the offset that routing will give. Global
# route sets the tree to that offset itself and names none.
set hold_offset $neighbour_offset
if {![info exists ::env(SIGNOFF_ROLE)] && [info exists ::timing_corners] &&
    "fast" in $::timing_corners && [info exists ::clock_tree_built] && $::clock_tree_built} {
    set fast_scale [dict get $insertion_scales fast]
    set fast_arrival [mean_clock_arrival clk fast]
    if {[info exists ::unrouted_tree_offset]} {
        set fast_arrival [expr {$fast_arrival + $::unrouted_tree_offset * $fast_scale}]
    }
    set hold_offset [expr {max(0.0, 595.0 * $fast_scale - $fast_arrival)}]
}

set input_max  [expr {$link_budget + $neighbour_offset}]
set output_min [expr {-$hold_offset}]
set test_max   [expr {$test_budget + $neighbour_offset}]

# Router link
set_input_delay  {*}$outside -max $input_max   $link_inputs
set_input_delay  {*}$outside -min 0            $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min $output_min  $link_outputs

# PHY adapters
set_output_delay {*}$outside -max $phy_budget $phy_outputs
set_output_delay {*}$outside -min $output_min $phy_outputs

# APB
set_input_delay  {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay  {*}$apb_outside -min 0           $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0           $apb_outputs

# Test on clk
set_input_delay  {*}$outside -max $test_max    $test_inputs
set_input_delay  {*}$outside -min 0            $test_inputs
set_output_delay {*}$outside -max $test_budget $clk_scan_outputs
set_output_delay {*}$outside -min $output_min  $clk_scan_outputs

# Test on pclk
set_input_delay  {*}$apb_outside -max $test_budget $pclk_scan_inputs
set_input_delay  {*}$apb_outside -min 0            $pclk_scan_inputs
set_output_delay {*}$apb_outside -max $test_budget $pclk_scan_outputs
set_output_delay {*}$apb_outside -min 0            $pclk_scan_outputs

# ============================================================================
# Scan data in function mode
# ============================================================================

# Setup only, hold is kept. Both ports are held to their budgets in shift.
if {$timing_mode eq "func"} {
    # scan_en is 0 in function mode, so no flop captures scan_in on SI
    set_false_path -setup -from [get_ports scan_in*]
    # scan_out is read by the tester in shift only
    set_false_path -setup -to [get_ports scan_out*]
}

# ============================================================================
# Crossings and asynchronous resets
# ============================================================================

# pclk to clk: the command register is held while the request is high and
# is taken only after the request has passed its two-flop synchronizer, so
# a bound of one clk period is enough and keeps the data ahead of the request
set_max_delay 800 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# pclk to clk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# clk to pclk: the result and busy flag are held until the acknowledge has
# passed its synchronizer, so the same one-period bound applies
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# clk to pclk: hold has no meaning between asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

# Resets: rst_n and presetn assert asynchronously and release through
# reset_sync, so their paths are bounded to one clk period
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Resets: an asynchronous input has no hold relation to either clock
set_false_path -hold -from [get_ports {rst_n presetn}]
