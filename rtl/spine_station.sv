// ============================================================================
// spine_station.sv : steer register and return registers for one adapter
// ============================================================================
module spine_station
  import dpoa_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                link_hold,

  // Steer register, drives the partition inputs directly
  input  logic                steer_valid,
  input  logic [1:0]          steer_stream,
  input  logic [WORD_W-1:0]   steer_data,
  output logic                in_valid,
  output logic [1:0]          in_stream,
  output logic [WORD_W-1:0]   in_data,

  // Partition outputs, registered once
  input  logic [STREAMS-1:0]  crd_free,
  output logic [STREAMS-1:0]  path_free,
  input  logic [31:0]         sts_data,
  output logic [31:0]         status_data
);

  // Steer register
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_valid <= 1'b0;
    else
      in_valid <= steer_valid;
  end

  always_ff @(posedge clk) begin
    if (steer_valid) begin
      in_stream <= steer_stream;
      in_data   <= steer_data;
    end
  end

  // The partition enters reset three edges after the top logic, and a short
  // reset lets the top leave it before then. Its last crd_free pulses are
  // masked while the link is held, so the cleared held counters stay valid.
  always_ff @(posedge clk) begin
    if (link_hold)
      path_free <= '0;
    else
      path_free <= crd_free;
  end

  always_ff @(posedge clk) begin
    status_data <= sts_data;
  end

endmodule
