// ============================================================================
// fill_control.sv : data or fill choice, rate check and counters
// ============================================================================
module fill_control
  import dpoa_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  // Plan of the coming edge
  input  logic               take,
  input  logic               first_slot,
  input  logic               owns,

  // Stream state after the coming edge
  input  logic               owns_next,
  input  logic               empty_next,
  input  logic               head_new_next,

  // Stream state
  input  logic [OCC_W-1:0]   occupancy,
  input  logic               arriving,
  input  logic [LEVEL_W-1:0] level,
  input  logic               clear,

  // Route of the oldest word
  output logic               source_macro,
  output logic               bypass_ready,
  output logic               pop,
  output logic               bypass,

  // Status
  output logic               rate_high,
  output logic [15:0]        data_count,
  output logic [15:0]        fill_count
);

  logic source_late;
  logic sent;
  logic rate_event;

  // Routes in order of preference. The buffer routes are decided one edge
  // early from the next state, so the wide word select leaves flops. Only
  // the bypass waits for the input register.
  always_ff @(posedge clk) begin
    if (reset) begin
      source_macro <= 1'b0;
      source_late  <= 1'b0;
      bypass_ready <= 1'b0;
    end else begin
      source_macro <= owns_next && !empty_next && !head_new_next;
      source_late  <= owns_next && head_new_next;
      bypass_ready <= owns_next && empty_next;
    end
  end

  assign pop    = take && (source_macro || source_late);
  assign bypass = take && bypass_ready && arriving;
  assign sent   = pop || bypass;

  // Counters follow the take by one edge, to keep their carry chains off
  // the take path
  logic data_sent;
  logic fill_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      data_sent  <= 1'b0;
      fill_sent  <= 1'b0;
      data_count <= '0;
      fill_count <= '0;
    end else begin
      data_sent <= sent;
      fill_sent <= take && owns && !sent;
      if (data_sent)
        data_count <= data_count + 1'b1;
      if (fill_sent)
        fill_count <= fill_count + 1'b1;
    end
  end

  // Rate check, an event at the clearing edge wins
  assign rate_event = take && first_slot && (occupancy > OCC_W'(level));

  always_ff @(posedge clk) begin
    if (reset)
      rate_high <= 1'b0;
    else
      rate_high <= (rate_high && !clear) || rate_event;
  end

endmodule
