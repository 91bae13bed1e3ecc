// ============================================================================
// credit_return.sv : router credit model, returns, withdrawals and clear
// ============================================================================
module credit_return
  import dpoa_pkg::*;
(
  input  logic                            clk,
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
  output logic [PATHS-1:0]                path_held,

  // Credit port
  output logic                            lnk_crd_valid,
  output logic [HOPID_W-1:0]              lnk_crd_hopid,
  output logic [3:0]                      lnk_crd_count,
  output logic                            lnk_crd_clear
);

  localparam logic [CREDIT_W:0]   FULL      = (CREDIT_W+1)'(BUF_WORDS);
  localparam logic [CREDIT_W:0]   FULL_STEP = (CREDIT_W+1)'(BUF_WORDS - CRD_MAX);
  localparam logic [CREDIT_W-1:0] STEP      = CREDIT_W'(CRD_MAX);
  localparam logic [CREDIT_W-1:0] STEP_LESS = CREDIT_W'(CRD_MAX - 1);
  localparam logic [CREDIT_W:0]   FULL_LESS = (CREDIT_W+1)'(BUF_WORDS - 1);

  logic [PATHS-1:0][CREDIT_W-1:0]  credits;
  logic [PATHS-1:0][CREDIT_W-1:0]  held;
  logic                            clearing;

  logic [PATHS-1:0]                visit;
  logic [PATHS-1:0]                visit_next;
  logic [CREDIT_W-1:0]             next_credits;
  logic [CREDIT_W-1:0]             next_held;
  logic                            next_free;
  logic [CREDIT_W:0]               next_total;
  logic                            visit_room;
  logic [PATHS-1:0]                visit_step;
  logic [3:0]                      visit_count;
  logic [PATHS-1:0][CREDIT_W-1:0]  credits_returned;
  logic [PATHS-1:0][CREDIT_W-1:0]  credits_returned_spent;
  logic [PATHS-1:0]                return_now;

  logic [PATHS-1:0]                withdraw_pending;
  logic [PATHS-1:0]                withdraw_next;
  logic [PATHS-1:0]                withdraw_pick;
  logic                            withdraw_any;
  logic                            withdraw_send;
  logic [PATHS-1:0]                message_select;
  logic [HOPID_W-1:0]              message_hopid;

  logic [PATHS-1:0][CREDIT_W-1:0]  credit_kept;
  logic [PATHS-1:0][CREDIT_W-1:0]  credit_spent;
  logic [PATHS-1:0][CREDIT_W-1:0]  held_more;
  logic [PATHS-1:0][CREDIT_W-1:0]  held_less;

  // Fixed rotation, one path a cycle whatever is sent
  assign visit_next = {visit[PATHS-2:0], visit[PATHS-1]};

  always_ff @(posedge clk) begin
    if (link_hold)
      visit <= PATHS'(1);
    else
      visit <= visit_next;
  end

  // Return size of the next visited path, one cycle ahead. Its credits plus
  // held words change at the coming edge only by a freed word: a steered word
  // moves one count between the two, and it gets no return in between.
  always_comb begin
    next_credits = '0;
    next_held    = '0;
    next_free    = 1'b0;
    for (int p = 0; p < PATHS; p++) begin
      if (visit_next[p]) begin
        next_credits = next_credits | credits[p];
        next_held    = next_held | held[p];
        next_free    = next_free | path_free[p];
      end
    end
    next_total = {1'b0, next_credits} + {1'b0, next_held} - (CREDIT_W+1)'(next_free);
  end

  always_ff @(posedge clk) begin
    if (link_hold) begin
      visit_room  <= 1'b0;
      visit_step  <= '0;
      visit_count <= '0;
    end else begin
      visit_room  <= next_total < FULL;
      visit_step  <= visit_next & {PATHS{next_total <= FULL_STEP}};
      visit_count <= (next_total <= FULL_STEP) ? 4'(CRD_MAX) : 4'(FULL - next_total);
    end
  end

  // Credits after a return, with and without a word steered at that edge.
  // The full step is kept per path to spread its load over the counters.
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      if (visit_step[p]) begin
        credits_returned[p]       = credits[p] + STEP;
        credits_returned_spent[p] = credits[p] + STEP_LESS;
      end else begin
        credits_returned[p]       = CREDIT_W'(FULL - {1'b0, held[p]});
        credits_returned_spent[p] = CREDIT_W'(FULL_LESS - {1'b0, held[p]});
      end
    end
  end

  // Withdrawal queue, lowest path first. A global clear already covers every
  // queued withdrawal, so they are dropped while it is on the port.
  assign withdraw_pick = withdraw_pending & (~withdraw_pending + 1'b1);
  assign withdraw_send = withdraw_any && !clearing;
  assign withdraw_idle = !withdraw_any;

  always_comb begin
    if (clearing)
      withdraw_next = withdraw_request;
    else
      withdraw_next = (withdraw_pending & ~withdraw_pick) | withdraw_request;
  end

  always_ff @(posedge clk) begin
    if (link_hold) begin
      withdraw_pending <= '0;
      withdraw_any     <= 1'b0;
    end else begin
      withdraw_pending <= withdraw_next;
      withdraw_any     <= withdraw_next != '0;
    end
  end

  // Return to the visited path when it is enabled and has room
  always_comb begin
    for (int p = 0; p < PATHS; p++)
      return_now[p] = visit[p] && path_enable[p] && visit_room && !withdraw_send;
  end

  assign message_select = withdraw_send ? withdraw_pick : visit;

  always_comb begin
    message_hopid = '0;
    for (int p = 0; p < PATHS; p++) begin
      if (message_select[p])
        message_hopid = message_hopid | path_hopid[p];
    end
  end

  // Credit message register
  always_ff @(posedge clk) begin
    if (link_hold) begin
      lnk_crd_valid <= 1'b0;
      lnk_crd_clear <= 1'b1;
      lnk_crd_count <= '0;
      lnk_crd_hopid <= '0;
      clearing      <= 1'b1;
    end else if (withdraw_send) begin
      lnk_crd_valid <= 1'b1;
      lnk_crd_clear <= 1'b1;
      lnk_crd_count <= '0;
      lnk_crd_hopid <= message_hopid;
    end else if (return_now != '0) begin
      lnk_crd_valid <= 1'b1;
      lnk_crd_clear <= 1'b0;
      lnk_crd_count <= visit_count;
      lnk_crd_hopid <= message_hopid;
      clearing      <= 1'b0;
    end else begin
      lnk_crd_valid <= 1'b0;
      lnk_crd_clear <= clearing;
      lnk_crd_count <= '0;
      lnk_crd_hopid <= '0;
    end
  end

  // Model, counting a message at the edge that loads it into the register,
  // one edge before the router acts on it
  always_comb begin
    for (int p = 0; p < PATHS; p++) begin
      credit_kept[p]  = return_now[p] ? credits_returned[p] : credits[p];
      credit_spent[p] = return_now[p] ? credits_returned_spent[p] : credits[p] - 1'b1;
      held_more[p]    = held[p] + 1'b1;
      held_less[p]    = held[p] - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (link_hold) begin
      credits <= '0;
      held    <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++) begin
        if (withdraw_send && withdraw_pick[p])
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

  // A word is checked against the credits before the edge that accepted it,
  // which excludes the message loaded at that edge.
  always_ff @(posedge clk) begin
    if (link_hold) begin
      path_has_credit <= '0;
    end else begin
      for (int p = 0; p < PATHS; p++)
        path_has_credit[p] <= path_steer[p] ? credits[p] > CREDIT_W'(1) : credits[p] != '0;
    end
  end

  always_comb begin
    for (int p = 0; p < PATHS; p++)
      path_held[p] = held[p] != '0;
  end

endmodule
