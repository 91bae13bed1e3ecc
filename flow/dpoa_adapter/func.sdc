# ============================================================================
# func.sdc : dpoa_adapter function mode, scan held off
# ============================================================================

set timing_mode func

# Function mode: scan shift is off, so the scan muxes pass functional data
set_case_analysis 0 [get_ports scan_en]
