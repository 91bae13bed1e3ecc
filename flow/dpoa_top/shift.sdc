# ============================================================================
# shift.sdc : dpoa_top scan shift mode at 100 MHz
# ============================================================================

set timing_mode shift

# Shift mode: the chains shift, so only scan data reaches the flops
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the reset synchronizers are bypassed and the tester owns resets
set_case_analysis 1 [get_ports test_mode]
