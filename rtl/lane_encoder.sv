// ============================================================================
// lane_encoder.sv : scrambler, gearbox and RS parity for one lane
// ============================================================================
module lane_encoder
  import dpoa_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                clk,
  input  logic                reset,

  // Plan of the coming edge
  input  logic                data_cycle,
  input  logic                parity_cycle,
  input  logic                take,
  input  logic                block_start,
  input  logic                first_slot,
  input  logic                last_slot,
  input  logic [4:0]          header_offset,
  input  logic [4:0]          share_offset,

  // Unscrambled share of the taken word
  input  logic [SHARE_W-1:0]  share,

  // Lane output register
  output logic [2*SYM_W-1:0]  symbols,
  output logic                valid
);

  localparam int               SCR_W = 23;
  localparam int               STEP  = 2 * SYM_W;
  localparam logic [SCR_W-1:0] SEED  = SCR_SEED[LANE];

  typedef logic [RS_PARITY-1:0][SYM_W-1:0] parity_t;

  // ==========================================================================
  // Scrambler
  // ==========================================================================

  function automatic logic [SCR_W-1:0] scrambler_step(input logic [SCR_W-1:0] state);
    return {state[21:0], state[22] ^ state[20] ^ state[15] ^ state[7] ^ state[4] ^ state[1]};
  endfunction

  function automatic logic [SCR_W-1:0] scrambler_advance(input logic [SCR_W-1:0] state);
    logic [SCR_W-1:0] stepped;
    stepped = state;
    for (int i = 0; i < SHARE_W; i++)
      stepped = scrambler_step(stepped);
    return stepped;
  endfunction

  function automatic logic [SHARE_W-1:0] scrambler_key(input logic [SCR_W-1:0] state);
    logic [SCR_W-1:0]   stepped;
    logic [SHARE_W-1:0] stream;
    stepped = state;
    for (int i = 0; i < SHARE_W; i++) begin
      stream[i] = stepped[22];
      stepped   = scrambler_step(stepped);
    end
    return stream;
  endfunction

  // Both maps are linear and are flattened into constant matrices at
  // elaboration. Each row becomes a balanced XOR tree, whereas the unrolled
  // LFSR leaves synthesis with XOR chains far deeper than one cycle.
  typedef logic [SCR_W-1:0][SCR_W-1:0]   advance_matrix_t;
  typedef logic [SHARE_W-1:0][SCR_W-1:0] key_matrix_t;

  function automatic advance_matrix_t advance_matrix();
    advance_matrix_t  matrix;
    logic [SCR_W-1:0] image;
    for (int column = 0; column < SCR_W; column++) begin
      image = scrambler_advance(SCR_W'(1) << column);
      for (int row = 0; row < SCR_W; row++)
        matrix[row][column] = image[row];
    end
    return matrix;
  endfunction

  function automatic key_matrix_t key_matrix();
    key_matrix_t        matrix;
    logic [SHARE_W-1:0] image;
    for (int column = 0; column < SCR_W; column++) begin
      image = scrambler_key(scrambler_advance(SCR_W'(1) << column));
      for (int row = 0; row < SHARE_W; row++)
        matrix[row][column] = image[row];
    end
    return matrix;
  endfunction

  localparam advance_matrix_t    ADVANCE  = advance_matrix();
  localparam key_matrix_t        NEXT_KEY = key_matrix();
  localparam logic [SHARE_W-1:0] SEED_KEY = scrambler_key(SEED);

  // The state and key held here are those of the next share. Loading the
  // seed at the take of slot 63 is the reload at slot 0 done one take early,
  // which keeps the key a flop output on the take path.
  logic [SCR_W-1:0]   scrambler;
  logic [SHARE_W-1:0] key;
  logic [SCR_W-1:0]   advanced;
  logic [SHARE_W-1:0] advanced_key;

  always_comb begin
    for (int row = 0; row < SCR_W; row++)
      advanced[row] = ^(scrambler & ADVANCE[row]);
    for (int row = 0; row < SHARE_W; row++)
      advanced_key[row] = ^(scrambler & NEXT_KEY[row]);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      scrambler <= SEED;
      key       <= SEED_KEY;
    end else if (take && last_slot) begin
      scrambler <= SEED;
      key       <= SEED_KEY;
    end else if (take) begin
      scrambler <= advanced;
      key       <= advanced_key;
    end
  end

  // ==========================================================================
  // Gearbox
  // ==========================================================================

  logic [GEAR_W-1:0]  gearbox;
  logic [GEAR_W-1:0]  gearbox_shifted;
  logic [GEAR_W-1:0]  unit_placed;
  logic [SHARE_W-1:0] scrambled;
  logic [3:0]         sync_header;

  assign scrambled   = share ^ key;
  assign sync_header = first_slot ? SYNC_MTP : SYNC_DATA;

  // Bits above the fill are always zero, so the new unit is ORed in
  always_comb begin
    if (data_cycle)
      gearbox_shifted = gearbox >> STEP;
    else
      gearbox_shifted = gearbox;

    unit_placed = GEAR_W'(scrambled) << share_offset;
    if (block_start)
      unit_placed = unit_placed | (GEAR_W'(sync_header) << header_offset);
  end

  always_ff @(posedge clk) begin
    if (reset)
      gearbox <= '0;
    else if (take)
      gearbox <= gearbox_shifted | unit_placed;
    else
      gearbox <= gearbox_shifted;
  end

  // ==========================================================================
  // RS(198,194) parity, interleaves A and B
  // ==========================================================================

  // Constant multiplies, flattened the same way
  typedef logic [SYM_W-1:0][SYM_W-1:0] product_matrix_t;

  function automatic product_matrix_t product_matrix(input logic [SYM_W-1:0] constant);
    product_matrix_t  matrix;
    logic [SYM_W-1:0] image;
    for (int column = 0; column < SYM_W; column++) begin
      image = gf_mul(SYM_W'(1) << column, constant);
      for (int row = 0; row < SYM_W; row++)
        matrix[row][column] = image[row];
    end
    return matrix;
  endfunction

  localparam product_matrix_t TIMES_G0 = product_matrix(RS_G0);
  localparam product_matrix_t TIMES_G1 = product_matrix(RS_G1);
  localparam product_matrix_t TIMES_G2 = product_matrix(RS_G2);
  localparam product_matrix_t TIMES_G3 = product_matrix(RS_G3);

  function automatic logic [SYM_W-1:0] multiply(input product_matrix_t matrix, input logic [SYM_W-1:0] symbol);
    logic [SYM_W-1:0] product;
    for (int row = 0; row < SYM_W; row++)
      product[row] = ^(symbol & matrix[row]);
    return product;
  endfunction

  function automatic parity_t rs_update(input parity_t parity, input logic [SYM_W-1:0] symbol);
    logic [SYM_W-1:0] feedback;
    parity_t          updated;
    feedback   = symbol ^ parity[3];
    updated[3] = parity[2] ^ multiply(TIMES_G3, feedback);
    updated[2] = parity[1] ^ multiply(TIMES_G2, feedback);
    updated[1] = parity[0] ^ multiply(TIMES_G1, feedback);
    updated[0] = multiply(TIMES_G0, feedback);
    return updated;
  endfunction

  parity_t parity_a;
  parity_t parity_b;

  always_ff @(posedge clk) begin
    if (reset) begin
      parity_a <= '0;
      parity_b <= '0;
    end else if (data_cycle) begin
      parity_a <= rs_update(parity_a, gearbox[SYM_W-1:0]);
      parity_b <= rs_update(parity_b, gearbox[STEP-1:SYM_W]);
    end else if (parity_cycle) begin
      parity_a <= {parity_a[2:0], {SYM_W{1'b0}}};
      parity_b <= {parity_b[2:0], {SYM_W{1'b0}}};
    end
  end

  // ==========================================================================
  // Lane output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      symbols <= '0;
      valid   <= 1'b0;
    end else if (data_cycle) begin
      symbols <= gearbox[STEP-1:0];
      valid   <= 1'b1;
    end else if (parity_cycle) begin
      symbols <= {parity_b[3], parity_a[3]};
      valid   <= 1'b1;
    end else begin
      symbols <= '0;
      valid   <= 1'b0;
    end
  end

endmodule
