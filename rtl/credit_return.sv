// ============================================================================
// credit_return.sv : router credit model, returns, withdrawals and clear
// ============================================================================
module credit_return
  import dpoa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            link_hold,

  // Path table
  input  logic [PATHS-1:0][HOPID_W-1:0]   path_hopid,
  input  logic [PATHS-1:0]                path_enable,
  input  logic [PATHS-1:0]                withdraw_request,
  output logic                            withdraw_idle,

  // Words steered and freed
  input  logic [PATHS-1:0]                path_steer,
  input  logic [PATHS-1:0]                path_free,
  output logic [PATHS-1:0]                path_has_credit,
  output logic [PATHS-1:0]                path_withdrawn,

  // Credit port
  output logic                            lnk_crd_valid,
  output logic [HOPID_W-1:0]              lnk_crd_hopid,
  output logic [3:0]                      lnk_crd_count,
  output logic                            lnk_crd_clear
);

  localparam logic [CREDIT_W:0] FULL = (CREDIT_W+1)'(BUF_WORDS);

  logic [PATHS-1:0][CREDIT_W-1:0]  credits;
  logic [PATHS-1:0][CREDIT_W-1:0]  held;
  logic [PATHS-1:0]                message_path;
  logic                            clearing;
  logic [PATHS-1:0][CREDIT_W-1:0]  credit_kept;
  logic [PATHS-1:0][CREDIT_W-1:0]  credit_spent;
  logic [PATHS-1:0][CREDIT_W-1:0]  held_more;
  logic [PATHS-1:0][CREDIT_W-1:0]  held_less;

  logic [PATHS-1:0]                withdraw_pending;
  logic [PATHS-1:0]                withdraw_pick;

  logic [PATHS-1:0]                visit;
  logic [CREDIT_W-1:0]             visit_credits;
  logic [CREDIT_W-1:0]             visit_held;
  logic [PATHS-1:0]                return_path;
  logic [CREDIT_W:0]               return_sum;
  logic [CREDIT_W:0]               room;
  logic [3:0]                      return_count;
  logic [PATHS-1:0]                message_select;
  logic [HOPID_W-1:0]              message_hopid;
  logic                            return_ok;

  // Round robin visit, one path a cycle
  always_comb begin
    visit_credits = '0;
    visit_held    = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (visit[p]) begin
        visit_credits = visit_credits | credits[p];
        visit_held    = visit_held | held[p];
      end
    end
  end

  // The sum is a cycle old when it is used. Between returns to one path it
  // can only fall, so the return never over-grants.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit       <= PATHS'(1);
      return_path <= '0;
      return_sum  <= '0;
    end else begin
      visit       <= {visit[PATHS-2:0], visit[PATHS-1]};
      return_path <= visit;
      return_sum  <= {1'b0, visit_credits} + {1'b0, visit_held};
    end
  end

  // Return size
  always_comb begin
    room         = (return_sum < FULL) ? FULL - return_sum : '0;
    return_count = (room > (CREDIT_W+1)'(CRD_MAX)) ? 4'(CRD_MAX) : room[3:0];
    return_ok    = (return_path & path_enable & ~withdraw_pending) != '0 && room != '0;
  end

  // Withdrawal queue, lowest path first
  assign withdraw_pick = withdraw_pending & (~withdraw_pending + 1'b1);
  assign withdraw_idle = withdraw_pending == '0;

  // HopID of the next message
  assign message_select = (withdraw_pending != '0) ? withdraw_pick : return_path;

  always_comb begin
    message_hopid = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (message_select[p])
        message_hopid = message_hopid | path_hopid[p];
    end
  end

  // While the global clear is on the port, queued withdrawals are consumed
  // without a message, because the router already holds no credits.
  always_ff @(posedge clk) begin
    if (!rst_n)
      withdraw_pending <= '0;
    else
      withdraw_pending <= (withdraw_pending & ~withdraw_pick) | withdraw_request;
  end

  // Credit message
  always_ff @(posedge clk) begin
    if (link_hold) begin
      lnk_crd_valid <= 1'b0;
      lnk_crd_clear <= 1'b1;
      lnk_crd_count <= '0;
      lnk_crd_hopid <= '0;
      message_path  <= '0;
      clearing      <= 1'b1;
    end else if (withdraw_pending != '0 && !clearing) begin
      lnk_crd_valid <= 1'b1;
      lnk_crd_clear <= 1'b1;
      lnk_crd_count <= '0;
      lnk_crd_hopid <= message_hopid;
      message_path  <= message_select;
    end else if (withdraw_pending == '0 && return_ok) begin
      lnk_crd_valid <= 1'b1;
      lnk_crd_clear <= 1'b0;
      lnk_crd_count <= return_count;
      lnk_crd_hopid <= message_hopid;
      message_path  <= message_select;
      clearing      <= 1'b0;
    end else begin
      lnk_crd_valid <= 1'b0;
      lnk_crd_clear <= clearing;
      lnk_crd_count <= '0;
      lnk_crd_hopid <= '0;
      message_path  <= '0;
    end
  end

  assign path_withdrawn = {PATHS{lnk_crd_valid && lnk_crd_clear}} & message_path;

  // Model, updated at the edge where the router samples the message. Both
  // outcomes of the late steer and free decisions are prepared beforehand.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      credit_kept[p]  = credits[p] + ((lnk_crd_valid && message_path[p]) ? CREDIT_W'(lnk_crd_count) : '0);
      credit_spent[p] = credit_kept[p] - 1'b1;
      held_more[p]    = held[p] + 1'b1;
      held_less[p]    = held[p] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
      held    <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (lnk_crd_clear && (message_path[p] || !lnk_crd_valid))
          credits[p] <= '0;
        else if (path_steer[p])
          credits[p] <= credit_spent[p];
        else
          credits[p] <= credit_kept[p];

        if (path_steer[p] && !path_free[p])
          held[p] <= held_more[p];
        else if (path_free[p] && !path_steer[p])
          held[p] <= held_less[p];
      end
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++)
      path_has_credit[p] = credits[p] != '0;
  end

endmodule
