// ============================================================================
// cfg_cdc.sv : pclk side of the command crossing
// ============================================================================
module cfg_cdc
  import dpoa_pkg::*;
(
  input  logic                             pclk,
  input  logic                             rst_n,
  input  logic                             core_in_reset,

  // Command from the register file
  output logic                             command_ready,
  input  logic                             command_issue,
  input  logic                             issue_apply,
  input  logic                             issue_clear,
  input  logic                             issue_clear_top,
  input  logic                             issue_read,
  input  logic [1:0]                       issue_adapter,
  input  logic                             issue_read_top,
  input  logic [3:0]                       issue_index,
  input  logic [STREAMS-1:0][HOPID_W-1:0]  issue_hopid,
  input  logic [STREAMS-1:0]               issue_enable,
  input  logic [STREAMS-1:0][SLOT_W-1:0]   issue_start,
  input  logic [STREAMS-1:0][SLOT_W-1:0]   issue_count,
  input  logic [STREAMS-1:0][LEVEL_W-1:0]  issue_level,

  // Command register, held while the request is high
  output logic                             command_request,
  output logic                             command_apply,
  output logic                             command_clear,
  output logic                             command_clear_top,
  output logic                             command_read,
  output logic [1:0]                       command_adapter,
  output logic                             command_read_top,
  output logic [3:0]                       command_index,
  output logic [STREAMS-1:0][HOPID_W-1:0]  command_hopid,
  output logic [STREAMS-1:0]               command_enable,
  output logic [STREAMS-1:0][SLOT_W-1:0]   command_start,
  output logic [STREAMS-1:0][SLOT_W-1:0]   command_count,
  output logic [STREAMS-1:0][LEVEL_W-1:0]  command_level,

  // Acknowledge and result from the clk domain
  input  logic                             command_ack,
  input  logic                             command_busy,
  input  logic                             engine_pass,
  input  logic [2:0]                       engine_rule,
  input  logic [31:0]                      engine_data,

  // Result register
  output logic                             result_valid,
  output logic                             result_pass,
  output logic [2:0]                       result_rule,
  output logic [31:0]                      result_data,
  output logic                             command_abandoned,
  output logic                             command_in_flight
);

  logic ack_seen;
  logic busy_seen;
  logic capture;

  sync_2ff u_ack_sync (
    .clk      (pclk),
    .async_in (command_ack),
    .sync_out (ack_seen)
  );

  sync_2ff u_busy_sync (
    .clk      (pclk),
    .async_in (command_busy),
    .sync_out (busy_seen)
  );

  // The engine may still be busy with a command taken before an APB reset,
  // so a new request also waits for its busy flag to fall.
  assign command_ready     = !command_request && !ack_seen && !busy_seen && !core_in_reset;
  assign command_in_flight = command_request || ack_seen || busy_seen;
  assign capture           = command_request && ack_seen && !core_in_reset;
  assign command_abandoned = command_request && core_in_reset;

  // Command register, no reset
  always_ff @(posedge pclk) begin
    if (command_issue) begin
      command_apply     <= issue_apply;
      command_clear     <= issue_clear;
      command_clear_top <= issue_clear_top;
      command_read      <= issue_read;
      command_adapter   <= issue_adapter;
      command_read_top  <= issue_read_top;
      command_index     <= issue_index;
      command_hopid     <= issue_hopid;
      command_enable    <= issue_enable;
      command_start     <= issue_start;
      command_count     <= issue_count;
      command_level     <= issue_level;
    end
  end

  // Four-phase request
  always_ff @(posedge pclk) begin
    if (!rst_n)
      command_request <= 1'b0;
    else if (command_issue)
      command_request <= 1'b1;
    else if (capture || command_abandoned)
      command_request <= 1'b0;
  end

  // Result register, loaded when the synchronized acknowledge rises
  always_ff @(posedge pclk) begin
    if (capture) begin
      result_pass <= engine_pass;
      result_rule <= engine_rule;
      result_data <= engine_data;
    end
  end

  always_ff @(posedge pclk) begin
    if (!rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= capture;
  end

endmodule
