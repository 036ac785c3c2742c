// ============================================================================
// tb_mbist.sv    March C- over all macro types, holds and faults
// ============================================================================

`timescale 1ns / 1ps

module tb_mbist;

  logic        clk = 1'b0;
  logic        clk_conv = 1'b0;
  logic        rst_n = 1'b0;
  logic        start_write = 1'b0;
  logic        start_pin = 1'b0;
  logic        engine_idle = 1'b0;
  logic        capture_held = 1'b0;
  logic        loader_idle = 1'b1;
  logic        solve_idle = 1'b1;
  logic        engine_hold;
  logic        capture_hold;
  logic        loader_hold;
  logic        access_hold;
  logic        bist_clk;
  logic        bist_en;
  logic        clear;
  logic        write_a;
  logic        write_b;
  logic        read;
  logic [7:0]  addr;
  logic        data;
  logic        check;
  logic        expect_one;
  logic [13:0] fail;
  logic        start_pending;
  logic        running;
  logic        done;
  logic        any_fail;
  logic [13:0] result;
  logic        finished;

  iqc_mbist dut (
    .scan_en (1'b0),
    .*
  );

  always #3.636 clk = !clk;
  always #4.069 clk_conv = !clk_conv;

  // --------------------------------------------------------------------------
  // Broadcast stages
  // --------------------------------------------------------------------------

  // One stage a facing pair as at the top level: TX0, TX1, LB0, LB1, STAT0
  // with STAT2, STAT1 with STAT3, and COEF.
  logic [6:0]      stage_bist_en;
  logic [6:0]      stage_clear;
  logic [6:0]      stage_write_a;
  logic [6:0]      stage_write_b;
  logic [6:0]      stage_read;
  logic [6:0][7:0] stage_addr;
  logic [6:0]      stage_data;
  logic [6:0]      stage_check;
  logic [6:0]      stage_expect_one;

  for (genvar g = 0; g < 7; g++) begin : g_stage
    iqc_mbist_stage u_stage (
      .clk              (clk),
      .rst_n            (rst_n),
      .bist_en          (bist_en),
      .clear            (clear),
      .write_a          (write_a),
      .write_b          (write_b),
      .read             (read),
      .addr             (addr),
      .data             (data),
      .check            (check),
      .expect_one       (expect_one),
      .stage_bist_en    (stage_bist_en[g]),
      .stage_clear      (stage_clear[g]),
      .stage_write_a    (stage_write_a[g]),
      .stage_write_b    (stage_write_b[g]),
      .stage_read       (stage_read[g]),
      .stage_addr       (stage_addr[g]),
      .stage_data       (stage_data[g]),
      .stage_check      (stage_check[g]),
      .stage_expect_one (stage_expect_one[g])
    );
  end

  // --------------------------------------------------------------------------
  // Macros and collars
  // --------------------------------------------------------------------------

  for (genvar k = 0; k < 8; k++) begin : g_cap
    logic        a_bist_men;
    logic        a_bist_wen;
    logic        b_bist_men;
    logic        b_bist_wen;
    logic [31:0] bist_din;
    logic [31:0] read_data;

    iqc_mbist_collar #(.WIDTH(32), .TWO_PORT(1'b1)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (stage_clear[k / 2]),
      .write_a    (stage_write_a[k / 2]),
      .write_b    (stage_write_b[k / 2]),
      .read       (stage_read[k / 2]),
      .data       (stage_data[k / 2]),
      .check      (stage_check[k / 2]),
      .expect_one (stage_expect_one[k / 2]),
      .a_bist_men (a_bist_men),
      .a_bist_wen (a_bist_wen),
      .b_bist_men (b_bist_men),
      .b_bist_wen (b_bist_wen),
      .bist_din   (bist_din),
      .read_data  (read_data),
      .fail       (fail[k])
    );

    iqc_sram_cap u_sram (
      .clk_a      (clk_conv),
      .rst_a_n    (rst_n),
      .a_men      (1'b0),
      .a_addr     (8'h00),
      .a_din      (32'h0),
      .clk_b      (clk),
      .rst_b_n    (rst_n),
      .b_men      (1'b0),
      .b_addr     (8'h00),
      .read_data  (read_data),
      .bist_clk   (bist_clk),
      .bist_en    (stage_bist_en[k / 2]),
      .a_bist_men (a_bist_men),
      .a_bist_wen (a_bist_wen),
      .b_bist_men (b_bist_men),
      .b_bist_wen (b_bist_wen),
      .bist_addr  (stage_addr[k / 2]),
      .bist_din   (bist_din)
    );
  end

  for (genvar k = 0; k < 4; k++) begin : g_stat
    logic        bist_men;
    logic        bist_wen;
    logic [47:0] bist_din;
    logic [47:0] read_data;

    iqc_mbist_collar #(.WIDTH(48), .TWO_PORT(1'b0)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (stage_clear[4 + k % 2]),
      .write_a    (stage_write_a[4 + k % 2]),
      .write_b    (stage_write_b[4 + k % 2]),
      .read       (stage_read[4 + k % 2]),
      .data       (stage_data[4 + k % 2]),
      .check      (stage_check[4 + k % 2]),
      .expect_one (stage_expect_one[4 + k % 2]),
      .a_bist_men (bist_men),
      .a_bist_wen (bist_wen),
      .b_bist_men (),
      .b_bist_wen (),
      .bist_din   (bist_din),
      .read_data  (read_data),
      .fail       (fail[8 + k])
    );

    iqc_sram_stat u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .addr      (8'h00),
      .din       (48'h0),
      .read_data (read_data),
      .bist_clk  (bist_clk),
      .bist_en   (stage_bist_en[4 + k % 2]),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_addr (stage_addr[4 + k % 2]),
      .bist_din  (bist_din)
    );
  end

  for (genvar k = 0; k < 2; k++) begin : g_coef
    logic        bist_men;
    logic        bist_wen;
    logic [31:0] bist_din;
    logic [31:0] read_data;

    iqc_mbist_collar #(.WIDTH(32), .TWO_PORT(1'b0)) u_collar (
      .clk        (clk),
      .rst_n      (rst_n),
      .clear      (stage_clear[6]),
      .write_a    (stage_write_a[6]),
      .write_b    (stage_write_b[6]),
      .read       (stage_read[6]),
      .data       (stage_data[6]),
      .check      (stage_check[6]),
      .expect_one (stage_expect_one[6]),
      .a_bist_men (bist_men),
      .a_bist_wen (bist_wen),
      .b_bist_men (),
      .b_bist_wen (),
      .bist_din   (bist_din),
      .read_data  (read_data),
      .fail       (fail[12 + k])
    );

    iqc_sram_coef u_sram (
      .clk       (clk),
      .rst_n     (rst_n),
      .men       (1'b0),
      .wen       (1'b0),
      .addr      (8'h00),
      .din       (32'h0),
      .read_data (read_data),
      .bist_clk  (bist_clk),
      .bist_en   (stage_bist_en[6]),
      .bist_men  (bist_men),
      .bist_wen  (bist_wen),
      .bist_addr (stage_addr[6]),
      .bist_din  (bist_din)
    );
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors = 0;

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // Writes through port A and port B both land in a capture macro.
  int writes_a = 0;
  int writes_b = 0;

  always @(posedge clk) begin
    if (g_cap[0].a_bist_men)
      writes_a++;
    if (g_cap[0].b_bist_men && g_cap[0].b_bist_wen)
      writes_b++;
  end

  task automatic fill_random();
    for (int a = 0; a < 256; a++) begin
      g_cap[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      g_cap[5].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] = $urandom;
      g_stat[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = {$urandom, $urandom};
      g_coef[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] = $urandom;
    end
  endtask

  function automatic bit all_zero();
    for (int a = 0; a < 256; a++) begin
      if (g_cap[0].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0 ||
          g_cap[5].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[a] != 0 ||
          g_stat[2].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0 ||
          g_coef[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[a] != 0)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic run_to_done(output int cycles);
    cycles = 0;
    while (!done && cycles < 50000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // Stuck-at faults are made by rewriting one bit after every clock edge.
  bit stuck_coef;
  bit stuck_cap;

  always @(negedge clk) begin
    if (stuck_coef)
      g_coef[1].u_sram.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[8'h3C][17] = 1'b1;
    if (stuck_cap)
      g_cap[6].u_sram.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[8'hA5][2] = 1'b0;
  end

  // capture_hold against the state
  int hold_mismatches = 0;

  // Starts after a core reset
  int  reset_starts = 0;
  bit  watch_starts = 1'b0;

  always @(posedge clk) begin
    if (watch_starts && (start_pending || running))
      reset_starts++;
  end

  always @(posedge clk) begin
    if (rst_n && capture_hold !== (dut.state != dut.IDLE))
      hold_mismatches++;
  end

  initial begin
    int cycles;

    stuck_coef = 1'b0;
    stuck_cap  = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    fill_random();

    // Start by register, held until the block boundary
    @(negedge clk);
    start_write = 1'b1;
    @(negedge clk);
    start_write = 1'b0;
    repeat (20) @(negedge clk);
    expect_true(start_pending && engine_hold && capture_hold && loader_hold && access_hold,
                "holds while pending");
    expect_true(!running && !bist_en, "started before the boundary");
    engine_idle  = 1'b1;
    capture_held = 1'b1;
    run_to_done(cycles);
    $display("mbist: clean run took %0d cycles", cycles);
    expect_true(done && !any_fail && result == 14'h0, $sformatf("clean run result %h", result));
    expect_true(cycles < 40000, "run longer than 40,000 cycles");
    expect_true(all_zero(), "macros not zero after BIST");
    expect_true(writes_a > 0 && writes_b > 0, "capture writes not on both ports");
    @(negedge clk);
    expect_true(!engine_hold && !bist_en, "holds released");

    // Start from the pin edge, two stuck bits
    stuck_coef = 1'b1;
    stuck_cap  = 1'b1;
    @(negedge clk);
    start_pin = 1'b1;
    repeat (3) @(negedge clk);
    expect_true(!done, "done kept over a new start");
    run_to_done(cycles);
    expect_true(result == 14'h2040 && any_fail, $sformatf("faulty run result %h", result));
    stuck_coef = 1'b0;
    stuck_cap  = 1'b0;

    // A level on the pin does not restart
    repeat (100) @(negedge clk);
    expect_true(!running && done, "pin level restarted BIST");
    start_pin = 1'b0;

    // Core reset stops a run
    @(negedge clk);
    start_write = 1'b1;
    @(negedge clk);
    start_write = 1'b0;
    repeat (500) @(negedge clk);
    expect_true(running, "not running");
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    expect_true(!bist_en && !running && !done, "reset did not stop BIST");
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    expect_true(!running, "BIST resumed after reset");

    // The pin edge register runs through a core reset, so a pin held high
    // over a reset, or raised during one, starts nothing.
    @(negedge clk);
    start_pin = 1'b1;
    run_to_done(cycles);
    expect_true(done && !any_fail, "pin start before the reset test");
    repeat (10) @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reset_starts = 0;
    watch_starts = 1'b1;
    repeat (200) @(negedge clk);
    watch_starts = 1'b0;
    expect_true(reset_starts == 0, $sformatf("pin held over a core reset started BIST (%0d cycles)",
                                             reset_starts));
    start_pin = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    start_pin = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    reset_starts = 0;
    watch_starts = 1'b1;
    repeat (200) @(negedge clk);
    watch_starts = 1'b0;
    expect_true(reset_starts == 0, $sformatf("pin raised in a core reset started BIST (%0d cycles)",
                                             reset_starts));
    start_pin = 1'b0;
    repeat (4) @(negedge clk);
    start_pin = 1'b1;
    repeat (4) @(negedge clk);
    expect_true(start_pending || running, "pin rise after the reset did not start BIST");
    run_to_done(cycles);
    expect_true(done && !any_fail, "pin start after the reset test");
    start_pin = 1'b0;

    expect_true(hold_mismatches == 0,
                $sformatf("capture_hold differs from the state in %0d cycles", hold_mismatches));

    $display("mbist: %0d errors", errors);
    if (errors == 0)
      $display("PASS tb_mbist");
    else
      $display("FAIL tb_mbist");
    $finish;
  end

endmodule
