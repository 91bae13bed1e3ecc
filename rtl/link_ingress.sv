// ============================================================================
// link_ingress.sv : link input register, HopID lookup and drop decisions
// ============================================================================
module link_ingress
  import dpoa_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            link_hold,

  // Router link
  input  logic                            lnk_rx_valid,
  output logic                            lnk_rx_ready,
  input  logic                            lnk_rx_sop,
  input  logic                            lnk_rx_eop,
  input  logic [HOPID_W-1:0]              lnk_rx_hopid,
  input  logic [WORD_W-1:0]               lnk_rx_data,

  // Path table and credit model
  input  logic [PATHS-1:0][HOPID_W-1:0]   path_hopid,
  input  logic [PATHS-1:0]                path_known,
  input  logic [PATHS-1:0]                path_enable,
  input  logic [PATHS-1:0]                path_has_credit,
  output logic [PATHS-1:0]                path_steer,

  // Credit port as the router samples it
  input  logic                            lnk_crd_valid,
  input  logic                            lnk_crd_clear,
  input  logic [HOPID_W-1:0]              lnk_crd_hopid,

  // Toward the spine stations
  output logic [ADAPTERS-1:0]             steer_valid,
  output logic [ADAPTERS-1:0][1:0]        steer_stream,
  output logic [WORD_W-1:0]               steer_data,

  // Drops and stickies
  input  logic                            clear_errors,
  output logic [31:0]                     drop_count,
  output logic [2:0]                      top_errors
);

  logic                word_valid;
  logic                word_sop;
  logic                word_eop;
  logic [HOPID_W-1:0]  word_hopid;
  logic [WORD_W-1:0]   word_data;

  logic                packet_open;
  logic [PATHS-1:0]    packet_path;
  logic [HOPID_W-1:0]  packet_hopid;
  logic                withdrawn;
  logic [HOPID_W-1:0]  withdrawn_hopid;
  logic                next_open;
  logic [PATHS-1:0]    next_path;
  logic [HOPID_W-1:0]  next_hopid;

  logic [PATHS-1:0]    hopid_match;
  logic [PATHS-1:0]    word_path;
  logic                no_packet;
  logic                unknown_word;
  logic                overrun_word;
  logic                dropped;
  logic                drop_seen;

  logic                unknown_hopid;
  logic                credit_overrun;
  logic                framing;

  // Ready, low while any reset stage behind the link is active
  always_ff @(posedge clk) begin
    if (link_hold)
      lnk_rx_ready <= 1'b0;
    else
      lnk_rx_ready <= 1'b1;
  end

  // Link input register
  always_ff @(posedge clk) begin
    if (!rst_n)
      word_valid <= 1'b0;
    else
      word_valid <= lnk_rx_valid && lnk_rx_ready;
  end

  always_ff @(posedge clk) begin
    if (lnk_rx_valid && lnk_rx_ready) begin
      word_sop   <= lnk_rx_sop;
      word_eop   <= lnk_rx_eop;
      word_hopid <= lnk_rx_hopid;
      word_data  <= lnk_rx_data;
    end
  end

  // HopID lookup over every path entry, disabled ones included
  always_comb begin
    for (int p = 0; p < PATHS; p++)
      hopid_match[p] = path_known[p] && (path_hopid[p] == word_hopid);
  end

  // Steer or drop. A packet that matched only a disabled path, or whose path
  // was disabled after it started, is dropped without a sticky.
  assign word_path    = word_sop ? (hopid_match & path_enable) : packet_path;
  assign path_steer   = {PATHS{word_valid}} & word_path & path_enable & path_has_credit;
  assign no_packet    = !word_sop && !packet_open;
  assign unknown_word = word_sop && (hopid_match == '0);
  assign overrun_word = (word_path & path_enable & ~path_has_credit) != '0;
  assign dropped      = word_valid && (path_steer == '0);

  // Open packet
  always_comb begin
    next_open  = packet_open;
    next_path  = packet_path;
    next_hopid = packet_hopid;
    if (word_valid && word_sop) begin
      next_open  = !word_eop;
      next_path  = word_eop ? '0 : hopid_match & path_enable;
      next_hopid = word_hopid;
    end else if (word_valid && word_eop) begin
      next_open = 1'b0;
      next_path = '0;
    end

    // A withdrawal sampled by the router at the last edge closes the packet
    // only now, after the word that the router sent at that same edge.
    if (withdrawn && next_hopid == withdrawn_hopid) begin
      next_open = 1'b0;
      next_path = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_open <= 1'b0;
      packet_path <= '0;
      withdrawn   <= 1'b0;
    end else begin
      packet_open <= next_open;
      packet_path <= next_path;
      withdrawn   <= lnk_crd_valid && lnk_crd_clear;
    end
  end

  always_ff @(posedge clk) begin
    packet_hopid    <= next_hopid;
    withdrawn_hopid <= lnk_crd_hopid;
  end

  // Spine steer
  always_comb begin
    for (int a = 0; a < ADAPTERS; a++) begin
      steer_valid[a]  = path_steer[a*STREAMS +: STREAMS] != '0;
      steer_stream[a] = '0;
      for (int s = 0; s < STREAMS; s++) begin
        if (path_steer[a*STREAMS + s])
          steer_stream[a] = steer_stream[a] | 2'(s);
      end
    end
  end

  assign steer_data = word_data;

  // Drop count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_seen  <= 1'b0;
      drop_count <= '0;
    end else begin
      drop_seen <= dropped;
      if (drop_seen)
        drop_count <= drop_count + 1'b1;
    end
  end

  // Stickies
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unknown_hopid  <= 1'b0;
      credit_overrun <= 1'b0;
      framing        <= 1'b0;
    end else begin
      if (word_valid && unknown_word)
        unknown_hopid <= 1'b1;
      else if (clear_errors)
        unknown_hopid <= 1'b0;

      if (word_valid && overrun_word)
        credit_overrun <= 1'b1;
      else if (clear_errors)
        credit_overrun <= 1'b0;

      if (word_valid && (no_packet || (word_sop && packet_open)))
        framing <= 1'b1;
      else if (clear_errors)
        framing <= 1'b0;
    end
  end

  assign top_errors = {framing, credit_overrun, unknown_hopid};

endmodule
