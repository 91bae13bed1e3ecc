// ============================================================================
// core_reset.sv : core reset pipeline and link hold
// ============================================================================
module core_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,

  output logic logic_rst_n,
  output logic partition_rst_n,
  output logic link_hold
);

  logic sync_rst_n;
  logic sync1_rst_n;
  logic sync2_rst_n;
  logic spine1_rst_n;
  logic partition_stage_rst_n;
  logic beyond_rst_n;

  reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (sync_rst_n)
  );

  // Plain pipeline flops, no reset of their own
  always_ff @(posedge clk) begin
    sync1_rst_n           <= sync_rst_n;
    sync2_rst_n           <= sync1_rst_n;
    logic_rst_n           <= sync2_rst_n;
    spine1_rst_n          <= logic_rst_n;
    partition_rst_n       <= spine1_rst_n;
    partition_stage_rst_n <= partition_rst_n;
    beyond_rst_n          <= partition_stage_rst_n;
  end

  // The partition registers rst_n at its pin, so partition_stage_rst_n
  // mirrors that stage and beyond_rst_n adds the margin of one edge.
  assign link_hold = !(sync2_rst_n && logic_rst_n && spine1_rst_n && partition_rst_n &&
                       partition_stage_rst_n && beyond_rst_n);

endmodule
