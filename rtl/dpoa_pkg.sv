// ============================================================================
// dpoa_pkg.sv : sizes, constants and shared functions
// ============================================================================
package dpoa_pkg;

  // Sizing
  localparam int STREAMS   = 4;
  localparam int ADAPTERS  = 4;
  localparam int PATHS     = ADAPTERS * STREAMS;
  localparam int LANES     = 4;
  localparam int WORD_W    = 128;
  localparam int SHARE_W   = 32;
  localparam int SYM_W     = 10;
  localparam int HOPID_W   = 11;
  localparam int BUF_WORDS = 128;
  localparam int PTR_W     = 7;
  localparam int OCC_W     = 8;
  localparam int SLOTS     = 64;
  localparam int SLOT_W    = 6;
  localparam int LEVEL_W   = 7;
  localparam int CREDIT_W  = 8;
  localparam int CRD_MAX   = 15;

  // Partition configuration and status buses
  localparam int CFG_ADDR_W = 6;
  localparam int CFG_DATA_W = 32;

  // Lane framing
  localparam int GEAR_W       = 56;
  localparam int CADENCE      = 9;
  localparam int RS_DATA      = 194;
  localparam int RS_PARITY    = 4;
  localparam int RS_FRAME     = RS_DATA + RS_PARITY;
  localparam logic [3:0] SYNC_MTP  = 4'hA;
  localparam logic [3:0] SYNC_DATA = 4'h5;
  localparam logic [31:0] MTP_MARK = 32'h4D54_5048;

  // RS(198,194) generator over GF(2^10), field polynomial x^10 + x^3 + 1
  localparam logic [9:0] RS_G0 = 10'h040;
  localparam logic [9:0] RS_G1 = 10'h078;
  localparam logic [9:0] RS_G2 = 10'h036;
  localparam logic [9:0] RS_G3 = 10'h00F;

  // Scrambler x^23 + x^21 + x^16 + x^8 + x^5 + x^2 + 1, seed per lane
  localparam logic [22:0] SCR_SEED [LANES] = '{23'h7FFFFF, 23'h5A5A5A, 23'h3C3C3C, 23'h0F0F0F};

  // GF(2^10) product, used with one constant operand
  function automatic logic [9:0] gf_mul(input logic [9:0] a, input logic [9:0] b);
    logic [9:0] product;
    logic [9:0] term;
    product = '0;
    term = a;
    for (int i = 0; i < 10; i++) begin
      if (b[i])
        product = product ^ term;
      term = {term[8:0], 1'b0} ^ (term[9] ? 10'h009 : 10'h000);
    end
    return product;
  endfunction

endpackage
