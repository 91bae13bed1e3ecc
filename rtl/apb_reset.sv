// ============================================================================
// apb_reset.sv : APB reset pipeline and view of the core reset
// ============================================================================
module apb_reset (
  input  logic pclk,
  input  logic presetn,
  input  logic rst_n,
  input  logic test_mode,

  output logic logic_rst_n,
  output logic pready_hold,
  output logic core_in_reset
);

  logic sync_rst_n;
  logic sync1_rst_n;
  logic sync2_rst_n;
  logic beyond_rst_n;
  logic core_sync_rst_n;
  logic core_view_rst_n;

  reset_sync u_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .test_mode   (test_mode),
    .sync_rst_n  (sync_rst_n)
  );

  // APB reset pipeline
  always_ff @(posedge pclk) begin
    sync1_rst_n  <= sync_rst_n;
    sync2_rst_n  <= sync1_rst_n;
    logic_rst_n  <= sync2_rst_n;
    beyond_rst_n <= logic_rst_n;
  end

  // Held from sync1, the first stage that sees a pulse with no pclk edge
  // inside, so that an access set up after such a pulse waits for the logic
  // reset. Every flop behind it samples sync1 a whole pclk period later.
  assign pready_hold = !(sync1_rst_n && sync2_rst_n && logic_rst_n && beyond_rst_n);

  // Core reset seen from pclk. The synchronizer catches a pulse of any width,
  // and no flop of this view is reset by presetn.
  reset_sync u_core_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_sync_rst_n)
  );

  // The view crosses to clk, so it is taken straight from a flop
  always_ff @(posedge pclk) begin
    core_view_rst_n <= core_sync_rst_n;
    core_in_reset   <= !core_view_rst_n;
  end

endmodule
