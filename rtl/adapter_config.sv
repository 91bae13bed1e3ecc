// ============================================================================
// adapter_config.sv : shadow, pending and active slot tables, status
// ============================================================================
module adapter_config
  import dpoa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,

  // Shadow configuration writes
  input  logic                              cfg_valid,
  input  logic [CFG_ADDR_W-1:0]             cfg_addr,
  input  logic [CFG_DATA_W-1:0]             cfg_data,
  input  logic                              cfg_apply,

  // Status reads
  input  logic [CFG_ADDR_W-1:0]             sts_addr,
  output logic [CFG_DATA_W-1:0]             sts_data,

  // Take of slot 63
  input  logic                              mtp_end,

  // Active slot table
  output logic [STREAMS-1:0][SLOT_W-1:0]    active_start,
  output logic [STREAMS-1:0][SLOT_W-1:0]    active_count,
  output logic [STREAMS-1:0][LEVEL_W-1:0]   active_level,
  output logic [STREAMS-1:0]                status_clear,

  // Status sources
  input  logic [STREAMS-1:0][OCC_W-1:0]     occupancy,
  input  logic [STREAMS-1:0]                overflow,
  input  logic [STREAMS-1:0]                rate_high,
  input  logic [STREAMS-1:0][15:0]          data_count,
  input  logic [STREAMS-1:0][15:0]          fill_count,
  input  logic [15:0]                       mtp_sequence
);

  localparam int                    ENTRY_W        = LEVEL_W + 2 * SLOT_W;
  localparam logic [CFG_ADDR_W-1:0] STATUS_CLEAR   = 6'h3F;
  localparam logic [CFG_ADDR_W-1:0] STREAM_FILL    = 6'h04;
  localparam logic [CFG_ADDR_W-1:0] ADAPTER_STATUS = 6'h08;
  localparam logic [CFG_ADDR_W-1:0] ACTIVE_SLOTS   = 6'h09;

  typedef logic [STREAMS-1:0][ENTRY_W-1:0] table_t;

  // Slot word fields: start [5:0], count [13:8], level [22:16]
  function automatic logic [CFG_DATA_W-1:0] slot_word(input logic [ENTRY_W-1:0] entry);
    logic [CFG_DATA_W-1:0] word;
    word        = '0;
    word[5:0]   = entry[SLOT_W-1:0];
    word[13:8]  = entry[2*SLOT_W-1:SLOT_W];
    word[22:16] = entry[ENTRY_W-1:2*SLOT_W];
    return word;
  endfunction

  // ==========================================================================
  // Pin registers
  // ==========================================================================

  logic                  cfg_valid_q;
  logic [CFG_ADDR_W-1:0] cfg_addr_q;
  logic [ENTRY_W-1:0]    cfg_entry_q;
  logic [STREAMS-1:0]    cfg_clear_q;
  logic                  cfg_apply_q;
  logic [CFG_ADDR_W-1:0] sts_addr_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      cfg_valid_q <= 1'b0;
      cfg_apply_q <= 1'b0;
      cfg_addr_q  <= '0;
      sts_addr_q  <= '0;
    end else begin
      cfg_valid_q <= cfg_valid;
      cfg_apply_q <= cfg_apply;
      cfg_addr_q  <= cfg_addr;
      sts_addr_q  <= sts_addr;
    end
  end

  // Reserved data bits are not registered
  always_ff @(posedge clk) begin
    cfg_entry_q <= {cfg_data[22:16], cfg_data[13:8], cfg_data[5:0]};
    cfg_clear_q <= cfg_data[STREAMS-1:0];
  end

  // ==========================================================================
  // Shadow, pending and active tables
  // ==========================================================================

  // The tables load rarely and sit on gated clocks. Each gate also opens in
  // reset, because the reset is synchronous.
  table_t             shadow;
  table_t             shadow_next;
  table_t             pending_table;
  table_t             active_table;
  logic [STREAMS-1:0] shadow_write;
  logic               shadow_clk;
  logic               pending_clk;
  logic               active_clk;
  logic               activate;
  logic               pending;

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      shadow_write[s] = cfg_valid_q && (cfg_addr_q == CFG_ADDR_W'(s));
      shadow_next[s]  = shadow_write[s] ? cfg_entry_q : shadow[s];
    end
  end

  clock_gate u_shadow_gate (
    .clk         (clk),
    .enable      ((|shadow_write) || reset),
    .test_enable (scan_en),
    .gated_clk   (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (reset)
      shadow <= '0;
    else
      shadow <= shadow_next;
  end

  // An apply in the same cycle as a shadow write copies the written value
  clock_gate u_pending_gate (
    .clk         (clk),
    .enable      (cfg_apply_q || reset),
    .test_enable (scan_en),
    .gated_clk   (pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (reset)
      pending_table <= '0;
    else
      pending_table <= shadow_next;
  end

  assign activate = mtp_end && pending;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (activate || reset),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (reset)
      active_table <= '0;
    else
      active_table <= pending_table;
  end

  always_ff @(posedge clk) begin
    if (reset)
      pending <= 1'b0;
    else
      pending <= cfg_apply_q || (pending && !mtp_end);
  end

  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      active_start[s] = active_table[s][SLOT_W-1:0];
      active_count[s] = active_table[s][2*SLOT_W-1:SLOT_W];
      active_level[s] = active_table[s][ENTRY_W-1:2*SLOT_W];
      status_clear[s] = cfg_valid_q && (cfg_addr_q == STATUS_CLEAR) && cfg_clear_q[s];
    end
  end

  // ==========================================================================
  // Status read
  // ==========================================================================

  logic [CFG_DATA_W-1:0] status_word;

  always_comb begin
    status_word = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (sts_addr_q == CFG_ADDR_W'(s))
        status_word = {data_count[s], 6'd0, rate_high[s], overflow[s], occupancy[s]};
      if (sts_addr_q == STREAM_FILL + CFG_ADDR_W'(s))
        status_word = {16'd0, fill_count[s]};
      if (sts_addr_q == ACTIVE_SLOTS + CFG_ADDR_W'(s))
        status_word = slot_word(active_table[s]);
    end
    if (sts_addr_q == ADAPTER_STATUS)
      status_word = {mtp_sequence, 15'd0, pending};
  end

  always_ff @(posedge clk) begin
    if (reset)
      sts_data <= '0;
    else
      sts_data <= status_word;
  end

endmodule
