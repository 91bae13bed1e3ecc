// ============================================================================
// slot_mapper.sv : slot ownership, MTP header and take word select
// ============================================================================
module slot_mapper
  import dpoa_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,

  // Plan of the coming edge
  input  logic                              take,
  input  logic [SLOT_W-1:0]                 slot,
  input  logic                              first_slot,
  input  logic                              last_slot,

  // Active slot table
  input  logic [STREAMS-1:0][SLOT_W-1:0]    active_start,
  input  logic [STREAMS-1:0][SLOT_W-1:0]    active_count,

  // Route of each stream's oldest word
  input  logic [STREAMS-1:0]                source_macro,
  input  logic [STREAMS-1:0]                head_new_next,
  input  logic [STREAMS-1:0]                bypass_ready,
  input  logic [STREAMS-1:0][WORD_W-1:0]    buffer_word,
  input  logic [WORD_W-1:0]                 late_word,

  // Partition input register
  input  logic                              input_valid,
  input  logic [1:0]                        input_stream,
  input  logic [WORD_W-1:0]                 input_word,

  output logic [STREAMS-1:0]                owns,
  output logic [STREAMS-1:0]                owns_next,
  output logic [15:0]                       mtp_sequence,
  output logic [WORD_W-1:0]                 take_word
);

  // ==========================================================================
  // Slot ownership
  // ==========================================================================

  // The owner of the following slot is found at every take and registered,
  // so the take path starts from flops. The table can only change at the
  // take of slot 63, whose following slot is the header.
  logic [SLOT_W-1:0]  following_slot;
  logic [STREAMS-1:0] following_owner;

  always_comb begin
    following_slot  = slot + 1'b1;
    following_owner = '0;
    for (int s = 0; s < STREAMS; s++) begin
      if (following_slot != '0
          && active_count[s] != '0
          && following_slot >= active_start[s]
          && {1'b0, following_slot} < {1'b0, active_start[s]} + {1'b0, active_count[s]}
          && following_owner == '0)
        following_owner[s] = 1'b1;
    end
  end

  assign owns_next = take ? following_owner : owns;

  always_ff @(posedge clk) begin
    if (reset)
      owns <= '0;
    else
      owns <= owns_next;
  end

  // ==========================================================================
  // MTP header
  // ==========================================================================

  logic [WORD_W-1:0] header;

  always_comb begin
    header         = '0;
    header[15:0]   = mtp_sequence;
    header[127:96] = MTP_MARK;
    for (int s = 0; s < STREAMS; s++) begin
      header[16 + s]              = active_count[s] != '0;
      header[32 + 16*s +: SLOT_W] = active_start[s];
      header[40 + 16*s +: SLOT_W] = active_count[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset)
      mtp_sequence <= '0;
    else if (take && last_slot)
      mtp_sequence <= mtp_sequence + 1'b1;
  end

  // ==========================================================================
  // Take word
  // ==========================================================================

  // Each select drives all 128 bits of the word. The late select is
  // registered here from the next state rather than ORed over the streams,
  // and the bypass select indexes the ready flags by the input stream, to
  // keep both short ahead of their buffer trees.
  logic       late_select;
  logic       bypass_select;
  logic [3:0] ready_by_stream;

  always_ff @(posedge clk) begin
    if (reset)
      late_select <= 1'b0;
    else
      late_select <= |(owns_next & head_new_next);
  end

  assign ready_by_stream = 4'(bypass_ready);
  assign bypass_select   = input_valid && ready_by_stream[input_stream];

  // At most one source is selected, and none selects the zero fill word
  always_comb begin
    take_word = header & {WORD_W{first_slot}};
    for (int s = 0; s < STREAMS; s++)
      take_word = take_word | (buffer_word[s] & {WORD_W{source_macro[s]}});
    take_word = take_word | (late_word & {WORD_W{late_select}});
    take_word = take_word | (input_word & {WORD_W{bypass_select}});
  end

endmodule
