// ============================================================================
// adapter_ingress.sv : input register, write control, bypass and credits
// ============================================================================
module adapter_ingress
  import dpoa_pkg::*;
(
  input  logic               clk,
  input  logic               reset,
  input  logic               scan_en,

  // Words from the spine
  input  logic               in_valid,
  input  logic [1:0]         in_stream,
  input  logic [WORD_W-1:0]  in_data,

  // Stream state at the coming edge
  input  logic [STREAMS-1:0] pop,
  input  logic [STREAMS-1:0] bypass,
  input  logic [STREAMS-1:0] full,

  // Write control
  output logic               input_valid,
  output logic [1:0]         input_stream,
  output logic [STREAMS-1:0] arriving,
  output logic [STREAMS-1:0] write,
  output logic [STREAMS-1:0] drop,
  output logic [WORD_W-1:0]  input_word,
  output logic [WORD_W-1:0]  late_word,

  // One pulse per freed word
  output logic [STREAMS-1:0] crd_free
);

  // ==========================================================================
  // Partition input register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid  <= 1'b0;
      input_stream <= '0;
    end else begin
      input_valid  <= in_valid;
      input_stream <= in_stream;
    end
  end

  always_ff @(posedge clk) begin
    input_word <= in_data;
  end

  // ==========================================================================
  // Write control
  // ==========================================================================

  // A full buffer still takes the word when it pops at the same edge, so a
  // stream never frees two words at one edge.
  always_comb begin
    for (int s = 0; s < STREAMS; s++) begin
      arriving[s] = input_valid && (input_stream == 2'(s));
      write[s]    = arriving[s] && !bypass[s] && (!full[s] || pop[s]);
      drop[s]     = arriving[s] && !bypass[s] && full[s] && !pop[s];
    end
  end

  // ==========================================================================
  // Late bypass register
  // ==========================================================================

  // Every word in the input register is copied, so the register always holds
  // the word written at the last edge when there was one.
  logic late_clk;

  clock_gate u_late_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_word <= input_word;
  end

  // ==========================================================================
  // Credit pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset)
      crd_free <= '0;
    else
      crd_free <= pop | bypass | drop;
  end

endmodule
