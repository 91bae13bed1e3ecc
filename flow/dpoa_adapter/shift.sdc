# ============================================================================
# shift.sdc : dpoa_adapter scan shift mode at 100 MHz
# ============================================================================

set timing_mode shift

# Shift mode: the chains shift, so only scan data reaches the flops
set_case_analysis 1 [get_ports scan_en]
