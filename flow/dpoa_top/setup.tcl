# ============================================================================
# setup.tcl : dpoa_top settings by stage
# ============================================================================

set design dpoa_top

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set vt_list      {LVT RVT}
set macros       {}
set black_boxes  {dpoa_adapter}
set hard_blocks  {dpoa_adapter}
set abc_script   speed
set clock_period 888.9

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set grid_x 0.432
set grid_y 2.16

# Margins and channels around the four partitions, derived in the floorplan
# script
set margin_west      6.048
set margin_east      6.048
set margin_north     17.28
set margin_south     4.32
set spine_width      11.664
set channel_height   10.8
set core_margin      1.08
set macro_halo       1.08

set min_layer          M2
set max_layer          M7
set pin_layer          M4
set pin_layer_vertical M5

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Test ports are static in function mode and shift at 10 ns, so the flow
# keeps their hold paths and drops their setup at the function clock
set test_inputs  {scan_en test_mode scan_in*}
set test_outputs {scan_out*}

set scan_chains   {clk {16 17} pclk {18}}
set scan_enable   scan_en
set scan_in_port  scan_in
set scan_out_port scan_out

# A chain never ends on a synchronizer's first stage
set scan_tail_exclude {*stage1*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
# The top's cells live in narrow channels between fixed partitions, where a
# lower target made the placer diverge
set place_density 0.85

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Insertion delays in ps from the clock pin at the slow corner, as planned:
# the top's registers, and the trunk to the partitions' clock pins, behind
# which each partition's own tree adds its 280 ps
set clock_port        clk
set planned_insertion 460.0
set trunk_insertion   180.0
set root_buffer       BUFx4_ASAP7_75t
