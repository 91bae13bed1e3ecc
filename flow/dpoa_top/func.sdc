# ============================================================================
# func.sdc : dpoa_top function mode, scan and reset bypass off
# ============================================================================

set timing_mode func

# Function mode: scan shift is off, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
# Function mode: the reset synchronizers are in use, not bypassed
set_case_analysis 0 [get_ports test_mode]
