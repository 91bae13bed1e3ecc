// ============================================================================
// cfg_engine.sv : command execution, apply check and path table
// ============================================================================
module cfg_engine
  import dpoa_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             core_ready,
  input  logic                             view_in_reset,

  // Command crossing, fields held while the request is high
  input  logic                             command_request,
  output logic                             command_ack,
  output logic                             command_busy,
  input  logic                             command_apply,
  input  logic                             command_clear,
  input  logic                             command_clear_top,
  input  logic                             command_read,
  input  logic [1:0]                       command_adapter,
  input  logic                             command_read_top,
  input  logic [3:0]                       command_index,
  input  logic [STREAMS-1:0][HOPID_W-1:0]  command_hopid,
  input  logic [STREAMS-1:0]               command_enable,
  input  logic [STREAMS-1:0][SLOT_W-1:0]   command_start,
  input  logic [STREAMS-1:0][SLOT_W-1:0]   command_count,
  input  logic [STREAMS-1:0][LEVEL_W-1:0]  command_level,
  output logic                             result_pass,
  output logic [2:0]                       result_rule,
  output logic [31:0]                      result_data,

  // Path table and credit model
  output logic [PATHS-1:0][HOPID_W-1:0]    path_hopid,
  output logic [PATHS-1:0]                 path_known,
  output logic [PATHS-1:0]                 path_enable,
  output logic [PATHS-1:0]                 withdraw_request,
  input  logic                             withdraw_idle,
  input  logic [PATHS-1:0]                 path_held,

  // Top status
  output logic                             clear_errors,
  input  logic [31:0]                      drop_count,
  input  logic [2:0]                       top_errors,

  // Partition configuration and status
  output logic [ADAPTERS-1:0]              cfg_valid,
  output logic [CFG_ADDR_W-1:0]            cfg_addr,
  output logic [CFG_DATA_W-1:0]            cfg_data,
  output logic [ADAPTERS-1:0]              cfg_apply,
  output logic [CFG_ADDR_W-1:0]            sts_addr,
  input  logic [ADAPTERS-1:0][31:0]        status_data
);

  localparam logic [CFG_ADDR_W-1:0] STATUS_CLEAR   = 6'h3F;
  localparam logic [CFG_ADDR_W-1:0] ADAPTER_STATUS = 6'h08;
  // A status word arrives three edges after its address is loaded, counting
  // the spine register. The first poll also waits for cfg_apply to have set
  // the partition's pending flag, so it cannot see the flag still low.
  localparam logic [2:0]            POLL_DELAY     = 3'd7;
  localparam logic [2:0]            READ_DELAY     = 3'd4;

  typedef enum logic [3:0] {
    IDLE,
    DISPATCH,
    CHECK_LOCAL,
    CHECK_OTHERS,
    DECIDE,
    WRITE_SLOTS,
    WRITE_CLEAR,
    PULSE_APPLY,
    POLL,
    READ_STATUS,
    FINISH,
    ACKNOWLEDGE
  } state_t;

  state_t                          state;
  logic                            request_seen;
  logic                            view_seen;
  logic                            view_cycled;
  logic                            take;
  logic [1:0]                      other;
  logic [1:0]                      slot;
  logic [2:0]                      delay;

  logic                            current_apply;
  logic                            current_clear;
  logic                            current_clear_top;
  logic                            current_read;
  logic [1:0]                      current_adapter;
  logic                            current_read_top;
  logic [3:0]                      current_index;
  logic [STREAMS-1:0][HOPID_W-1:0] current_hopid;
  logic [STREAMS-1:0]              current_enable;
  logic [STREAMS-1:0][SLOT_W-1:0]  current_start;
  logic [STREAMS-1:0][SLOT_W-1:0]  current_count;
  logic [STREAMS-1:0][LEVEL_W-1:0] current_level;

  logic [STREAMS-1:0][HOPID_W-1:0] own_hopid;
  logic [STREAMS-1:0]              own_enable;
  logic [STREAMS-1:0]              own_held;
  logic [STREAMS-1:0][SLOT_W:0]    slot_end;
  logic                            duplicate_hopid;
  logic                            hopid_changed;
  logic                            slot_range;
  logic                            slot_overlap;
  logic                            words_held;
  logic                            active_hopid;
  logic                            rule_hopid;
  logic                            rule_change;
  logic                            rule_range;
  logic                            rule_overlap;
  logic                            rule_held;
  logic                            check_pass;
  logic [2:0]                      first_rule;
  logic                            pending;

  // Request
  sync_2ff u_request_sync (
    .clk      (clk),
    .async_in (command_request),
    .sync_out (request_seen)
  );

  // pclk side's view of the core reset
  sync_2ff u_view_sync (
    .clk      (clk),
    .async_in (view_in_reset),
    .sync_out (view_seen)
  );

  // After a short core reset the view can still show the core running
  // while this side is already out of reset, and a request seen then may
  // predate the reset. Requests are therefore taken only once the view has
  // shown this reset and released it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      view_cycled <= 1'b0;
    else if (view_seen)
      view_cycled <= 1'b1;
  end

  // The link is ready only once every partition is out of reset
  assign take = (state == IDLE) && request_seen && view_cycled && !view_seen && core_ready;

  // Command capture
  always_ff @(posedge clk) begin
    if (take) begin
      current_apply     <= command_apply;
      current_clear     <= command_clear;
      current_clear_top <= command_clear_top;
      current_read      <= command_read;
      current_adapter   <= command_adapter;
      current_read_top  <= command_read_top;
      current_index     <= command_index;
      current_hopid     <= command_hopid;
      current_enable    <= command_enable;
      current_start     <= command_start;
      current_count     <= command_count;
      current_level     <= command_level;
    end
  end

  // Active paths of the candidate's adapter
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      own_hopid[s]  = path_hopid[int'(current_adapter) * STREAMS + s];
      own_enable[s] = path_enable[int'(current_adapter) * STREAMS + s];
      own_held[s]   = path_held[int'(current_adapter) * STREAMS + s];
    end
  end

  // Rules 1 to 4 and 6 within the candidate and against its own paths
  always_comb begin
    duplicate_hopid = 1'b0;
    hopid_changed   = 1'b0;
    slot_range      = 1'b0;
    slot_overlap    = 1'b0;
    words_held      = 1'b0;

    for (int s = 0; s < STREAMS; s++) begin
      slot_end[s] = {1'b0, current_start[s]} + {1'b0, current_count[s]};

      if (own_enable[s] && current_enable[s] && own_hopid[s] != current_hopid[s])
        hopid_changed = 1'b1;

      if (current_count[s] != '0 && (current_start[s] == '0 || slot_end[s] > (SLOT_W+1)'(SLOTS)))
        slot_range = 1'b1;

      if (own_held[s] && ((current_enable[s] && !own_enable[s]) || current_count[s] == '0))
        words_held = 1'b1;
    end

    for (int s = 0; s < STREAMS; s++) begin
      for (int t = s + 1; t < STREAMS; t++) begin
        if (current_enable[s] && current_enable[t] && current_hopid[s] == current_hopid[t])
          duplicate_hopid = 1'b1;

        if (current_count[s] != '0 && current_count[t] != '0 &&
            {1'b0, current_start[s]} < slot_end[t] && {1'b0, current_start[t]} < slot_end[s])
          slot_overlap = 1'b1;
      end
    end
  end

  // Rule 1 against the enabled paths of one adapter a cycle, this one
  // included, where only the candidate's own path may hold its HopID
  always_comb begin
    active_hopid = 1'b0;
    for (int s = 0; s < STREAMS; s++) begin
      for (int u = 0; u < STREAMS; u++) begin
        if (current_enable[s] && path_enable[int'(other) * STREAMS + u] &&
            current_hopid[s] == path_hopid[int'(other) * STREAMS + u] &&
            !(other == current_adapter && u == s))
          active_hopid = 1'b1;
      end
    end
  end

  assign check_pass = !(rule_hopid || rule_change || rule_range || rule_overlap || rule_held);

  // Rule 5 cannot fail, because the candidate has no fields for streams at
  // or above STREAMS.
  always_comb begin
    if (rule_hopid)
      first_rule = 3'd1;
    else if (rule_change)
      first_rule = 3'd2;
    else if (rule_range)
      first_rule = 3'd3;
    else if (rule_overlap)
      first_rule = 3'd4;
    else if (rule_held)
      first_rule = 3'd6;
    else
      first_rule = 3'd0;
  end

  assign pending = status_data[current_adapter][0];

  // Sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state        <= IDLE;
      command_ack  <= 1'b0;
      command_busy <= 1'b0;
      other        <= '0;
      slot         <= '0;
      delay        <= '0;
      rule_hopid   <= 1'b0;
      rule_change  <= 1'b0;
      rule_range   <= 1'b0;
      rule_overlap <= 1'b0;
      rule_held    <= 1'b0;
    end else begin
      unique case (state)
        IDLE: begin
          if (take) begin
            command_busy <= 1'b1;
            state        <= DISPATCH;
          end
        end

        DISPATCH: begin
          delay <= '0;
          if (current_apply)
            state <= CHECK_LOCAL;
          else if (current_clear)
            state <= WRITE_CLEAR;
          else if (current_read && !current_read_top)
            state <= READ_STATUS;
          else
            state <= FINISH;
        end

        CHECK_LOCAL: begin
          rule_hopid   <= duplicate_hopid;
          rule_change  <= hopid_changed;
          rule_range   <= slot_range;
          rule_overlap <= slot_overlap;
          rule_held    <= words_held;
          other        <= '0;
          state        <= CHECK_OTHERS;
        end

        CHECK_OTHERS: begin
          rule_hopid <= rule_hopid || active_hopid;
          other      <= other + 1'b1;
          if (other == 2'(ADAPTERS - 1))
            state <= DECIDE;
        end

        DECIDE: begin
          slot <= '0;
          if (check_pass)
            state <= WRITE_SLOTS;
          else if (current_clear)
            state <= WRITE_CLEAR;
          else
            state <= FINISH;
        end

        WRITE_SLOTS: begin
          slot <= slot + 1'b1;
          if (slot == 2'(STREAMS - 1))
            state <= PULSE_APPLY;
        end

        WRITE_CLEAR: begin
          state <= FINISH;
        end

        PULSE_APPLY: begin
          delay <= '0;
          state <= POLL;
        end

        POLL: begin
          if (delay != POLL_DELAY)
            delay <= delay + 1'b1;
          else if (!pending && withdraw_idle)
            state <= current_clear ? WRITE_CLEAR : FINISH;
        end

        READ_STATUS: begin
          delay <= delay + 1'b1;
          if (delay == READ_DELAY)
            state <= FINISH;
        end

        FINISH: begin
          command_ack <= 1'b1;
          state       <= ACKNOWLEDGE;
        end

        ACKNOWLEDGE: begin
          if (!request_seen) begin
            command_ack  <= 1'b0;
            command_busy <= 1'b0;
            state        <= IDLE;
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Result, held while the acknowledge is high
  always_ff @(posedge clk) begin
    if (state == DECIDE) begin
      result_pass <= check_pass;
      result_rule <= first_rule;
    end

    if (state == DISPATCH && current_read_top)
      result_data <= current_index[0] ? {29'd0, top_errors} : drop_count;
    else if (state == READ_STATUS && delay == READ_DELAY)
      result_data <= status_data[current_adapter];
  end

  // Path table, changed at one edge by a passing apply. An entry is known
  // from the first apply that enables it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      path_known       <= '0;
      path_enable      <= '0;
      withdraw_request <= '0;
    end else begin
      withdraw_request <= '0;
      if (state == DECIDE && check_pass) begin
        for (int s = 0; s < STREAMS; s++) begin
          path_enable[int'(current_adapter) * STREAMS + s]      <= current_enable[s];
          withdraw_request[int'(current_adapter) * STREAMS + s] <= own_enable[s] && !current_enable[s];
          if (current_enable[s])
            path_known[int'(current_adapter) * STREAMS + s] <= 1'b1;
        end
      end
    end
  end

  // A disabled path keeps the HopID it had while enabled, so that words the
  // router sends before it samples the withdrawal still match and drop
  // silently. Only an apply that enables the path loads a new one.
  always_ff @(posedge clk) begin
    if (state == DECIDE && check_pass) begin
      for (int s = 0; s < STREAMS; s++) begin
        if (current_enable[s])
          path_hopid[int'(current_adapter) * STREAMS + s] <= current_hopid[s];
      end
    end
  end

  // Partition buses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_valid    <= '0;
      cfg_apply    <= '0;
      clear_errors <= 1'b0;
    end else begin
      for (int a = 0; a < ADAPTERS; a++) begin
        cfg_valid[a] <= (state == WRITE_SLOTS || state == WRITE_CLEAR) && current_adapter == 2'(a);
        cfg_apply[a] <= state == PULSE_APPLY && current_adapter == 2'(a);
      end
      clear_errors <= state == DISPATCH && current_clear_top;
    end
  end

  always_ff @(posedge clk) begin
    if (state == WRITE_CLEAR) begin
      cfg_addr <= STATUS_CLEAR;
      cfg_data <= CFG_DATA_W'({STREAMS{1'b1}});
    end else begin
      cfg_addr <= CFG_ADDR_W'(slot);
      cfg_data <= {9'd0, current_level[slot], 2'd0, current_count[slot], 2'd0, current_start[slot]};
    end
  end

  always_ff @(posedge clk) begin
    if (state == DISPATCH)
      sts_addr <= CFG_ADDR_W'(current_index);
    else if (state == PULSE_APPLY)
      sts_addr <= ADAPTER_STATUS;
  end

endmodule
