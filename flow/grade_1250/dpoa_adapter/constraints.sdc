# ============================================================================
# constraints.sdc : dpoa_adapter clock, budgets and derates, grade 1250
# ============================================================================

# Times in ps, capacitance in fF. The sign-off modes set timing_mode and
# their case analysis ahead of this file. The flow reads it alone, with
# scan_en left free so that shift paths get hold repair.
if {![info exists timing_mode]} { set timing_mode func }

# ============================================================================
# Clock
# ============================================================================

set clk_period 800.0
if {$timing_mode eq "shift"} { set clk_period 10000.0 }

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold  10 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register file has a typical view only, so its delays carry 10%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Mean clock arrival and the PHY offset
# ============================================================================

source /opt/signoff/sdc.tcl

# Corner role, for the scaled insertions below
set corner_role slow
if {[info exists ::env(SIGNOFF_ROLE)]} { set corner_role $::env(SIGNOFF_ROLE) }
set insertion_scale [dict get {slow 1.00 typical 0.75 fast 0.60} $corner_role]

# Before the tree the clock is ideal, so the planned 280 ps of the
# partition's tree is set as its latency and taken as the mean arrival. The
# partition views are written from this state, so they carry that latency
# behind the clock pin. Once the tree is built the measured mean is used.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set mean_arrival [mean_clock_arrival clk slow]
} else {
    set mean_arrival [expr {280.0 * $insertion_scale}]
    set_clock_latency $mean_arrival [get_clocks clk]
}
set outside [at_mean_arrival clk]

# The PHY adapters capture the lanes 595 ps after the clock source at the
# slow corner, 415 ps after this partition's clock pin behind the 180 ps
# trunk. Lane output hold is set against that figure, scaled to the corner
# and less the mean arrival, so 135 ps before the tree at the slow corner.
# A session with several corners takes the slow figure, which is the larger
# one. The offset never goes below 0, so it only tightens.
set phy_offset [expr {max(0.0, 415.0 * $insertion_scale - $mean_arrival)}]

# The flow's sessions load the slow and fast corners together, while the
# figures here are the slow corner's. Output hold binds at the fast corner,
# so once the tree is built those sessions take the fast corner's own
# offsets and minimum delays; with the slow ones, hold repair padded the
# lanes and the status outputs at the fast corner until their setup at
# 800 ps missed (lanes -26 ps after the tree in run g1250-1, seven hold
# buffers on sts_data[0] in run g1250-3).
set flow_corners [expr {![info exists ::env(SIGNOFF_ROLE)] && [info exists ::timing_corners] &&
    "fast" in $::timing_corners && [info exists ::clock_tree_built] && $::clock_tree_built}]
set hold_scale $insertion_scale
set phy_hold_offset $phy_offset
if {$flow_corners} {
    set hold_scale 0.60
    set phy_hold_offset [expr {max(0.0, 415.0 * $hold_scale - [mean_clock_arrival clk fast])}]
}

# ============================================================================
# Port budgets
# ============================================================================

# Spine ports: the spine side's share of 800 ps less 27 ps of uncertainty,
# 80 ps of clock spread and 40 ps of clock derate, (773 - 120) / 2 = 327 ps,
# and its 60 ps half of the spread and derate. Lanes: the top's 360 ps plus
# 40 ps of top wire and port buffer. Scan: the top's 400 ps, its 135 ps
# offset and 100 ps of route from the south edge.
set spine_budget 387
set lane_budget  400
set scan_budget  635
if {$timing_mode eq "shift"} {
    set spine_budget 6000
    set lane_budget  6000
    set scan_budget  6000
}

# Minimum delays from the assembled top, worst of the four instances: the
# top's spine and scan registers capture up to 75 ps (slow) and 44 ps
# (fast) after this partition's mean arrival, and the reference register's
# early clock hides another 12 to 19 ps.  The outputs' holds scale with the
# insertion, 100 ps and 90 ps at the slow corner.  Scan inputs arrived at
# least 0.1 ps after the mean, kept 15 ps apart.
set spine_hold_out [expr {-100.0 * $hold_scale}]
set scan_hold_out  [expr {-90.0 * $hold_scale}]
set scan_hold_in   -15

# A spine input reached u_adapter2 1.8 ps before its mean at the fast
# corner in shift (run closure-1), so spine inputs are kept 15 ps apart too
set spine_hold_in  -15

set spine_inputs  [get_ports {rst_n in_* cfg_* sts_addr*}]
set spine_outputs [get_ports {crd_free* sts_data*}]
set lane_outputs  [get_ports {lane_sym* lane_valid*}]
set scan_inputs   [get_ports {scan_en scan_in*}]
set scan_outputs  [get_ports {scan_out*}]

# Spine
set_input_delay  {*}$outside -max $spine_budget   $spine_inputs
set_input_delay  {*}$outside -min $spine_hold_in  $spine_inputs
set_output_delay {*}$outside -max $spine_budget   $spine_outputs
set_output_delay {*}$outside -min $spine_hold_out $spine_outputs

# Lanes
set_output_delay {*}$outside -max $lane_budget          $lane_outputs
set_output_delay {*}$outside -min [expr {-$phy_hold_offset}] $lane_outputs

# Scan
set_input_delay  {*}$outside -max $scan_budget   $scan_inputs
set_input_delay  {*}$outside -min $scan_hold_in  $scan_inputs
set_output_delay {*}$outside -max $scan_budget   $scan_outputs
set_output_delay {*}$outside -min $scan_hold_out $scan_outputs

# ============================================================================
# Scan data in function mode
# ============================================================================

# Flow sessions after the scan swap only: the scan data pins shift at 10 ns and never capture at
# the function clock, but with scan_en free the flow timed their setup at
# 800 ps, and hold repair then left the longer scan hops 16 ps short to keep
# that setup (run g1250-3). Sign-off times them in shift.
if {![info exists ::env(SIGNOFF_ROLE)]} {
    set scan_data_pins {}
    foreach pin [get_pins -of_objects [all_registers -edge_triggered]] {
        if {[get_name [$pin port]] eq "SI"} {
            lappend scan_data_pins $pin
        }
    }
    if {[llength $scan_data_pins]} {
        set_false_path -setup -to $scan_data_pins
    }
}

# Setup only, hold is kept. Both ports are held to their budgets in shift.
if {$timing_mode eq "func"} {
    # scan_en is 0 in function mode, so no flop captures scan_in on SI
    set_false_path -setup -from [get_ports scan_in*]
    # scan_out is read by the tester in shift only
    set_false_path -setup -to [get_ports scan_out*]
}
