# ============================================================================
# dpoa_adapter_1250.toml : partition sign-off configuration, grade 1250
# ============================================================================
include = "signoff/dpoa_adapter_1250.limits.toml"
design  = "designs/dpoa_adapter_1250.json"

[files]
synth = "build/grade_1250/dpoa_adapter/1_synth.v"
odb   = "build/grade_1250/dpoa_adapter/6_final.odb"
gds   = "build/grade_1250/dpoa_adapter/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

# The register file has one typical view, used at every corner
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/grade_1250/dpoa_adapter/func.sdc", "flow/grade_1250/dpoa_adapter/constraints.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/grade_1250/dpoa_adapter/shift.sdc", "flow/grade_1250/dpoa_adapter/constraints.sdc"]

# ============================================================================
# Port budgets
# ============================================================================

# Registered boundary to the spine: the spine side's 327 ps share of the
# grade's period and its half of the clock spread and clock derate.  Output holds come from
# the assembled top, worst of the four instances (the specification,
# Section 7.4); the constraints scale them with the corner, and the entries
# hold the fast corner's, the least of them.
[[timing.port]]
name     = ["rst_n", "in_*", "cfg_*", "sts_addr"]
modes    = ["func"]
input_ns = [-0.015, 0.387]

[[timing.port]]
name      = ["crd_free", "sts_data"]
modes     = ["func"]
output_ns = [-0.060, 0.387]

# Lanes: the top's 360 ps to the PHY plus its wire and port buffer
[[timing.port]]
name      = ["lane_*"]
modes     = ["func"]
output_ns = [0.0, 0.400]

# Scan ports, wired straight to the top's south edge
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [-0.015, 0.635]
output_ns = [-0.054, 0.635]

# Scan shift: the top's 50% of the period plus its route, and the same
# holds as in function mode
[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 60.0]
output_pct = [0.0, 60.0]

[[timing.port]]
name      = ["rst_n", "in_*", "cfg_*", "sts_addr"]
modes     = ["shift"]
input_pct = [-0.15, 60.0]

[[timing.port]]
name       = ["crd_free", "sts_data"]
modes      = ["shift"]
output_pct = [-0.60, 60.0]

[[timing.port]]
name       = ["scan_*"]
modes      = ["shift"]
input_pct  = [-0.15, 60.0]
output_pct = [-0.54, 60.0]

# Spine registers and the top's wires
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement; scan_out is tied low in the RTL until then"

# ============================================================================
# Structure
# ============================================================================

# Reserved bits of the configuration word. SHADOW_SLOTS uses [5:0], [13:8]
# and [22:16], and STATUS_CLEAR the low four bits (the interface notes,
# Section 4.1).
[[allow]]
what   = "unread_input"
names  = ["cfg_data[6]", "cfg_data[7]", "cfg_data[14]", "cfg_data[15]", "cfg_data[23]",
          "cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]",
          "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "reserved bits of the 32-bit configuration word, written as zero by the top"

# ============================================================================
# Partition bench
# ============================================================================

# Full buffers, a reset of one edge, an edge with scan_en high and an MTP
# sequence number past 8,192, which no test through the top reaches, with
# the register-file clock and gate test-enable checks bound in
[[extra_bench]]
top      = "adapter_tb"
files    = ["rtl/dpoa_pkg.sv", "rtl/clock_gate.sv", "rtl/sync_2ff.sv", "rtl/reset_sync.sv",
            "rtl/sram_1r1w_128x64.sv", "rtl/adapter_ingress.sv", "rtl/adapter_config.sv",
            "rtl/stream_buffer.sv", "rtl/fill_control.sv", "rtl/slot_mapper.sv",
            "rtl/lane_control.sv", "rtl/lane_encoder.sv", "rtl/dpoa_adapter.sv",
            "tb/models/fakeregfile_128x64.sv", "tb/models/ICGx1_ASAP7_75t_R.sv",
            "tb/lane_receiver.sv", "tb/regfile_gate_checks.sv", "tb/adapter_tb.sv"]
plusargs = ["+test=full", "+test=short_reset", "+test=scan_edge", "+test=long_sequence"]
