// ============================================================================
// lane_control.sv : lockstep cadence, FEC and gearbox controller
// ============================================================================
module lane_control
  import dpoa_pkg::*;
(
  input  logic              clk,
  input  logic              reset,

  // Plan of the coming edge
  output logic              data_cycle,
  output logic              parity_cycle,
  output logic              take,
  output logic [SLOT_W-1:0] slot,
  output logic              block_start,
  output logic              first_slot,
  output logic              last_slot,
  output logic [4:0]        header_offset,
  output logic [4:0]        share_offset
);

  localparam int CADENCE_W = 4;
  localparam int FEC_W     = 8;
  localparam int FILL_W    = 6;
  localparam int STEP      = 2 * SYM_W;
  localparam int SYNC_W    = 4;

  // The registers hold the controller state before the coming edge, and a
  // plan of what that edge does. The plan is computed one edge ahead from the
  // next state, so the take, the gearbox offsets and the slot decode all
  // leave flops.
  logic [CADENCE_W-1:0] cadence;
  logic [FEC_W-1:0]     fec_position;
  logic [FILL_W-1:0]    insert_point;

  logic [FILL_W-1:0]    fill_after_take;
  logic [CADENCE_W-1:0] cadence_next;
  logic [FEC_W-1:0]     fec_position_next;
  logic [SLOT_W-1:0]    slot_next;
  logic                 valid_next;
  logic                 data_cycle_next;
  logic                 parity_cycle_next;
  logic [FILL_W-1:0]    insert_point_next;
  logic                 take_next;
  logic                 block_start_next;
  logic [4:0]           share_offset_next;

  // State after the coming edge
  always_comb begin
    if (take)
      fill_after_take = FILL_W'(share_offset) + FILL_W'(SHARE_W);
    else
      fill_after_take = insert_point;

    if (cadence == CADENCE_W'(CADENCE - 1))
      cadence_next = '0;
    else
      cadence_next = cadence + 1'b1;

    if (!(data_cycle || parity_cycle))
      fec_position_next = fec_position;
    else if (fec_position == FEC_W'(RS_FRAME - 1))
      fec_position_next = '0;
    else
      fec_position_next = fec_position + 1'b1;

    if (take)
      slot_next = slot + 1'b1;
    else
      slot_next = slot;
  end

  // Plan of the edge after it
  always_comb begin
    valid_next        = cadence_next != CADENCE_W'(CADENCE - 1);
    data_cycle_next   = valid_next && (fec_position_next < FEC_W'(RS_DATA));
    parity_cycle_next = valid_next && !(fec_position_next < FEC_W'(RS_DATA));

    if (data_cycle_next)
      insert_point_next = fill_after_take - FILL_W'(STEP);
    else
      insert_point_next = fill_after_take;

    take_next        = insert_point_next < FILL_W'(STEP);
    block_start_next = slot_next[1:0] == 2'd0;

    if (block_start_next)
      share_offset_next = insert_point_next[4:0] + 5'(SYNC_W);
    else
      share_offset_next = insert_point_next[4:0];
  end

  // Reset leaves c at 8 with an empty gearbox, so the first edge takes slot 0
  always_ff @(posedge clk) begin
    if (reset) begin
      cadence      <= CADENCE_W'(CADENCE - 1);
      fec_position <= '0;
      slot         <= '0;
      insert_point <= '0;
      data_cycle   <= 1'b0;
      parity_cycle <= 1'b0;
      take         <= 1'b1;
      block_start  <= 1'b1;
      first_slot   <= 1'b1;
      last_slot    <= 1'b0;
      share_offset <= 5'(SYNC_W);
    end else begin
      cadence      <= cadence_next;
      fec_position <= fec_position_next;
      slot         <= slot_next;
      insert_point <= insert_point_next;
      data_cycle   <= data_cycle_next;
      parity_cycle <= parity_cycle_next;
      take         <= take_next;
      block_start  <= block_start_next;
      first_slot   <= slot_next == '0;
      last_slot    <= slot_next == SLOT_W'(SLOTS - 1);
      share_offset <= share_offset_next;
    end
  end

  assign header_offset = insert_point[4:0];

endmodule
