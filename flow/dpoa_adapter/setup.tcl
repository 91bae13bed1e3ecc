# ============================================================================
# setup.tcl : dpoa_adapter settings by stage
# ============================================================================

set design dpoa_adapter

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------
set vt_list      {LVT RVT}
set macros       {fakeregfile_128x64}
set black_boxes  {}
set hard_blocks  {}
set abc_script   speed
set clock_period 888.9

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------
set grid_x 0.432
set grid_y 2.16

# Partition outline and core inset, derived in the floorplan script
set die_width         126.576
set die_height        60.48
set core_margin       1.08
set core_margin_north 2.16

# Macro halo, kept free of rows and cells
set macro_halo 2.0

# Signal layers, pins on M4 with their M5 access
set min_layer  M2
set max_layer  M5
set pin_layer  M4

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------
# Test ports are static in function mode and shift at 10 ns, so the flow
# keeps their hold paths and drops their setup at the function clock
set test_inputs  {scan_en scan_in*}
set test_outputs {scan_out*}

set scan_chains   {clk {0 1 2 3}}
set scan_enable   scan_en
set scan_in_port  scan_in
set scan_out_port scan_out

# A chain never ends on a synchronizer's first stage
set scan_tail_exclude {*stage1*}

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------
set place_density 0.62

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------
# Insertion delay in ps from the clock pin at the slow corner, as planned
# for the balance with the top, and the buffer that pads the root to it
set clock_port        clk
set planned_insertion 280.0
set root_buffer       BUFx4_ASAP7_75t
