# ============================================================================
# dpoa_top.toml : top-level sign-off configuration
# ============================================================================
include = "signoff/dpoa_top.limits.toml"
design  = "design.json"

# Four partitions and the top in one layout: every tool gets twice its time
patience = 2

# Views of the hardened partition; -D adapter_views=build/dpoa_adapter/abstract
# points at the placed estimates
[vars]
adapter_views = "build/dpoa_adapter/views"

[files]
synth = "build/dpoa_top/1_synth.v"
odb   = "build/dpoa_top/6_final.odb"
gds   = "build/dpoa_top/6_final.gds"

# ============================================================================
# Macros
# ============================================================================

# Hardened partition, placed four times, with a Liberty view a corner
[[macro]]
name = "dpoa_adapter"
lef  = "$adapter_views/dpoa_adapter.lef"
gds  = "$adapter_views/final.gds"
lib  = { slow = "$adapter_views/dpoa_adapter_slow.lib", typical = "$adapter_views/dpoa_adapter_typical.lib", fast = "$adapter_views/dpoa_adapter_fast.lib" }

# Register file inside the partitions, with its one typical view
[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.sv"]

# ============================================================================
# Power
# ============================================================================

# Feed points of the assumed micro-bump array on M9, 40 um apart for each
# rail: VSS columns at x = 20 + 40i and VDD columns at x = 40 + 40i, rows at
# y = 20 + 40j, each bump on an M9 strap of its own rail
[power]
sources.VDD = [
  ["M9", 40.0, 20.0], ["M9", 40.0, 60.0], ["M9", 40.0, 100.0], ["M9", 40.0, 140.0],
  ["M9", 80.0, 20.0], ["M9", 80.0, 60.0], ["M9", 80.0, 100.0], ["M9", 80.0, 140.0],
  ["M9", 120.0, 20.0], ["M9", 120.0, 60.0], ["M9", 120.0, 100.0], ["M9", 120.0, 140.0],
  ["M9", 160.0, 20.0], ["M9", 160.0, 60.0], ["M9", 160.0, 100.0], ["M9", 160.0, 140.0],
  ["M9", 200.0, 20.0], ["M9", 200.0, 60.0], ["M9", 200.0, 100.0], ["M9", 200.0, 140.0],
  ["M9", 240.0, 20.0], ["M9", 240.0, 60.0], ["M9", 240.0, 100.0], ["M9", 240.0, 140.0],
]
sources.VSS = [
  ["M9", 20.0, 20.0], ["M9", 20.0, 60.0], ["M9", 20.0, 100.0], ["M9", 20.0, 140.0],
  ["M9", 60.0, 20.0], ["M9", 60.0, 60.0], ["M9", 60.0, 100.0], ["M9", 60.0, 140.0],
  ["M9", 100.0, 20.0], ["M9", 100.0, 60.0], ["M9", 100.0, 100.0], ["M9", 100.0, 140.0],
  ["M9", 140.0, 20.0], ["M9", 140.0, 60.0], ["M9", 140.0, 100.0], ["M9", 140.0, 140.0],
  ["M9", 180.0, 20.0], ["M9", 180.0, 60.0], ["M9", 180.0, 100.0], ["M9", 180.0, 140.0],
  ["M9", 220.0, 20.0], ["M9", 220.0, 60.0], ["M9", 220.0, 100.0], ["M9", 220.0, 140.0],
  ["M9", 260.0, 20.0], ["M9", 260.0, 60.0], ["M9", 260.0, 100.0], ["M9", 260.0, 140.0],
]

# ============================================================================
# Modes
# ============================================================================

[[mode]]
name = "func"
sdc  = ["flow/dpoa_top/func.sdc", "flow/dpoa_top/constraints.sdc"]

[[mode]]
name = "shift"
sdc  = ["flow/dpoa_top/shift.sdc", "flow/dpoa_top/constraints.sdc"]

# ============================================================================
# Crossings
# ============================================================================

# Resets in function mode: each raw reset reaches only reset_sync
[[crossing]]
scheme = "reset"
from   = ["rst_n", "presetn"]
modes  = ["func"]
reason = "rst_n and presetn are asynchronous and enter each domain through reset_sync"

# Resets in shift mode: test_mode bypasses reset_sync
[[crossing]]
scheme = "other"
from   = ["rst_n", "presetn"]
modes  = ["shift"]
reason = "test_mode makes reset_sync transparent, so the tester drives each reset from its port and holds it through the shift"

# Request into the clk domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_cdc.command_request"]
reason = "four-phase request, a level held until the acknowledge returns"

# Acknowledge and busy flag into the pclk domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_cfg_engine.command_ack", "u_cfg_engine.command_busy"]
reason = "acknowledge of the four-phase handshake and the engine's busy level"

# The pclk side's view of the core reset, back into the clk domain
[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_reset.core_in_reset"]
reason = "a level that holds for at least one pclk cycle; the engine takes requests only after it has seen the view assert and release"

# Command fields into the clk domain
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_cdc.command_apply", "u_cfg_cdc.command_clear", "u_cfg_cdc.command_clear_top",
          "u_cfg_cdc.command_read", "u_cfg_cdc.command_read_top", "u_cfg_cdc.command_adapter",
          "u_cfg_cdc.command_index", "u_cfg_cdc.command_hopid", "u_cfg_cdc.command_enable",
          "u_cfg_cdc.command_start", "u_cfg_cdc.command_count", "u_cfg_cdc.command_level"]
reason = "the command register is held while the request is high and is taken only at the rising edge of the synchronized request"

# Result into the pclk domain
[[crossing]]
scheme = "qualified"
from   = ["u_cfg_engine.result_pass", "u_cfg_engine.result_rule", "u_cfg_engine.result_data"]
reason = "the result is held until the request falls and is taken only at the rising edge of the synchronized acknowledge"

# Scan data into the partitions in function mode. The partition view times
# its scan_in pins against clk, while scan_en at 0 keeps every first scan
# flop on its functional input.
[[crossing]]
scheme = "static"
from   = ["scan_in"]
to     = ["u_adapter*.scan_in"]
modes  = ["func"]
reason = "scan_en is 0 in function mode, so no partition flop captures scan_in; the ports have a setup false path there and are timed in shift"

# ============================================================================
# Structure
# ============================================================================

# Header bits that the top does not use: reserved [15:11] and [31:24], and
# the length [23:16], which is carried for the router and not checked
# (specification Section 3.1)
[[allow]]
what   = "unread_input"
names  = ["lnk_rx_hdr[11]", "lnk_rx_hdr[12]", "lnk_rx_hdr[13]", "lnk_rx_hdr[14]",
          "lnk_rx_hdr[15]", "lnk_rx_hdr[16]", "lnk_rx_hdr[17]", "lnk_rx_hdr[18]",
          "lnk_rx_hdr[19]", "lnk_rx_hdr[20]", "lnk_rx_hdr[21]", "lnk_rx_hdr[22]",
          "lnk_rx_hdr[23]", "lnk_rx_hdr[24]", "lnk_rx_hdr[25]", "lnk_rx_hdr[26]",
          "lnk_rx_hdr[27]", "lnk_rx_hdr[28]", "lnk_rx_hdr[29]", "lnk_rx_hdr[30]",
          "lnk_rx_hdr[31]"]
reason = "reserved and unchecked fields of the tunnel header"

# Write-data bits that no register of the APB map holds
[[allow]]
what   = "unread_input"
names  = ["apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[23]", "apb_pwdata[24]",
          "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "reserved bits of every APB register (interface notes, Section 3)"

# ============================================================================
# Inserted logic
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and stitched after placement; scan_out is tied low in the RTL until then"
