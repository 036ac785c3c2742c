// ============================================================================
// iqc_stat_store.sv    Statistics bins, merge with forgetting, solver host
// ============================================================================

module iqc_stat_store
  import iqc_solve_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [7:0][31:0]  solve_cfg,

  // block sums
  input  logic              blk_valid,
  input  logic              blk_chain,
  input  logic [3:0]        blk_state,
  input  logic [7:0]        blk_version,
  output logic [4:0]        blk_sum_sel,
  input  logic [47:0]       blk_sum_data,
  output logic              blk_taken,

  // results
  output logic              res_valid,
  output logic [2:0]        res_code,
  output logic              res_chain,
  output logic [3:0]        res_state,
  output logic [7:0]        res_version,

  // table port
  output logic              eng_req,
  output logic              eng_we,
  output logic [8:0]        eng_addr,
  output logic [31:0]       eng_wdata,
  input  logic [31:0]       eng_rdata,
  input  logic              eng_gnt,
  output logic              eng_lock,

  // command access to the bins
  input  logic              cmd_stat_req,
  input  logic              cmd_stat_we,
  input  logic [9:0]        cmd_stat_addr,
  input  logic [47:0]       cmd_stat_wdata,
  output logic [47:0]       cmd_stat_rdata,
  output logic              cmd_stat_gnt,

  output logic              solve_idle,

  // BIST side of STAT0 to STAT3
  input  logic              bist_clk,
  input  logic [3:0]        bist_en,
  input  logic [3:0]        bist_men,
  input  logic [3:0]        bist_wen,
  input  logic [3:0][7:0]   bist_addr,
  input  logic [3:0][47:0]  bist_din,
  output logic [3:0][47:0]  stat_read_data
);

  // --------------------------------------------------------------------------
  // Block start
  // --------------------------------------------------------------------------

  // blk_valid falls a cycle or more after blk_taken, so a block is started
  // only once its valid has been seen low since the last taken.
  logic solver_busy;
  logic start;
  logic taken;
  logic block_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      block_open <= 1'b1;
    else if (taken)
      block_open <= 1'b0;
    else if (!blk_valid)
      block_open <= 1'b1;
  end

  assign start     = blk_valid && block_open && !solver_busy;
  assign blk_taken = taken;

  // --------------------------------------------------------------------------
  // Solver
  // --------------------------------------------------------------------------

  logic        merging;
  logic [4:0]  lock_index;
  logic        bin_req;
  logic        bin_merge;
  logic        bin_replace;
  logic [4:0]  bin_sel;
  logic [47:0] bin_value;
  logic        bin_accept;
  logic        bin_ack;
  logic [47:0] bin_rdata;

  iqc_solver u_solver (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .r0_minimum      (solve_cfg[0]),
    .gain_shift      (solve_cfg[1][2:0]),
    .loading_shift   (solve_cfg[2][3:0]),
    .floor_shift     (solve_cfg[3][3:0]),
    .smoothing_shift (solve_cfg[5][2:0]),
    .start           (start),
    .blk_chain       (blk_chain),
    .blk_state       (blk_state),
    .blk_version     (blk_version),
    .blk_sum_sel     (blk_sum_sel),
    .blk_sum_data    (blk_sum_data),
    .taken           (taken),
    .merging         (merging),
    .state_index     (lock_index),
    .bin_req         (bin_req),
    .bin_merge       (bin_merge),
    .bin_replace     (bin_replace),
    .bin_sel         (bin_sel),
    .bin_value       (bin_value),
    .bin_accept      (bin_accept),
    .bin_ack         (bin_ack),
    .bin_rdata       (bin_rdata),
    .eng_req         (eng_req),
    .eng_we          (eng_we),
    .eng_addr        (eng_addr),
    .eng_wdata       (eng_wdata),
    .eng_rdata       (eng_rdata),
    .eng_gnt         (eng_gnt),
    .eng_lock        (eng_lock),
    .res_valid       (res_valid),
    .res_code        (res_code),
    .res_chain       (res_chain),
    .res_state       (res_state),
    .res_version     (res_version),
    .busy            (solver_busy)
  );

  // --------------------------------------------------------------------------
  // Access issue
  // --------------------------------------------------------------------------

  // One access a cycle over the four macros. Bin b of state index i is in
  // macro b % 4 at address 8 i + b / 4. Merge write-backs go first, then the
  // solver, then commands. A command to the state being merged waits.
  localparam logic [1:0] A_ENGINE_READ   = 2'd0;
  localparam logic [1:0] A_ENGINE_MERGE  = 2'd1;
  localparam logic [1:0] A_COMMAND_READ  = 2'd2;
  localparam logic [1:0] A_COMMAND_WRITE = 2'd3;

  logic        write_back;
  logic [47:0] merged;
  logic        engine_issued;
  logic        command_issued;
  logic        issue_engine;
  logic        issue_command;
  logic        command_blocked;

  logic [3:0]  mem_men;
  logic        mem_wen;
  logic [7:0]  mem_addr;
  logic [47:0] mem_din;

  logic        stage1_valid;
  logic [1:0]  stage1_kind;
  logic [1:0]  stage1_macro;
  logic        stage2_valid;
  logic [1:0]  stage2_kind;
  logic [1:0]  stage2_macro;
  logic        stage3_valid;
  logic [1:0]  stage3_kind;
  logic [1:0]  stage3_macro;
  logic [7:0]  stage1_addr;
  logic [7:0]  stage2_addr;
  logic [7:0]  stage3_addr;
  logic        stage4_valid;
  logic        stage5_valid;
  logic [1:0]  stage4_macro;
  logic [1:0]  stage5_macro;
  logic [7:0]  stage4_addr;
  logic [7:0]  stage5_addr;

  // A merge frees the engine slot once its old value is taken, so the next
  // merge of the block overlaps its write-back. A read waits for the
  // write-back, and so does a command to the merging state.
  assign command_blocked = (merging || engine_issued || stage4_valid)
                        && cmd_stat_addr[9:5] == lock_index;
  assign issue_engine    = !write_back && bin_req && !engine_issued && (bin_merge || !stage4_valid);
  assign issue_command   = !write_back && !issue_engine && cmd_stat_req && !command_issued
                        && !command_blocked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_men        <= 4'd0;
      mem_wen        <= 1'b0;
      mem_addr       <= 8'd0;
      stage1_valid   <= 1'b0;
      stage1_kind    <= A_ENGINE_READ;
      stage1_macro   <= 2'd0;
      stage1_addr    <= 8'd0;
      engine_issued  <= 1'b0;
      command_issued <= 1'b0;
    end else begin
      mem_men      <= 4'd0;
      mem_wen      <= 1'b0;
      stage1_valid <= 1'b0;
      if (write_back) begin
        mem_men[stage5_macro] <= 1'b1;
        mem_wen               <= 1'b1;
        mem_addr              <= stage5_addr;
      end else if (issue_engine) begin
        mem_men[bin_sel[1:0]] <= 1'b1;
        mem_addr              <= {lock_index, bin_sel[4:2]};
        stage1_valid          <= 1'b1;
        stage1_kind           <= bin_merge ? A_ENGINE_MERGE : A_ENGINE_READ;
        stage1_macro          <= bin_sel[1:0];
        stage1_addr           <= {lock_index, bin_sel[4:2]};
      end else if (issue_command) begin
        mem_men[cmd_stat_addr[1:0]] <= 1'b1;
        mem_wen                     <= cmd_stat_we;
        mem_addr                    <= {cmd_stat_addr[9:5], cmd_stat_addr[4:2]};
        stage1_valid                <= 1'b1;
        stage1_kind                 <= cmd_stat_we ? A_COMMAND_WRITE : A_COMMAND_READ;
        stage1_macro                <= cmd_stat_addr[1:0];
        stage1_addr                 <= {cmd_stat_addr[9:5], cmd_stat_addr[4:2]};
      end

      if (issue_engine)
        engine_issued <= 1'b1;
      else if (stage3_valid && stage3_kind != A_COMMAND_READ && stage3_kind != A_COMMAND_WRITE)
        engine_issued <= 1'b0;

      if (issue_command)
        command_issued <= 1'b1;
      else if (cmd_stat_gnt)
        command_issued <= 1'b0;
    end
  end

  always_ff @(posedge clk)
    mem_din <= write_back ? merged : cmd_stat_wdata;

  // A merge is accepted at issue, so the solver goes on while the bin is
  // read back. Its value is held here until the old value arrives.
  logic [47:0] merge_value;
  logic        merge_replace;

  always_ff @(posedge clk) begin
    if (issue_engine && bin_merge) begin
      merge_value   <= bin_value;
      merge_replace <= bin_replace;
    end
  end

  assign bin_accept = issue_engine;

  // --------------------------------------------------------------------------
  // Access pipeline
  // --------------------------------------------------------------------------

  // A merge goes on for two more stages after its read data is registered.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
      stage2_kind  <= A_ENGINE_READ;
      stage3_kind  <= A_ENGINE_READ;
      stage2_macro <= 2'd0;
      stage3_macro <= 2'd0;
      stage4_macro <= 2'd0;
      stage5_macro <= 2'd0;
      stage2_addr  <= 8'd0;
      stage3_addr  <= 8'd0;
      stage4_addr  <= 8'd0;
      stage5_addr  <= 8'd0;
    end else begin
      stage2_valid <= stage1_valid;
      stage2_kind  <= stage1_kind;
      stage2_macro <= stage1_macro;
      stage2_addr  <= stage1_addr;
      stage3_valid <= stage2_valid;
      stage3_kind  <= stage2_kind;
      stage3_macro <= stage2_macro;
      stage3_addr  <= stage2_addr;
      stage4_valid <= stage3_valid && stage3_kind == A_ENGINE_MERGE;
      stage4_macro <= stage3_macro;
      stage4_addr  <= stage3_addr;
      stage5_valid <= stage4_valid;
      stage5_macro <= stage4_macro;
      stage5_addr  <= stage4_addr;
    end
  end

  // --------------------------------------------------------------------------
  // Macros and read registers
  // --------------------------------------------------------------------------

  // Each wrapper registers its macro's output beside it, and the select of the
  // four follows these registers.
  logic [47:0] read_data;

  for (genvar m = 0; m < 4; m++) begin : g_macro
    iqc_sram_stat u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (mem_men[m]),
      .wen       (mem_wen),
      .addr      (mem_addr),
      .din       (mem_din),
      .read_data (stat_read_data[m]),
      .bist_clk  (bist_clk),
      .bist_en   (bist_en[m]),
      .bist_men  (bist_men[m]),
      .bist_wen  (bist_wen[m]),
      .bist_addr (bist_addr[m]),
      .bist_din  (bist_din[m])
    );
  end

  assign read_data = stat_read_data[stage3_macro];

  // --------------------------------------------------------------------------
  // Merge and returns
  // --------------------------------------------------------------------------

  // old - floor(old / 2^F) + value goes through a carry-save level and then a
  // carry-propagate add in two 25-bit halves, because a 50-bit add does not
  // fit a cycle with this library.
  logic [3:0]         forget_shift;
  logic signed [47:0] old_bin;
  logic [49:0]        addend_old;
  logic [49:0]        addend_forget;
  logic [49:0]        addend_value;
  logic [49:0]        merge_save_sum;
  logic [49:1]        merge_save_carry;
  logic [25:0]        merge_low;
  logic signed [49:0] merge_total;

  assign forget_shift  = (solve_cfg[4][3:0] > 4'(FORGET_MAX)) ? 4'(FORGET_MAX) : solve_cfg[4][3:0];
  assign old_bin       = read_data;
  // A replacing merge adds its value to zero.
  assign addend_old    = merge_replace ? 50'd0 : 50'(old_bin);
  assign addend_forget = ~(merge_replace ? 50'd0 : 50'(old_bin >>> forget_shift));
  assign addend_value  = 50'($signed(merge_value));

  // The carry-save pair must hold into the write-back cycle, because a command
  // read behind the merge changes the read register in the meantime. Bit 0 of
  // the carry word is the +1 that completes the negated forget term. It is a
  // constant, so it is added in place and not stored.
  always_ff @(posedge clk) begin
    if (stage3_valid && stage3_kind == A_ENGINE_MERGE) begin
      merge_save_sum   <= addend_old ^ addend_forget ^ addend_value;
      merge_save_carry <= (addend_old[48:0] & addend_forget[48:0]) | (addend_old[48:0] & addend_value[48:0])
                          | (addend_forget[48:0] & addend_value[48:0]);
    end
    merge_low <= 26'(merge_save_sum[24:0]) + 26'({merge_save_carry[24:1], 1'b1});
  end

  assign merge_total = {merge_save_sum[49:25] + merge_save_carry[49:25] + 25'(merge_low[25]),
                        merge_low[24:0]};

  always_comb begin
    if (merge_total > 50'sh7FFF_FFFF_FFFF)
      merged = 48'h7FFF_FFFF_FFFF;
    else if (merge_total < -50'sh8000_0000_0000)
      merged = 48'h8000_0000_0000;
    else
      merged = merge_total[47:0];
  end

  assign write_back = stage5_valid;
  assign bin_ack    = stage3_valid && stage3_kind == A_ENGINE_READ;
  assign bin_rdata  = old_bin;

  assign cmd_stat_gnt   = stage2_valid && (stage2_kind == A_COMMAND_READ || stage2_kind == A_COMMAND_WRITE);
  assign cmd_stat_rdata = read_data;

  assign solve_idle = !solver_busy && !stage1_valid && !stage2_valid && !stage3_valid
                   && !stage4_valid && !stage5_valid && mem_men == 4'd0;

endmodule
