// ============================================================================
// dpoa_top.sv : DisplayPort OUT tunnel adapter top level
// ============================================================================
module dpoa_top
  import dpoa_pkg::*;
(
  // Clocks and resets
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  // Router link
  input  logic         lnk_rx_valid,
  output logic         lnk_rx_ready,
  input  logic         lnk_rx_sop,
  input  logic         lnk_rx_eop,
  input  logic [31:0]  lnk_rx_hdr,
  input  logic [127:0] lnk_rx_data,

  // Credit return
  output logic         lnk_crd_valid,
  output logic [10:0]  lnk_crd_hopid,
  output logic [3:0]   lnk_crd_count,
  output logic         lnk_crd_clear,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // Lanes toward the PHY adapters
  output logic [79:0]  phy0_sym,
  output logic [3:0]   phy0_valid,
  output logic [79:0]  phy1_sym,
  output logic [3:0]   phy1_valid,
  output logic [79:0]  phy2_sym,
  output logic [3:0]   phy2_valid,
  output logic [79:0]  phy3_sym,
  output logic [3:0]   phy3_valid,

  // Test
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [18:0]  scan_in,
  output logic [18:0]  scan_out
);

  // Resets
  logic                              core_rst_n;
  logic                              partition_rst_n;
  logic                              link_hold;
  logic                              apb_rst_n;
  logic                              pready_hold;
  logic                              core_in_reset;

  // Link path
  logic [PATHS-1:0][HOPID_W-1:0]     path_hopid;
  logic [PATHS-1:0]                  path_known;
  logic [PATHS-1:0]                  path_enable;
  logic [PATHS-1:0]                  path_has_credit;
  logic [PATHS-1:0]                  path_held;
  logic [PATHS-1:0]                  path_steer;
  logic [ADAPTERS-1:0][STREAMS-1:0]  path_free;
  logic [PATHS-1:0]                  withdraw_request;
  logic                              withdraw_idle;
  logic [ADAPTERS-1:0]               steer_valid;
  logic [ADAPTERS-1:0][1:0]          steer_stream;
  logic [WORD_W-1:0]                 steer_data;
  logic                              clear_errors;
  logic [31:0]                       drop_count;
  logic [2:0]                        top_errors;

  // Partition ports
  logic [ADAPTERS-1:0]               in_valid;
  logic [ADAPTERS-1:0][1:0]          in_stream;
  logic [ADAPTERS-1:0][WORD_W-1:0]   in_data;
  logic [ADAPTERS-1:0][STREAMS-1:0]  crd_free;
  logic [ADAPTERS-1:0][31:0]         sts_data;
  logic [ADAPTERS-1:0][31:0]         status_data;
  logic [ADAPTERS-1:0]               cfg_valid;
  logic [CFG_ADDR_W-1:0]             cfg_addr;
  logic [CFG_DATA_W-1:0]             cfg_data;
  logic [ADAPTERS-1:0]               cfg_apply;
  logic [CFG_ADDR_W-1:0]             sts_addr;

  // Command crossing
  logic                              command_ready;
  logic                              command_issue;
  logic                              issue_apply;
  logic                              issue_clear;
  logic                              issue_clear_top;
  logic                              issue_read;
  logic [1:0]                        issue_adapter;
  logic                              issue_read_top;
  logic [3:0]                        issue_index;
  logic [STREAMS-1:0][HOPID_W-1:0]   issue_hopid;
  logic [STREAMS-1:0]                issue_enable;
  logic [STREAMS-1:0][SLOT_W-1:0]    issue_start;
  logic [STREAMS-1:0][SLOT_W-1:0]    issue_count;
  logic [STREAMS-1:0][LEVEL_W-1:0]   issue_level;
  logic                              command_request;
  logic                              command_apply;
  logic                              command_clear;
  logic                              command_clear_top;
  logic                              command_read;
  logic [1:0]                        command_adapter;
  logic                              command_read_top;
  logic [3:0]                        command_index;
  logic [STREAMS-1:0][HOPID_W-1:0]   command_hopid;
  logic [STREAMS-1:0]                command_enable;
  logic [STREAMS-1:0][SLOT_W-1:0]    command_start;
  logic [STREAMS-1:0][SLOT_W-1:0]    command_count;
  logic [STREAMS-1:0][LEVEL_W-1:0]   command_level;
  logic                              command_ack;
  logic                              command_busy;
  logic                              engine_pass;
  logic [2:0]                        engine_rule;
  logic [31:0]                       engine_data;
  logic                              result_valid;
  logic                              result_pass;
  logic [2:0]                        result_rule;
  logic [31:0]                       result_data;
  logic                              command_abandoned;
  logic                              command_in_flight;

  // ==========================================================================
  // Resets
  // ==========================================================================
  core_reset u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .logic_rst_n     (core_rst_n),
    .partition_rst_n (partition_rst_n),
    .link_hold       (link_hold)
  );

  apb_reset u_apb_reset (
    .pclk          (pclk),
    .presetn       (presetn),
    .rst_n         (rst_n),
    .test_mode     (test_mode),
    .logic_rst_n   (apb_rst_n),
    .pready_hold   (pready_hold),
    .core_in_reset (core_in_reset)
  );

  // ==========================================================================
  // Link ingress and credits
  // ==========================================================================
  link_ingress u_link_ingress (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .link_hold       (link_hold),
    .lnk_rx_valid    (lnk_rx_valid),
    .lnk_rx_ready    (lnk_rx_ready),
    .lnk_rx_sop      (lnk_rx_sop),
    .lnk_rx_eop      (lnk_rx_eop),
    .lnk_rx_hopid    (lnk_rx_hdr[HOPID_W-1:0]),
    .lnk_rx_data     (lnk_rx_data),
    .path_hopid      (path_hopid),
    .path_known      (path_known),
    .path_enable     (path_enable),
    .path_has_credit (path_has_credit),
    .path_steer      (path_steer),
    .lnk_crd_valid   (lnk_crd_valid),
    .lnk_crd_clear   (lnk_crd_clear),
    .lnk_crd_hopid   (lnk_crd_hopid),
    .steer_valid     (steer_valid),
    .steer_stream    (steer_stream),
    .steer_data      (steer_data),
    .clear_errors    (clear_errors),
    .drop_count      (drop_count),
    .top_errors      (top_errors)
  );

  // The model is held in reset as long as the ready flop, so that a partition
  // still freeing words never reaches the fresh counters
  credit_return u_credit_return (
    .clk              (clk),
    .link_hold        (link_hold),
    .path_hopid       (path_hopid),
    .path_enable      (path_enable),
    .withdraw_request (withdraw_request),
    .withdraw_idle    (withdraw_idle),
    .path_steer       (path_steer),
    .path_free        (path_free),
    .path_has_credit  (path_has_credit),
    .path_held        (path_held),
    .lnk_crd_valid    (lnk_crd_valid),
    .lnk_crd_hopid    (lnk_crd_hopid),
    .lnk_crd_count    (lnk_crd_count),
    .lnk_crd_clear    (lnk_crd_clear)
  );

  // ==========================================================================
  // Spine stations
  // ==========================================================================
  for (genvar a = 0; a < ADAPTERS; a++) begin : gen_spine
    spine_station u_station (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .link_hold    (link_hold),
      .steer_valid  (steer_valid[a]),
      .steer_stream (steer_stream[a]),
      .steer_data   (steer_data),
      .in_valid     (in_valid[a]),
      .in_stream    (in_stream[a]),
      .in_data      (in_data[a]),
      .crd_free     (crd_free[a]),
      .path_free    (path_free[a]),
      .sts_data     (sts_data[a]),
      .status_data  (status_data[a])
    );
  end

  // ==========================================================================
  // Command engine
  // ==========================================================================
  cfg_engine u_cfg_engine (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .core_ready        (lnk_rx_ready),
    .view_in_reset     (core_in_reset),
    .command_request   (command_request),
    .command_ack       (command_ack),
    .command_busy      (command_busy),
    .command_apply     (command_apply),
    .command_clear     (command_clear),
    .command_clear_top (command_clear_top),
    .command_read      (command_read),
    .command_adapter   (command_adapter),
    .command_read_top  (command_read_top),
    .command_index     (command_index),
    .command_hopid     (command_hopid),
    .command_enable    (command_enable),
    .command_start     (command_start),
    .command_count     (command_count),
    .command_level     (command_level),
    .result_pass       (engine_pass),
    .result_rule       (engine_rule),
    .result_data       (engine_data),
    .path_hopid        (path_hopid),
    .path_known        (path_known),
    .path_enable       (path_enable),
    .withdraw_request  (withdraw_request),
    .withdraw_idle     (withdraw_idle),
    .path_held         (path_held),
    .clear_errors      (clear_errors),
    .drop_count        (drop_count),
    .top_errors        (top_errors),
    .cfg_valid         (cfg_valid),
    .cfg_addr          (cfg_addr),
    .cfg_data          (cfg_data),
    .cfg_apply         (cfg_apply),
    .sts_addr          (sts_addr),
    .status_data       (status_data)
  );

  // ==========================================================================
  // APB side
  // ==========================================================================
  apb_regs u_apb_regs (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .pready_hold       (pready_hold),
    .core_in_reset     (core_in_reset),
    .scan_en           (scan_en),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .command_ready     (command_ready),
    .command_issue     (command_issue),
    .issue_apply       (issue_apply),
    .issue_clear       (issue_clear),
    .issue_clear_top   (issue_clear_top),
    .issue_read        (issue_read),
    .issue_adapter     (issue_adapter),
    .issue_read_top    (issue_read_top),
    .issue_index       (issue_index),
    .issue_hopid       (issue_hopid),
    .issue_enable      (issue_enable),
    .issue_start       (issue_start),
    .issue_count       (issue_count),
    .issue_level       (issue_level),
    .command_apply     (command_apply),
    .command_clear     (command_clear),
    .command_adapter   (command_adapter),
    .command_hopid     (command_hopid),
    .command_enable    (command_enable),
    .command_start     (command_start),
    .command_count     (command_count),
    .command_level     (command_level),
    .result_valid      (result_valid),
    .result_pass       (result_pass),
    .result_rule       (result_rule),
    .result_data       (result_data),
    .command_abandoned (command_abandoned),
    .command_in_flight (command_in_flight)
  );

  cfg_cdc u_cfg_cdc (
    .pclk              (pclk),
    .rst_n             (apb_rst_n),
    .core_in_reset     (core_in_reset),
    .command_ready     (command_ready),
    .command_issue     (command_issue),
    .issue_apply       (issue_apply),
    .issue_clear       (issue_clear),
    .issue_clear_top   (issue_clear_top),
    .issue_read        (issue_read),
    .issue_adapter     (issue_adapter),
    .issue_read_top    (issue_read_top),
    .issue_index       (issue_index),
    .issue_hopid       (issue_hopid),
    .issue_enable      (issue_enable),
    .issue_start       (issue_start),
    .issue_count       (issue_count),
    .issue_level       (issue_level),
    .command_request   (command_request),
    .command_apply     (command_apply),
    .command_clear     (command_clear),
    .command_clear_top (command_clear_top),
    .command_read      (command_read),
    .command_adapter   (command_adapter),
    .command_read_top  (command_read_top),
    .command_index     (command_index),
    .command_hopid     (command_hopid),
    .command_enable    (command_enable),
    .command_start     (command_start),
    .command_count     (command_count),
    .command_level     (command_level),
    .command_ack       (command_ack),
    .command_busy      (command_busy),
    .engine_pass       (engine_pass),
    .engine_rule       (engine_rule),
    .engine_data       (engine_data),
    .result_valid      (result_valid),
    .result_pass       (result_pass),
    .result_rule       (result_rule),
    .result_data       (result_data),
    .command_abandoned (command_abandoned),
    .command_in_flight (command_in_flight)
  );

  // ==========================================================================
  // Partitions
  // ==========================================================================
  dpoa_adapter u_adapter0 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .in_valid   (in_valid[0]),
    .in_stream  (in_stream[0]),
    .in_data    (in_data[0]),
    .crd_free   (crd_free[0]),
    .cfg_valid  (cfg_valid[0]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_apply  (cfg_apply[0]),
    .sts_addr   (sts_addr),
    .sts_data   (sts_data[0]),
    .lane_sym   (phy0_sym),
    .lane_valid (phy0_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in[3:0]),
    .scan_out   (scan_out[3:0])
  );

  dpoa_adapter u_adapter1 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .in_valid   (in_valid[1]),
    .in_stream  (in_stream[1]),
    .in_data    (in_data[1]),
    .crd_free   (crd_free[1]),
    .cfg_valid  (cfg_valid[1]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_apply  (cfg_apply[1]),
    .sts_addr   (sts_addr),
    .sts_data   (sts_data[1]),
    .lane_sym   (phy1_sym),
    .lane_valid (phy1_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in[7:4]),
    .scan_out   (scan_out[7:4])
  );

  dpoa_adapter u_adapter2 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .in_valid   (in_valid[2]),
    .in_stream  (in_stream[2]),
    .in_data    (in_data[2]),
    .crd_free   (crd_free[2]),
    .cfg_valid  (cfg_valid[2]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_apply  (cfg_apply[2]),
    .sts_addr   (sts_addr),
    .sts_data   (sts_data[2]),
    .lane_sym   (phy2_sym),
    .lane_valid (phy2_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in[11:8]),
    .scan_out   (scan_out[11:8])
  );

  dpoa_adapter u_adapter3 (
    .clk        (clk),
    .rst_n      (partition_rst_n),
    .in_valid   (in_valid[3]),
    .in_stream  (in_stream[3]),
    .in_data    (in_data[3]),
    .crd_free   (crd_free[3]),
    .cfg_valid  (cfg_valid[3]),
    .cfg_addr   (cfg_addr),
    .cfg_data   (cfg_data),
    .cfg_apply  (cfg_apply[3]),
    .sts_addr   (sts_addr),
    .sts_data   (sts_data[3]),
    .lane_sym   (phy3_sym),
    .lane_valid (phy3_valid),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:12]),
    .scan_out   (scan_out[15:12])
  );

  // Top chains are stitched after placement
  assign scan_out[18:16] = '0;

endmodule
