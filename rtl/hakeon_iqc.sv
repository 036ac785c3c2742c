// ============================================================================
// hakeon_iqc.sv    Transmit IQ and LO leakage corrector, two chains
// ============================================================================

module hakeon_iqc #(
  parameter int LAGS = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_conv,
  input  logic        rst_conv_n,

  input  logic [15:0] bb0_i,
  input  logic [15:0] bb0_q,
  input  logic        bb0_valid,
  input  logic [15:0] bb1_i,
  input  logic [15:0] bb1_q,
  input  logic        bb1_valid,

  output logic [13:0] dac0_i,
  output logic [13:0] dac0_q,
  output logic        dac0_valid,
  output logic [13:0] dac1_i,
  output logic [13:0] dac1_q,
  output logic        dac1_valid,

  input  logic [11:0] orx_i,
  input  logic [11:0] orx_q,
  input  logic        orx_valid,
  output logic        orx_sel,

  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  input  logic        cmd_last,
  output logic        cmd_ready,
  output logic        rsp_valid,
  output logic [31:0] rsp_data,
  output logic        rsp_last,
  input  logic        rsp_ready,

  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // Scan chains are stitched by the flow.
  assign scan_out = 8'h00;

  // --------------------------------------------------------------------------
  // Resets and reset flags
  // --------------------------------------------------------------------------

  logic core_rst_n;
  logic conv_rst_n;
  logic core_running;
  logic conv_running;
  logic conv_running_core;
  logic core_running_conv;
  logic conv_in_reset;
  logic core_in_reset_conv;

  iqc_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_pin_n (rst_core_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n),
    .running   (core_running)
  );

  iqc_reset_sync u_conv_reset (
    .clk       (clk_conv),
    .rst_pin_n (rst_conv_n),
    .test_mode (test_mode),
    .rst_n     (conv_rst_n),
    .running   (conv_running)
  );

  // The flags follow the other domain while their own domain is in reset, so
  // each side knows the other's state at the first edge after its own reset.
  iqc_sync u_conv_flag_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (conv_running),
    .q     (conv_running_core)
  );

  iqc_sync u_core_flag_sync (
    .clk   (clk_conv),
    .rst_n (1'b1),
    .d     (core_running),
    .q     (core_running_conv)
  );

  assign conv_in_reset      = !conv_running_core;
  assign core_in_reset_conv = !core_running_conv;

  // The start pin's synchronizer runs through a core reset, so a pin held high
  // over the reset does not read as a rising edge after it.
  logic start_pin;

  iqc_sync u_mbist_start_sync (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (mbist_start),
    .q     (start_pin)
  );

  // --------------------------------------------------------------------------
  // Pre-correctors
  // --------------------------------------------------------------------------

  logic [1:0][31:0] tx_sample;
  logic [1:0]       tx_valid;
  logic [1:0][3:0]  active_state;
  logic [1:0][7:0]  active_version;
  logic [1:0]       early_toggle;
  logic [1:0]       load;
  logic [159:0]     load_set;
  logic [7:0]       load_version;
  logic [3:0]       load_state;
  logic [1:0]       load_expected;
  logic [1:0]       load_taken;

  iqc_precorrector u_precorrector0 (
    .clk            (clk_conv),
    .rst_n          (conv_rst_n),
    .scan_en        (scan_en),
    .bb_i           (bb0_i),
    .bb_q           (bb0_q),
    .bb_valid       (bb0_valid),
    .dac_i          (dac0_i),
    .dac_q          (dac0_q),
    .dac_valid      (dac0_valid),
    .tx_sample      (tx_sample[0]),
    .tx_valid       (tx_valid[0]),
    .active_state   (active_state[0]),
    .active_version (active_version[0]),
    .early_toggle   (early_toggle[0]),
    .load           (load[0]),
    .load_set       (load_set),
    .load_version   (load_version),
    .load_state     (load_state),
    .load_expected  (load_expected[0]),
    .load_taken     (load_taken[0])
  );

  iqc_precorrector u_precorrector1 (
    .clk            (clk_conv),
    .rst_n          (conv_rst_n),
    .scan_en        (scan_en),
    .bb_i           (bb1_i),
    .bb_q           (bb1_q),
    .bb_valid       (bb1_valid),
    .dac_i          (dac1_i),
    .dac_q          (dac1_q),
    .dac_valid      (dac1_valid),
    .tx_sample      (tx_sample[1]),
    .tx_valid       (tx_valid[1]),
    .active_state   (active_state[1]),
    .active_version (active_version[1]),
    .early_toggle   (early_toggle[1]),
    .load           (load[1]),
    .load_set       (load_set),
    .load_version   (load_version),
    .load_state     (load_state),
    .load_expected  (load_expected[1]),
    .load_taken     (load_taken[1])
  );

  // --------------------------------------------------------------------------
  // Command unit
  // --------------------------------------------------------------------------

  logic             cfg_engine;
  logic             cfg_capture;
  logic             cfg_alternate;
  logic             cfg_chain;
  logic [3:0][31:0] align_cfg;
  logic [7:0][31:0] solve_cfg;
  logic [1:0]       state_write;
  logic [3:0]       state_wdata;
  logic [1:0][3:0]  chain_state;
  logic [1:0]       state_valid;
  logic             engine_busy;
  logic             engine_idle;
  logic             engine_hold;
  logic             capture_hold;
  logic             capture_held;
  logic             solve_idle;
  logic             loader_hold;
  logic             loader_idle;
  logic             access_hold;

  logic             bist_start;
  logic             bist_pending;
  logic             bist_running;
  logic [13:0]      bist_result;
  logic             bist_finished;

  logic             blk_valid;
  logic             blk_chain;
  logic [3:0]       blk_state;
  logic [7:0]       blk_version;
  logic [5:0]       blk_delay;
  logic [15:0]      blk_mu;
  logic [4:0]       blk_sum_sel;
  logic [47:0]      blk_sum_data;
  logic             blk_taken;
  logic             blk_discard;
  logic [2:0]       blk_discard_code;
  logic             res_valid;
  logic [2:0]       res_code;
  logic             res_chain;
  logic [3:0]       res_state;
  logic [7:0]       res_version;

  logic             eng_req;
  logic             eng_we;
  logic [8:0]       eng_addr;
  logic [31:0]      eng_wdata;
  logic [31:0]      eng_rdata;
  logic             eng_gnt;
  logic             eng_lock;

  logic             cmd_coef_req;
  logic             cmd_coef_we;
  logic [8:0]       cmd_coef_addr;
  logic [31:0]      cmd_coef_wdata;
  logic [31:0]      cmd_coef_rdata;
  logic             cmd_coef_gnt;
  logic             cmd_coef_open;
  logic             cmd_stat_req;
  logic             cmd_stat_we;
  logic [9:0]       cmd_stat_addr;
  logic [47:0]      cmd_stat_wdata;
  logic [47:0]      cmd_stat_rdata;
  logic             cmd_stat_gnt;

  iqc_command #(
    .LAGS (LAGS)
  ) u_command (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cmd_valid        (cmd_valid),
    .cmd_data         (cmd_data),
    .cmd_last         (cmd_last),
    .cmd_ready        (cmd_ready),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_last         (rsp_last),
    .rsp_ready        (rsp_ready),
    .cfg_engine       (cfg_engine),
    .cfg_capture      (cfg_capture),
    .cfg_alternate    (cfg_alternate),
    .cfg_chain        (cfg_chain),
    .align_cfg        (align_cfg),
    .solve_cfg        (solve_cfg),
    .state_write      (state_write),
    .state_wdata      (state_wdata),
    .chain_state      (chain_state),
    .state_valid      (state_valid),
    .engine_busy      (engine_busy),
    .capture_running  (cfg_capture && !capture_held),
    .conv_in_reset    (conv_in_reset),
    .bist_start       (bist_start),
    .bist_pending     (bist_pending),
    .bist_running     (bist_running),
    .bist_done        (mbist_done),
    .bist_fail        (mbist_fail),
    .bist_result      (bist_result),
    .bist_finished    (bist_finished),
    .access_hold      (access_hold),
    .blk_taken        (blk_taken),
    .blk_discard      (blk_discard),
    .blk_discard_code (blk_discard_code),
    .blk_chain        (blk_chain),
    .blk_state        (blk_state),
    .blk_version      (blk_version),
    .blk_delay        (blk_delay),
    .blk_mu           (blk_mu),
    .res_valid        (res_valid),
    .res_code         (res_code),
    .res_chain        (res_chain),
    .res_state        (res_state),
    .res_version      (res_version),
    .early_toggle     (early_toggle),
    .cmd_coef_req     (cmd_coef_req),
    .cmd_coef_we      (cmd_coef_we),
    .cmd_coef_addr    (cmd_coef_addr),
    .cmd_coef_wdata   (cmd_coef_wdata),
    .cmd_coef_rdata   (cmd_coef_rdata),
    .cmd_coef_gnt     (cmd_coef_gnt),
    .cmd_coef_open    (cmd_coef_open),
    .cmd_stat_req     (cmd_stat_req),
    .cmd_stat_we      (cmd_stat_we),
    .cmd_stat_addr    (cmd_stat_addr),
    .cmd_stat_wdata   (cmd_stat_wdata),
    .cmd_stat_rdata   (cmd_stat_rdata),
    .cmd_stat_gnt     (cmd_stat_gnt)
  );

  // --------------------------------------------------------------------------
  // Coefficient tables
  // --------------------------------------------------------------------------

  logic [1:0]  coef_men;
  logic        coef_wen;
  logic [7:0]  coef_addr;
  logic [31:0] coef_din;
  logic [31:0] coef_read_data0;
  logic [31:0] coef_read_data1;

  iqc_coef_manager u_coef_manager (
    .clk_core           (clk_core),
    .rst_core_n         (core_rst_n),
    .conv_in_reset      (conv_in_reset),
    .state_write        (state_write),
    .state_wdata        (state_wdata),
    .chain_state        (chain_state),
    .state_valid        (state_valid),
    .eng_req            (eng_req),
    .eng_we             (eng_we),
    .eng_addr           (eng_addr),
    .eng_wdata          (eng_wdata),
    .eng_rdata          (eng_rdata),
    .eng_gnt            (eng_gnt),
    .eng_lock           (eng_lock),
    .cmd_coef_req       (cmd_coef_req),
    .cmd_coef_we        (cmd_coef_we),
    .cmd_coef_addr      (cmd_coef_addr),
    .cmd_coef_wdata     (cmd_coef_wdata),
    .cmd_coef_rdata     (cmd_coef_rdata),
    .cmd_coef_gnt       (cmd_coef_gnt),
    .cmd_coef_open      (cmd_coef_open),
    .loader_hold        (loader_hold),
    .loader_idle        (loader_idle),
    .bist_finished      (bist_finished),
    .coef_men           (coef_men),
    .coef_wen           (coef_wen),
    .coef_addr          (coef_addr),
    .coef_din           (coef_din),
    .coef_read_data0    (coef_read_data0),
    .coef_read_data1    (coef_read_data1),
    .clk_conv           (clk_conv),
    .rst_conv_n         (conv_rst_n),
    .core_in_reset_conv (core_in_reset_conv),
    .load               (load),
    .load_set           (load_set),
    .load_version       (load_version),
    .load_state         (load_state),
    .load_expected      (load_expected),
    .load_taken         (load_taken)
  );

  // --------------------------------------------------------------------------
  // Capture and estimation engine
  // --------------------------------------------------------------------------

  logic [1:0]       bank_full;
  logic [1:0][14:0] bank_tag;
  logic             writer_held;
  logic [1:0]       bank_busy;
  logic [3:0]       tx_a_men;
  logic [7:0]       tx_a_addr;
  logic [31:0]      tx_a_din;
  logic [3:0]       lb_a_men;
  logic [7:0]       lb_a_addr;
  logic [31:0]      lb_a_din;
  logic [3:0]       tx_b_men;
  logic [7:0]       tx_b_addr;
  logic [127:0]     tx_read_data;
  logic [3:0]       lb_b_men;
  logic [7:0]       lb_b_addr;
  logic [127:0]     lb_read_data;

  iqc_capture_writer u_capture_writer (
    .clk                (clk_conv),
    .rst_n              (conv_rst_n),
    .tx_sample          (tx_sample),
    .tx_valid           (tx_valid),
    .active_state       (active_state),
    .active_version     (active_version),
    .orx_i              (orx_i),
    .orx_q              (orx_q),
    .orx_valid          (orx_valid),
    .orx_sel            (orx_sel),
    .cfg_capture        (cfg_capture),
    .cfg_alternate      (cfg_alternate),
    .cfg_chain          (cfg_chain),
    .state_valid        (state_valid),
    .capture_hold       (capture_hold),
    .core_in_reset_conv (core_in_reset_conv),
    .bank_full          (bank_full),
    .bank_tag           (bank_tag),
    .writer_held        (writer_held),
    .bank_busy          (bank_busy),
    .tx_a_men           (tx_a_men),
    .tx_a_addr          (tx_a_addr),
    .tx_a_din           (tx_a_din),
    .lb_a_men           (lb_a_men),
    .lb_a_addr          (lb_a_addr),
    .lb_a_din           (lb_a_din)
  );

  iqc_capture_reader #(
    .LAGS (LAGS)
  ) u_capture_reader (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .cfg_engine       (cfg_engine),
    .state_valid      (state_valid),
    .align_cfg        (align_cfg),
    .engine_hold      (engine_hold),
    .engine_idle      (engine_idle),
    .engine_busy      (engine_busy),
    .capture_held     (capture_held),
    .conv_in_reset    (conv_in_reset),
    .bank_full        (bank_full),
    .bank_tag         (bank_tag),
    .writer_held      (writer_held),
    .bank_busy        (bank_busy),
    .tx_b_men         (tx_b_men),
    .tx_b_addr        (tx_b_addr),
    .lb_b_men         (lb_b_men),
    .lb_b_addr        (lb_b_addr),
    .tx_read_data     (tx_read_data),
    .lb_read_data     (lb_read_data),
    .blk_valid        (blk_valid),
    .blk_chain        (blk_chain),
    .blk_state        (blk_state),
    .blk_version      (blk_version),
    .blk_delay        (blk_delay),
    .blk_mu           (blk_mu),
    .blk_sum_sel      (blk_sum_sel),
    .blk_sum_data     (blk_sum_data),
    .blk_taken        (blk_taken),
    .blk_discard      (blk_discard),
    .blk_discard_code (blk_discard_code)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic        bist_clk;
  logic        bist_en;
  logic        bist_clear;
  logic        bist_write_a;
  logic        bist_write_b;
  logic        bist_read;
  logic [7:0]  bist_addr;
  logic        bist_data;
  logic        bist_check;
  logic        bist_expect_one;
  logic [13:0] bist_fail;

  iqc_mbist u_mbist (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .start_write   (bist_start),
    .start_pin     (start_pin),
    .engine_hold   (engine_hold),
    .capture_hold  (capture_hold),
    .loader_hold   (loader_hold),
    .access_hold   (access_hold),
    .engine_idle   (engine_idle),
    .capture_held  (capture_held),
    .loader_idle   (loader_idle),
    .solve_idle    (solve_idle),
    .bist_clk      (bist_clk),
    .bist_en       (bist_en),
    .clear         (bist_clear),
    .write_a       (bist_write_a),
    .write_b       (bist_write_b),
    .read          (bist_read),
    .addr          (bist_addr),
    .data          (bist_data),
    .check         (bist_check),
    .expect_one    (bist_expect_one),
    .fail          (bist_fail),
    .start_pending (bist_pending),
    .running       (bist_running),
    .done          (mbist_done),
    .any_fail      (mbist_fail),
    .result        (bist_result),
    .finished      (bist_finished)
  );

  // --------------------------------------------------------------------------
  // BIST broadcast stages
  // --------------------------------------------------------------------------

  // Each facing pair of macros has a register stage in its channel, so no
  // broadcast net runs round an SRAM stack within one cycle.
  localparam int TX0    = 0;
  localparam int TX1    = 1;
  localparam int LB0    = 2;
  localparam int LB1    = 3;
  localparam int STAT02 = 4;
  localparam int STAT13 = 5;
  localparam int COEF   = 6;

  logic [6:0]      group_bist_en;
  logic [6:0]      group_clear;
  logic [6:0]      group_write_a;
  logic [6:0]      group_write_b;
  logic [6:0]      group_read;
  logic [6:0][7:0] group_addr;
  logic [6:0]      group_data;
  logic [6:0]      group_check;
  logic [6:0]      group_expect_one;

  iqc_mbist_stage u_bist_stage_tx0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[TX0]),
    .stage_clear      (group_clear[TX0]),
    .stage_write_a    (group_write_a[TX0]),
    .stage_write_b    (group_write_b[TX0]),
    .stage_read       (group_read[TX0]),
    .stage_addr       (group_addr[TX0]),
    .stage_data       (group_data[TX0]),
    .stage_check      (group_check[TX0]),
    .stage_expect_one (group_expect_one[TX0])
  );

  iqc_mbist_stage u_bist_stage_tx1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[TX1]),
    .stage_clear      (group_clear[TX1]),
    .stage_write_a    (group_write_a[TX1]),
    .stage_write_b    (group_write_b[TX1]),
    .stage_read       (group_read[TX1]),
    .stage_addr       (group_addr[TX1]),
    .stage_data       (group_data[TX1]),
    .stage_check      (group_check[TX1]),
    .stage_expect_one (group_expect_one[TX1])
  );

  iqc_mbist_stage u_bist_stage_lb0 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[LB0]),
    .stage_clear      (group_clear[LB0]),
    .stage_write_a    (group_write_a[LB0]),
    .stage_write_b    (group_write_b[LB0]),
    .stage_read       (group_read[LB0]),
    .stage_addr       (group_addr[LB0]),
    .stage_data       (group_data[LB0]),
    .stage_check      (group_check[LB0]),
    .stage_expect_one (group_expect_one[LB0])
  );

  iqc_mbist_stage u_bist_stage_lb1 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[LB1]),
    .stage_clear      (group_clear[LB1]),
    .stage_write_a    (group_write_a[LB1]),
    .stage_write_b    (group_write_b[LB1]),
    .stage_read       (group_read[LB1]),
    .stage_addr       (group_addr[LB1]),
    .stage_data       (group_data[LB1]),
    .stage_check      (group_check[LB1]),
    .stage_expect_one (group_expect_one[LB1])
  );

  iqc_mbist_stage u_bist_stage_stat02 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[STAT02]),
    .stage_clear      (group_clear[STAT02]),
    .stage_write_a    (group_write_a[STAT02]),
    .stage_write_b    (group_write_b[STAT02]),
    .stage_read       (group_read[STAT02]),
    .stage_addr       (group_addr[STAT02]),
    .stage_data       (group_data[STAT02]),
    .stage_check      (group_check[STAT02]),
    .stage_expect_one (group_expect_one[STAT02])
  );

  iqc_mbist_stage u_bist_stage_stat13 (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[STAT13]),
    .stage_clear      (group_clear[STAT13]),
    .stage_write_a    (group_write_a[STAT13]),
    .stage_write_b    (group_write_b[STAT13]),
    .stage_read       (group_read[STAT13]),
    .stage_addr       (group_addr[STAT13]),
    .stage_data       (group_data[STAT13]),
    .stage_check      (group_check[STAT13]),
    .stage_expect_one (group_expect_one[STAT13])
  );

  iqc_mbist_stage u_bist_stage_coef (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .bist_en          (bist_en),
    .clear            (bist_clear),
    .write_a          (bist_write_a),
    .write_b          (bist_write_b),
    .read             (bist_read),
    .addr             (bist_addr),
    .data             (bist_data),
    .check            (bist_check),
    .expect_one       (bist_expect_one),
    .stage_bist_en    (group_bist_en[COEF]),
    .stage_clear      (group_clear[COEF]),
    .stage_write_a    (group_write_a[COEF]),
    .stage_write_b    (group_write_b[COEF]),
    .stage_read       (group_read[COEF]),
    .stage_addr       (group_addr[COEF]),
    .stage_data       (group_data[COEF]),
    .stage_check      (group_check[COEF]),
    .stage_expect_one (group_expect_one[COEF])
  );

  // --------------------------------------------------------------------------
  // Capture macros
  // --------------------------------------------------------------------------

  logic        tx0l_a_bist_men;
  logic        tx0l_a_bist_wen;
  logic        tx0l_b_bist_men;
  logic        tx0l_b_bist_wen;
  logic [31:0] tx0l_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_tx0l (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[TX0]),
    .write_a    (group_write_a[TX0]),
    .write_b    (group_write_b[TX0]),
    .read       (group_read[TX0]),
    .data       (group_data[TX0]),
    .check      (group_check[TX0]),
    .expect_one (group_expect_one[TX0]),
    .a_bist_men (tx0l_a_bist_men),
    .a_bist_wen (tx0l_a_bist_wen),
    .b_bist_men (tx0l_b_bist_men),
    .b_bist_wen (tx0l_b_bist_wen),
    .bist_din   (tx0l_bist_din),
    .read_data  (tx_read_data[31:0]),
    .fail       (bist_fail[0])
  );

  iqc_sram_cap u_sram_tx0l (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (tx_a_men[0]),
    .a_addr     (tx_a_addr),
    .a_din      (tx_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (tx_b_men[0]),
    .b_addr     (tx_b_addr),
    .read_data  (tx_read_data[31:0]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[TX0]),
    .a_bist_men (tx0l_a_bist_men),
    .a_bist_wen (tx0l_a_bist_wen),
    .b_bist_men (tx0l_b_bist_men),
    .b_bist_wen (tx0l_b_bist_wen),
    .bist_addr  (group_addr[TX0]),
    .bist_din   (tx0l_bist_din)
  );

  logic        tx0h_a_bist_men;
  logic        tx0h_a_bist_wen;
  logic        tx0h_b_bist_men;
  logic        tx0h_b_bist_wen;
  logic [31:0] tx0h_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_tx0h (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[TX0]),
    .write_a    (group_write_a[TX0]),
    .write_b    (group_write_b[TX0]),
    .read       (group_read[TX0]),
    .data       (group_data[TX0]),
    .check      (group_check[TX0]),
    .expect_one (group_expect_one[TX0]),
    .a_bist_men (tx0h_a_bist_men),
    .a_bist_wen (tx0h_a_bist_wen),
    .b_bist_men (tx0h_b_bist_men),
    .b_bist_wen (tx0h_b_bist_wen),
    .bist_din   (tx0h_bist_din),
    .read_data  (tx_read_data[63:32]),
    .fail       (bist_fail[1])
  );

  iqc_sram_cap u_sram_tx0h (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (tx_a_men[1]),
    .a_addr     (tx_a_addr),
    .a_din      (tx_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (tx_b_men[1]),
    .b_addr     (tx_b_addr),
    .read_data  (tx_read_data[63:32]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[TX0]),
    .a_bist_men (tx0h_a_bist_men),
    .a_bist_wen (tx0h_a_bist_wen),
    .b_bist_men (tx0h_b_bist_men),
    .b_bist_wen (tx0h_b_bist_wen),
    .bist_addr  (group_addr[TX0]),
    .bist_din   (tx0h_bist_din)
  );

  logic        tx1l_a_bist_men;
  logic        tx1l_a_bist_wen;
  logic        tx1l_b_bist_men;
  logic        tx1l_b_bist_wen;
  logic [31:0] tx1l_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_tx1l (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[TX1]),
    .write_a    (group_write_a[TX1]),
    .write_b    (group_write_b[TX1]),
    .read       (group_read[TX1]),
    .data       (group_data[TX1]),
    .check      (group_check[TX1]),
    .expect_one (group_expect_one[TX1]),
    .a_bist_men (tx1l_a_bist_men),
    .a_bist_wen (tx1l_a_bist_wen),
    .b_bist_men (tx1l_b_bist_men),
    .b_bist_wen (tx1l_b_bist_wen),
    .bist_din   (tx1l_bist_din),
    .read_data  (tx_read_data[95:64]),
    .fail       (bist_fail[2])
  );

  iqc_sram_cap u_sram_tx1l (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (tx_a_men[2]),
    .a_addr     (tx_a_addr),
    .a_din      (tx_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (tx_b_men[2]),
    .b_addr     (tx_b_addr),
    .read_data  (tx_read_data[95:64]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[TX1]),
    .a_bist_men (tx1l_a_bist_men),
    .a_bist_wen (tx1l_a_bist_wen),
    .b_bist_men (tx1l_b_bist_men),
    .b_bist_wen (tx1l_b_bist_wen),
    .bist_addr  (group_addr[TX1]),
    .bist_din   (tx1l_bist_din)
  );

  logic        tx1h_a_bist_men;
  logic        tx1h_a_bist_wen;
  logic        tx1h_b_bist_men;
  logic        tx1h_b_bist_wen;
  logic [31:0] tx1h_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_tx1h (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[TX1]),
    .write_a    (group_write_a[TX1]),
    .write_b    (group_write_b[TX1]),
    .read       (group_read[TX1]),
    .data       (group_data[TX1]),
    .check      (group_check[TX1]),
    .expect_one (group_expect_one[TX1]),
    .a_bist_men (tx1h_a_bist_men),
    .a_bist_wen (tx1h_a_bist_wen),
    .b_bist_men (tx1h_b_bist_men),
    .b_bist_wen (tx1h_b_bist_wen),
    .bist_din   (tx1h_bist_din),
    .read_data  (tx_read_data[127:96]),
    .fail       (bist_fail[3])
  );

  iqc_sram_cap u_sram_tx1h (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (tx_a_men[3]),
    .a_addr     (tx_a_addr),
    .a_din      (tx_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (tx_b_men[3]),
    .b_addr     (tx_b_addr),
    .read_data  (tx_read_data[127:96]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[TX1]),
    .a_bist_men (tx1h_a_bist_men),
    .a_bist_wen (tx1h_a_bist_wen),
    .b_bist_men (tx1h_b_bist_men),
    .b_bist_wen (tx1h_b_bist_wen),
    .bist_addr  (group_addr[TX1]),
    .bist_din   (tx1h_bist_din)
  );

  logic        lb0l_a_bist_men;
  logic        lb0l_a_bist_wen;
  logic        lb0l_b_bist_men;
  logic        lb0l_b_bist_wen;
  logic [31:0] lb0l_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_lb0l (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[LB0]),
    .write_a    (group_write_a[LB0]),
    .write_b    (group_write_b[LB0]),
    .read       (group_read[LB0]),
    .data       (group_data[LB0]),
    .check      (group_check[LB0]),
    .expect_one (group_expect_one[LB0]),
    .a_bist_men (lb0l_a_bist_men),
    .a_bist_wen (lb0l_a_bist_wen),
    .b_bist_men (lb0l_b_bist_men),
    .b_bist_wen (lb0l_b_bist_wen),
    .bist_din   (lb0l_bist_din),
    .read_data  (lb_read_data[31:0]),
    .fail       (bist_fail[4])
  );

  iqc_sram_cap u_sram_lb0l (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (lb_a_men[0]),
    .a_addr     (lb_a_addr),
    .a_din      (lb_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (lb_b_men[0]),
    .b_addr     (lb_b_addr),
    .read_data  (lb_read_data[31:0]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[LB0]),
    .a_bist_men (lb0l_a_bist_men),
    .a_bist_wen (lb0l_a_bist_wen),
    .b_bist_men (lb0l_b_bist_men),
    .b_bist_wen (lb0l_b_bist_wen),
    .bist_addr  (group_addr[LB0]),
    .bist_din   (lb0l_bist_din)
  );

  logic        lb0h_a_bist_men;
  logic        lb0h_a_bist_wen;
  logic        lb0h_b_bist_men;
  logic        lb0h_b_bist_wen;
  logic [31:0] lb0h_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_lb0h (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[LB0]),
    .write_a    (group_write_a[LB0]),
    .write_b    (group_write_b[LB0]),
    .read       (group_read[LB0]),
    .data       (group_data[LB0]),
    .check      (group_check[LB0]),
    .expect_one (group_expect_one[LB0]),
    .a_bist_men (lb0h_a_bist_men),
    .a_bist_wen (lb0h_a_bist_wen),
    .b_bist_men (lb0h_b_bist_men),
    .b_bist_wen (lb0h_b_bist_wen),
    .bist_din   (lb0h_bist_din),
    .read_data  (lb_read_data[63:32]),
    .fail       (bist_fail[5])
  );

  iqc_sram_cap u_sram_lb0h (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (lb_a_men[1]),
    .a_addr     (lb_a_addr),
    .a_din      (lb_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (lb_b_men[1]),
    .b_addr     (lb_b_addr),
    .read_data  (lb_read_data[63:32]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[LB0]),
    .a_bist_men (lb0h_a_bist_men),
    .a_bist_wen (lb0h_a_bist_wen),
    .b_bist_men (lb0h_b_bist_men),
    .b_bist_wen (lb0h_b_bist_wen),
    .bist_addr  (group_addr[LB0]),
    .bist_din   (lb0h_bist_din)
  );

  logic        lb1l_a_bist_men;
  logic        lb1l_a_bist_wen;
  logic        lb1l_b_bist_men;
  logic        lb1l_b_bist_wen;
  logic [31:0] lb1l_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_lb1l (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[LB1]),
    .write_a    (group_write_a[LB1]),
    .write_b    (group_write_b[LB1]),
    .read       (group_read[LB1]),
    .data       (group_data[LB1]),
    .check      (group_check[LB1]),
    .expect_one (group_expect_one[LB1]),
    .a_bist_men (lb1l_a_bist_men),
    .a_bist_wen (lb1l_a_bist_wen),
    .b_bist_men (lb1l_b_bist_men),
    .b_bist_wen (lb1l_b_bist_wen),
    .bist_din   (lb1l_bist_din),
    .read_data  (lb_read_data[95:64]),
    .fail       (bist_fail[6])
  );

  iqc_sram_cap u_sram_lb1l (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (lb_a_men[2]),
    .a_addr     (lb_a_addr),
    .a_din      (lb_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (lb_b_men[2]),
    .b_addr     (lb_b_addr),
    .read_data  (lb_read_data[95:64]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[LB1]),
    .a_bist_men (lb1l_a_bist_men),
    .a_bist_wen (lb1l_a_bist_wen),
    .b_bist_men (lb1l_b_bist_men),
    .b_bist_wen (lb1l_b_bist_wen),
    .bist_addr  (group_addr[LB1]),
    .bist_din   (lb1l_bist_din)
  );

  logic        lb1h_a_bist_men;
  logic        lb1h_a_bist_wen;
  logic        lb1h_b_bist_men;
  logic        lb1h_b_bist_wen;
  logic [31:0] lb1h_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b1)
  ) u_collar_lb1h (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[LB1]),
    .write_a    (group_write_a[LB1]),
    .write_b    (group_write_b[LB1]),
    .read       (group_read[LB1]),
    .data       (group_data[LB1]),
    .check      (group_check[LB1]),
    .expect_one (group_expect_one[LB1]),
    .a_bist_men (lb1h_a_bist_men),
    .a_bist_wen (lb1h_a_bist_wen),
    .b_bist_men (lb1h_b_bist_men),
    .b_bist_wen (lb1h_b_bist_wen),
    .bist_din   (lb1h_bist_din),
    .read_data  (lb_read_data[127:96]),
    .fail       (bist_fail[7])
  );

  iqc_sram_cap u_sram_lb1h (
    .clk_a      (clk_conv),
    .rst_a_n    (conv_rst_n),
    .a_men      (lb_a_men[3]),
    .a_addr     (lb_a_addr),
    .a_din      (lb_a_din),
    .clk_b      (clk_core),
    .rst_b_n    (core_rst_n),
    .b_men      (lb_b_men[3]),
    .b_addr     (lb_b_addr),
    .read_data  (lb_read_data[127:96]),
    .bist_clk   (bist_clk),
    .bist_en    (group_bist_en[LB1]),
    .a_bist_men (lb1h_a_bist_men),
    .a_bist_wen (lb1h_a_bist_wen),
    .b_bist_men (lb1h_b_bist_men),
    .b_bist_wen (lb1h_b_bist_wen),
    .bist_addr  (group_addr[LB1]),
    .bist_din   (lb1h_bist_din)
  );

  // --------------------------------------------------------------------------
  // Statistics store and its macros
  // --------------------------------------------------------------------------

  logic [3:0]       stat_bist_en;
  logic [3:0]       stat_bist_men;
  logic [3:0]       stat_bist_wen;
  logic [3:0][7:0]  stat_bist_addr;
  logic [3:0][47:0] stat_bist_din;
  logic [3:0][47:0] stat_read_data;

  // STAT0 and STAT2 face each other, as do STAT1 and STAT3.
  assign stat_bist_en   = {group_bist_en[STAT13], group_bist_en[STAT02], group_bist_en[STAT13], group_bist_en[STAT02]};
  assign stat_bist_addr = {group_addr[STAT13], group_addr[STAT02], group_addr[STAT13], group_addr[STAT02]};

  iqc_stat_store u_stat_store (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .solve_cfg      (solve_cfg),
    .blk_valid      (blk_valid),
    .blk_chain      (blk_chain),
    .blk_state      (blk_state),
    .blk_version    (blk_version),
    .blk_sum_sel    (blk_sum_sel),
    .blk_sum_data   (blk_sum_data),
    .blk_taken      (blk_taken),
    .res_valid      (res_valid),
    .res_code       (res_code),
    .res_chain      (res_chain),
    .res_state      (res_state),
    .res_version    (res_version),
    .eng_req        (eng_req),
    .eng_we         (eng_we),
    .eng_addr       (eng_addr),
    .eng_wdata      (eng_wdata),
    .eng_rdata      (eng_rdata),
    .eng_gnt        (eng_gnt),
    .eng_lock       (eng_lock),
    .cmd_stat_req   (cmd_stat_req),
    .cmd_stat_we    (cmd_stat_we),
    .cmd_stat_addr  (cmd_stat_addr),
    .cmd_stat_wdata (cmd_stat_wdata),
    .cmd_stat_rdata (cmd_stat_rdata),
    .cmd_stat_gnt   (cmd_stat_gnt),
    .solve_idle     (solve_idle),
    .bist_clk       (bist_clk),
    .bist_en        (stat_bist_en),
    .bist_men       (stat_bist_men),
    .bist_wen       (stat_bist_wen),
    .bist_addr      (stat_bist_addr),
    .bist_din       (stat_bist_din),
    .stat_read_data (stat_read_data)
  );

  iqc_mbist_collar #(
    .WIDTH    (48),
    .TWO_PORT (1'b0)
  ) u_collar_stat0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[STAT02]),
    .write_a    (group_write_a[STAT02]),
    .write_b    (group_write_b[STAT02]),
    .read       (group_read[STAT02]),
    .data       (group_data[STAT02]),
    .check      (group_check[STAT02]),
    .expect_one (group_expect_one[STAT02]),
    .a_bist_men (stat_bist_men[0]),
    .a_bist_wen (stat_bist_wen[0]),
    .b_bist_men (),
    .b_bist_wen (),
    .bist_din   (stat_bist_din[0]),
    .read_data  (stat_read_data[0]),
    .fail       (bist_fail[8])
  );

  iqc_mbist_collar #(
    .WIDTH    (48),
    .TWO_PORT (1'b0)
  ) u_collar_stat1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[STAT13]),
    .write_a    (group_write_a[STAT13]),
    .write_b    (group_write_b[STAT13]),
    .read       (group_read[STAT13]),
    .data       (group_data[STAT13]),
    .check      (group_check[STAT13]),
    .expect_one (group_expect_one[STAT13]),
    .a_bist_men (stat_bist_men[1]),
    .a_bist_wen (stat_bist_wen[1]),
    .b_bist_men (),
    .b_bist_wen (),
    .bist_din   (stat_bist_din[1]),
    .read_data  (stat_read_data[1]),
    .fail       (bist_fail[9])
  );

  iqc_mbist_collar #(
    .WIDTH    (48),
    .TWO_PORT (1'b0)
  ) u_collar_stat2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[STAT02]),
    .write_a    (group_write_a[STAT02]),
    .write_b    (group_write_b[STAT02]),
    .read       (group_read[STAT02]),
    .data       (group_data[STAT02]),
    .check      (group_check[STAT02]),
    .expect_one (group_expect_one[STAT02]),
    .a_bist_men (stat_bist_men[2]),
    .a_bist_wen (stat_bist_wen[2]),
    .b_bist_men (),
    .b_bist_wen (),
    .bist_din   (stat_bist_din[2]),
    .read_data  (stat_read_data[2]),
    .fail       (bist_fail[10])
  );

  iqc_mbist_collar #(
    .WIDTH    (48),
    .TWO_PORT (1'b0)
  ) u_collar_stat3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[STAT13]),
    .write_a    (group_write_a[STAT13]),
    .write_b    (group_write_b[STAT13]),
    .read       (group_read[STAT13]),
    .data       (group_data[STAT13]),
    .check      (group_check[STAT13]),
    .expect_one (group_expect_one[STAT13]),
    .a_bist_men (stat_bist_men[3]),
    .a_bist_wen (stat_bist_wen[3]),
    .b_bist_men (),
    .b_bist_wen (),
    .bist_din   (stat_bist_din[3]),
    .read_data  (stat_read_data[3]),
    .fail       (bist_fail[11])
  );

  // --------------------------------------------------------------------------
  // Coefficient macros
  // --------------------------------------------------------------------------

  logic        coef0_bist_men;
  logic        coef0_bist_wen;
  logic [31:0] coef0_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_coef0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[COEF]),
    .write_a    (group_write_a[COEF]),
    .write_b    (group_write_b[COEF]),
    .read       (group_read[COEF]),
    .data       (group_data[COEF]),
    .check      (group_check[COEF]),
    .expect_one (group_expect_one[COEF]),
    .a_bist_men (coef0_bist_men),
    .a_bist_wen (coef0_bist_wen),
    .b_bist_men (),
    .b_bist_wen (),
    .bist_din   (coef0_bist_din),
    .read_data  (coef_read_data0),
    .fail       (bist_fail[12])
  );

  iqc_sram_coef u_sram_coef0 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (coef_men[0]),
    .wen       (coef_wen),
    .addr      (coef_addr),
    .din       (coef_din),
    .read_data (coef_read_data0),
    .bist_clk  (bist_clk),
    .bist_en   (group_bist_en[COEF]),
    .bist_men  (coef0_bist_men),
    .bist_wen  (coef0_bist_wen),
    .bist_addr (group_addr[COEF]),
    .bist_din  (coef0_bist_din)
  );

  logic        coef1_bist_men;
  logic        coef1_bist_wen;
  logic [31:0] coef1_bist_din;

  iqc_mbist_collar #(
    .WIDTH    (32),
    .TWO_PORT (1'b0)
  ) u_collar_coef1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .clear      (group_clear[COEF]),
    .write_a    (group_write_a[COEF]),
    .write_b    (group_write_b[COEF]),
    .read       (group_read[COEF]),
    .data       (group_data[COEF]),
    .check      (group_check[COEF]),
    .expect_one (group_expect_one[COEF]),
    .a_bist_men (coef1_bist_men),
    .a_bist_wen (coef1_bist_wen),
    .b_bist_men (),
    .b_bist_wen (),
    .bist_din   (coef1_bist_din),
    .read_data  (coef_read_data1),
    .fail       (bist_fail[13])
  );

  iqc_sram_coef u_sram_coef1 (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .men       (coef_men[1]),
    .wen       (coef_wen),
    .addr      (coef_addr),
    .din       (coef_din),
    .read_data (coef_read_data1),
    .bist_clk  (bist_clk),
    .bist_en   (group_bist_en[COEF]),
    .bist_men  (coef1_bist_men),
    .bist_wen  (coef1_bist_wen),
    .bist_addr (group_addr[COEF]),
    .bist_din  (coef1_bist_din)
  );

endmodule
