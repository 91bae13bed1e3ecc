# ============================================================================
# power.tcl : dpoa_top power grid, M8 and M9 over the partitions
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid: rails and M5/M6 straps for the top's own cells, M7 to M9 over
# the whole die, pins on M9
# ---------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6   -pitch 21.6 -offset 4.0
# M9 straps run under the bump columns, every 20 um with the rails in turn,
# so each bump lands on a strap of its own rail
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 18.4  -pitch 40.0 -offset 18.92
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's default via arrays break V6 and V8 spacing: set the cut pitch
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------------------
# Partitions: their M6 supply pins meet the M7 straps that cross them
# ---------------------------------------------------------------------------
define_pdn_grid -name partitions -macro -cells dpoa_adapter -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078
