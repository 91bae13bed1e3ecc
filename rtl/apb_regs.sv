// ============================================================================
// apb_regs.sv : APB slave, register banks and applied copies
// ============================================================================
module apb_regs
  import dpoa_pkg::*;
(
  input  logic                             pclk,
  input  logic                             rst_n,
  input  logic                             pready_hold,
  input  logic                             core_in_reset,
  input  logic                             scan_en,

  // APB
  input  logic                             apb_psel,
  input  logic                             apb_penable,
  input  logic                             apb_pwrite,
  input  logic [11:0]                      apb_paddr,
  input  logic [31:0]                      apb_pwdata,
  output logic [31:0]                      apb_prdata,
  output logic                             apb_pready,
  output logic                             apb_pslverr,

  // Command toward the crossing
  input  logic                             command_ready,
  output logic                             command_issue,
  output logic                             issue_apply,
  output logic                             issue_clear,
  output logic                             issue_clear_top,
  output logic                             issue_read,
  output logic [1:0]                       issue_adapter,
  output logic                             issue_read_top,
  output logic [3:0]                       issue_index,
  output logic [STREAMS-1:0][HOPID_W-1:0]  issue_hopid,
  output logic [STREAMS-1:0]               issue_enable,
  output logic [STREAMS-1:0][SLOT_W-1:0]   issue_start,
  output logic [STREAMS-1:0][SLOT_W-1:0]   issue_count,
  output logic [STREAMS-1:0][LEVEL_W-1:0]  issue_level,

  // Command in flight and its result
  input  logic                             command_apply,
  input  logic                             command_clear,
  input  logic [1:0]                       command_adapter,
  input  logic [STREAMS-1:0][HOPID_W-1:0]  command_hopid,
  input  logic [STREAMS-1:0]               command_enable,
  input  logic [STREAMS-1:0][SLOT_W-1:0]   command_start,
  input  logic [STREAMS-1:0][SLOT_W-1:0]   command_count,
  input  logic [STREAMS-1:0][LEVEL_W-1:0]  command_level,
  input  logic                             result_valid,
  input  logic                             result_pass,
  input  logic [2:0]                       result_rule,
  input  logic [31:0]                      result_data,
  input  logic                             command_abandoned,
  input  logic                             command_in_flight
);

  // Register banks and applied copies, one of each per adapter
  logic [STREAMS-1:0][HOPID_W-1:0]  bank_hopid     [ADAPTERS];
  logic [STREAMS-1:0]               bank_enable    [ADAPTERS];
  logic [STREAMS-1:0][SLOT_W-1:0]   bank_start     [ADAPTERS];
  logic [STREAMS-1:0][SLOT_W-1:0]   bank_count     [ADAPTERS];
  logic [STREAMS-1:0][LEVEL_W-1:0]  bank_level     [ADAPTERS];
  logic [STREAMS-1:0][HOPID_W-1:0]  applied_hopid  [ADAPTERS];
  logic [STREAMS-1:0]               applied_enable [ADAPTERS];
  logic [STREAMS-1:0][SLOT_W-1:0]   applied_start  [ADAPTERS];
  logic [STREAMS-1:0][SLOT_W-1:0]   applied_count  [ADAPTERS];
  logic [STREAMS-1:0][LEVEL_W-1:0]  applied_level  [ADAPTERS];

  logic [ADAPTERS-1:0][2:0]         apply_rule;
  logic [ADAPTERS-1:0]              apply_error;
  logic [ADAPTERS-1:0]              aborted;
  logic [ADAPTERS-1:0]              apply_result;
  logic [ADAPTERS-1:0]              status_write;

  logic                             resend_due;
  logic [1:0]                       resend_index;
  logic                             core_seen;
  logic                             core_reset_rise;
  logic                             read_issued;

  logic [3:0]                       region;
  logic [7:0]                       offset;
  logic                             aligned;
  logic                             global_access;
  logic                             adapter_access;
  logic [1:0]                       access_adapter;
  logic [1:0]                       access_stream;
  logic                             hit_id;
  logic                             hit_global_control;
  logic                             hit_global_status;
  logic                             hit_drop_count;
  logic                             hit_top_errors;
  logic                             hit_path;
  logic                             hit_slots;
  logic                             hit_control;
  logic                             hit_apply_status;
  logic                             hit_status;
  logic                             mapped;
  logic                             needs_command;
  logic [31:0]                      read_value;

  logic                             access_end;
  logic                             access_waiting;
  logic                             read_done;
  logic                             read_abort;

  // Address decode
  assign region         = apb_paddr[11:8];
  assign offset         = apb_paddr[7:0];
  assign aligned        = apb_paddr[1:0] == 2'd0;
  assign global_access  = aligned && region == 4'd0;
  assign adapter_access = aligned && region != 4'd0 && region <= 4'(ADAPTERS);
  assign access_adapter = 2'(region - 4'd1);
  assign access_stream  = offset[3:2];

  assign hit_id             = global_access && offset == 8'h00;
  assign hit_global_control = global_access && offset == 8'h04;
  assign hit_global_status  = global_access && offset == 8'h08;
  assign hit_drop_count     = global_access && offset == 8'h10;
  assign hit_top_errors     = global_access && offset == 8'h14;
  assign hit_path           = adapter_access && offset[7:4] == 4'h0;
  assign hit_slots          = adapter_access && offset[7:4] == 4'h1;
  assign hit_control        = adapter_access && offset == 8'h20;
  assign hit_apply_status   = adapter_access && offset == 8'h24;
  assign hit_status         = adapter_access && offset[7:6] == 2'b01;

  assign mapped = hit_id || hit_global_control || hit_global_status || hit_drop_count ||
                  hit_top_errors || hit_path || hit_slots || hit_control || hit_apply_status ||
                  hit_status;

  assign needs_command = apb_pwrite ?
                         (hit_control && (apb_pwdata[0] || apb_pwdata[1])) ||
                         (hit_global_control && apb_pwdata[0]) :
                         hit_drop_count || hit_top_errors || hit_status;

  // Register read
  always_comb begin
    read_value = '0;
    if (hit_id)
      read_value = {24'h44504F, 4'(ADAPTERS), 4'(STREAMS)};
    if (hit_global_status)
      read_value = {29'd0, resend_due, command_in_flight, core_in_reset};
    if (hit_apply_status)
      read_value = {22'd0, aborted[access_adapter], apply_error[access_adapter], 5'd0,
                    apply_rule[access_adapter]};
    for (int s = 0; s < STREAMS; s++) begin
      if (hit_path && access_stream == 2'(s))
        read_value = {15'd0, bank_enable[access_adapter][s], 5'd0, bank_hopid[access_adapter][s]};
      if (hit_slots && access_stream == 2'(s))
        read_value = {9'd0, bank_level[access_adapter][s], 2'd0, bank_count[access_adapter][s],
                      2'd0, bank_start[access_adapter][s]};
    end
  end

  // Transfer phases
  assign access_end     = apb_psel && apb_penable && apb_pready;
  assign access_waiting = apb_psel && apb_penable && !apb_pready && needs_command;
  assign read_done      = access_waiting && !apb_pwrite && read_issued && result_valid;
  assign read_abort     = access_waiting && !apb_pwrite && core_reset_rise;

  // Follows the view alone, so an APB reset cannot fake the start of a core
  // reset
  always_ff @(posedge pclk) begin
    core_seen <= core_in_reset;
  end

  assign core_reset_rise = core_in_reset && !core_seen;

  // Command issue, re-sent applies first. No command starts while
  // apb_pready is held, because a short APB reset reaches the banks and the
  // request flop only after the access that follows it has been set up.
  assign command_issue = !pready_hold && command_ready &&
                         (resend_due || (access_waiting && !read_issued));

  always_comb begin
    if (resend_due) begin
      issue_apply     = 1'b1;
      issue_clear     = 1'b0;
      issue_clear_top = 1'b0;
      issue_read      = 1'b0;
      issue_adapter   = resend_index;
      issue_read_top  = 1'b0;
      issue_index     = '0;
      issue_hopid     = applied_hopid[resend_index];
      issue_enable    = applied_enable[resend_index];
      issue_start     = applied_start[resend_index];
      issue_count     = applied_count[resend_index];
      issue_level     = applied_level[resend_index];
    end else begin
      issue_apply     = apb_pwrite && hit_control && apb_pwdata[0];
      issue_clear     = apb_pwrite && hit_control && apb_pwdata[1];
      issue_clear_top = apb_pwrite && hit_global_control;
      issue_read      = !apb_pwrite;
      issue_adapter   = access_adapter;
      issue_read_top  = global_access;
      issue_index     = global_access ? {3'd0, hit_top_errors} : offset[5:2];
      issue_hopid     = bank_hopid[access_adapter];
      issue_enable    = bank_enable[access_adapter];
      issue_start     = bank_start[access_adapter];
      issue_count     = bank_count[access_adapter];
      issue_level     = bank_level[access_adapter];
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      read_issued <= 1'b0;
    else if (access_end)
      read_issued <= 1'b0;
    else if (command_issue && !resend_due && !apb_pwrite)
      read_issued <= 1'b1;
  end

  // Response. A command write completes once its command has started.
  always_ff @(posedge pclk) begin
    if (pready_hold)
      apb_pready <= 1'b0;
    else if (access_end)
      apb_pready <= 1'b0;
    else if (apb_psel && !needs_command)
      apb_pready <= 1'b1;
    else if (access_waiting && apb_pwrite && command_issue && !resend_due)
      apb_pready <= 1'b1;
    else if (read_done || read_abort)
      apb_pready <= 1'b1;
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (access_end) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b0;
    end else if (apb_psel && !needs_command) begin
      apb_prdata  <= apb_pwrite ? '0 : read_value;
      apb_pslverr <= !mapped;
    end else if (read_done) begin
      apb_prdata  <= result_data;
      apb_pslverr <= 1'b0;
    end else if (read_abort) begin
      apb_prdata  <= '0;
      apb_pslverr <= 1'b1;
    end
  end

  // Banks and applied copies
  for (genvar a = 0; a < ADAPTERS; a++) begin : gen_adapter
    logic                            bank_write;
    logic                            bank_clk;
    logic [STREAMS-1:0][HOPID_W-1:0] bank_hopid_q;
    logic [STREAMS-1:0]              bank_enable_q;
    logic [STREAMS-1:0][SLOT_W-1:0]  bank_start_q;
    logic [STREAMS-1:0][SLOT_W-1:0]  bank_count_q;
    logic [STREAMS-1:0][LEVEL_W-1:0] bank_level_q;
    logic                            applied_load;
    logic                            applied_clk;
    logic [STREAMS-1:0][HOPID_W-1:0] applied_hopid_q;
    logic [STREAMS-1:0]              applied_enable_q;
    logic [STREAMS-1:0][SLOT_W-1:0]  applied_start_q;
    logic [STREAMS-1:0][SLOT_W-1:0]  applied_count_q;
    logic [STREAMS-1:0][LEVEL_W-1:0] applied_level_q;

    assign bank_write   = access_end && apb_pwrite && (hit_path || hit_slots) &&
                          access_adapter == 2'(a);
    assign applied_load = result_valid && command_apply && result_pass &&
                          command_adapter == 2'(a);

    // Each gate also opens in reset, because the reset is synchronous
    clock_gate u_bank_gate (
      .clk         (pclk),
      .enable      (bank_write || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (bank_clk)
    );

    clock_gate u_applied_gate (
      .clk         (pclk),
      .enable      (applied_load || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (applied_clk)
    );

    always_ff @(posedge bank_clk) begin
      if (!rst_n) begin
        bank_hopid_q  <= '0;
        bank_enable_q <= '0;
        bank_start_q  <= '0;
        bank_count_q  <= '0;
        bank_level_q  <= '0;
      end else begin
        for (int s = 0; s < STREAMS; s++) begin
          if (hit_path && access_stream == 2'(s)) begin
            bank_hopid_q[s]  <= apb_pwdata[HOPID_W-1:0];
            bank_enable_q[s] <= apb_pwdata[16];
          end
          if (hit_slots && access_stream == 2'(s)) begin
            bank_start_q[s] <= apb_pwdata[5:0];
            bank_count_q[s] <= apb_pwdata[13:8];
            bank_level_q[s] <= apb_pwdata[22:16];
          end
        end
      end
    end

    always_ff @(posedge applied_clk) begin
      if (!rst_n) begin
        applied_hopid_q  <= '0;
        applied_enable_q <= '0;
        applied_start_q  <= '0;
        applied_count_q  <= '0;
        applied_level_q  <= '0;
      end else begin
        applied_hopid_q  <= command_hopid;
        applied_enable_q <= command_enable;
        applied_start_q  <= command_start;
        applied_count_q  <= command_count;
        applied_level_q  <= command_level;
      end
    end

    assign bank_hopid[a]     = bank_hopid_q;
    assign bank_enable[a]    = bank_enable_q;
    assign bank_start[a]     = bank_start_q;
    assign bank_count[a]     = bank_count_q;
    assign bank_level[a]     = bank_level_q;
    assign applied_hopid[a]  = applied_hopid_q;
    assign applied_enable[a] = applied_enable_q;
    assign applied_start[a]  = applied_start_q;
    assign applied_count[a]  = applied_count_q;
    assign applied_level[a]  = applied_level_q;
  end

  // Apply status, left alone by the re-sent applies
  always_comb begin
    for (int a = 0; a < ADAPTERS; a++) begin
      apply_result[a] = result_valid && command_apply && !resend_due && command_adapter == 2'(a);
      status_write[a] = access_end && apb_pwrite && hit_apply_status && access_adapter == 2'(a);
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      apply_rule  <= '0;
      apply_error <= '0;
      aborted     <= '0;
    end else begin
      for (int a = 0; a < ADAPTERS; a++) begin
        if (apply_result[a])
          apply_rule[a] <= result_pass ? 3'd0 : result_rule;

        if (apply_result[a] && !result_pass)
          apply_error[a] <= 1'b1;
        else if (status_write[a] && apb_pwdata[8])
          apply_error[a] <= 1'b0;

        // A re-sent apply that is abandoned is sent again, so it is not reported
        if (command_abandoned && !resend_due && (command_apply || command_clear) &&
            command_adapter == 2'(a))
          aborted[a] <= 1'b1;
        else if (status_write[a] && apb_pwdata[9])
          aborted[a] <= 1'b0;
      end
    end
  end

  // Re-send after a core reset
  always_ff @(posedge pclk) begin
    if (!rst_n) begin
      resend_due   <= 1'b0;
      resend_index <= '0;
    end else if (core_in_reset) begin
      resend_due   <= 1'b1;
      resend_index <= '0;
    end else if (result_valid && resend_due) begin
      resend_index <= resend_index + 1'b1;
      if (resend_index == 2'(ADAPTERS - 1))
        resend_due <= 1'b0;
    end
  end

endmodule
