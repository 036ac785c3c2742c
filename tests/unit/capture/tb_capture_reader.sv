// ============================================================================
// tb_capture_reader.sv    Capture reader, coarse search and TX sums bench
// ============================================================================

`timescale 1ns / 1ps

module tb_capture_reader;

  parameter int LAGS  = 8;
  parameter int CASES = 6;

  // ==========================================================================
  // Clock, reset and DUT
  // ==========================================================================

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #3.636 clk = ~clk;

  logic             cfg_engine = 1'b1;
  logic [1:0]       state_valid = 2'b11;
  logic [3:0][31:0] align_cfg = '0;
  logic             engine_hold = 1'b0;
  logic             engine_idle;
  logic             engine_busy;
  logic             capture_held;
  logic             conv_in_reset = 1'b0;
  logic [1:0]       bank_full = 2'b00;
  logic [1:0][14:0] bank_tag;
  logic             writer_held = 1'b0;
  logic [1:0]       bank_busy;
  logic [3:0]       tx_b_men;
  logic [7:0]       tx_b_addr;
  logic [127:0]     tx_read_data;
  logic [3:0]       lb_b_men;
  logic [7:0]       lb_b_addr;
  logic [127:0]     lb_read_data;
  logic             blk_valid;
  logic             blk_chain;
  logic [3:0]       blk_state;
  logic [7:0]       blk_version;
  logic [5:0]       blk_delay;
  logic [15:0]      blk_mu;
  logic [4:0]       blk_sum_sel = '0;
  logic [47:0]      blk_sum_data;
  logic             blk_taken = 1'b0;
  logic             blk_discard;
  logic [2:0]       blk_discard_code;

  iqc_capture_reader #(.LAGS(LAGS)) dut (.*);

  // ==========================================================================
  // Capture macros, port B
  // ==========================================================================

  logic [31:0]  tx_mem [4][256];
  logic [31:0]  lb_mem [4][256];
  logic [127:0] tx_b_dout;
  logic [127:0] lb_b_dout;

  always @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (tx_b_men[k]) tx_b_dout[32*k +: 32] <= tx_mem[k][tx_b_addr];
      if (lb_b_men[k]) lb_b_dout[32*k +: 32] <= lb_mem[k][lb_b_addr];
    end
  end

  // wrapper read registers
  always @(posedge clk) begin
    tx_read_data <= tx_b_dout;
    lb_read_data <= lb_b_dout;
  end

  // writer side of the four-phase handshake, three cycles late
  logic [1:0] busy_late [3];

  always @(posedge clk) begin
    busy_late[0] <= bank_busy;
    busy_late[1] <= busy_late[0];
    busy_late[2] <= busy_late[1];
    for (int b = 0; b < 2; b++) begin
      if (busy_late[2][b]) bank_full[b] <= 1'b0;
    end
  end

  // ==========================================================================
  // Vectors
  // ==========================================================================

  string       folder;
  logic [31:0] mem_file [1024];
  logic [47:0] exp_file [19];
  logic [191:0] strm_file [444];
  logic [39:0]  lag_file [64];
  int          errors = 0;

  task automatic check(input bit ok, input string what);
    if (!ok) begin
      errors++;
      $display("ERROR %0t: %s", $time, what);
    end
  endtask

  task automatic load_case(input int index, input int bank);
    $readmemh($sformatf("%s/case%0d_mem.hex", folder, index), mem_file);
    $readmemh($sformatf("%s/case%0d_exp.hex", folder, index), exp_file);
    $readmemh($sformatf("%s/case%0d_strm.hex", folder, index), strm_file);
    $readmemh($sformatf("%s/case%0d_lags.hex", folder, index), lag_file);
    for (int n = 0; n < 512; n++) begin
      tx_mem[2*bank + n/256][n%256] = mem_file[n];
      lb_mem[2*bank + n/256][n%256] = mem_file[512 + n];
    end
  endtask

  // ==========================================================================
  // Stream monitor
  // ==========================================================================

  int strm_index = 0;
  int strm_pass  = 0;
  int strm_count = 0;

  always @(posedge clk) begin
    if (dut.u_aligner.strm_valid) begin
      logic [191:0] got;
      got = {dut.u_aligner.strm_y, dut.u_correlator.strm_xd, dut.u_aligner.strm_x};
      if (strm_index < 444) begin
        check(got == strm_file[strm_index],
              $sformatf("pass %0d sample %0d got %h want %h", strm_pass, strm_index,
                        got, strm_file[strm_index]));
      end
      check(dut.u_aligner.strm_phase == 2'(strm_pass), "stream phase");
      check(dut.u_aligner.strm_first == (strm_index == 0), "strm_first");
      strm_count++;
      if (strm_index == 443) begin
        strm_index = 0;
        strm_pass++;
      end else begin
        strm_index++;
      end
    end
  end

  // ==========================================================================
  // Lag sums at the end of each coarse pass
  // ==========================================================================

  int coarse_pass = 0;
  int lags_checked = 0;

  always @(posedge clk) begin
    if (dut.block_start) begin
      coarse_pass = 0;
    end else if (dut.u_coarse_search.pass_end) begin
      for (int j = 0; j < LAGS; j++) begin
        int lag;
        lag = coarse_pass * LAGS + j;
        if (lag < 64) begin
          check(dut.u_coarse_search.acc_re[j] == lag_file[lag][38:20]
                && dut.u_coarse_search.acc_im[j] == lag_file[lag][18:0],
                $sformatf("lag %0d sum %h %h want %h", lag, dut.u_coarse_search.acc_re[j],
                          dut.u_coarse_search.acc_im[j], lag_file[lag]));
          lags_checked++;
        end
      end
      coarse_pass++;
    end
  end

  // ==========================================================================
  // Block runs
  // ==========================================================================

  function automatic logic [14:0] make_tag(input logic chain, input logic [3:0] state,
                                           input logic [7:0] version, input bit moved,
                                           input bit valid);
    return {chain, state, version, moved, valid};
  endfunction

  int  take_time;
  int  cycles;
  int  worst_cycles = 0;

  task automatic wait_busy(input int bank);
    int guard = 0;
    while (!bank_busy[bank] && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    check(bank_busy[bank], "bank not taken");
  endtask

  task automatic wait_release(input int bank);
    int guard = 0;
    while (bank_busy[bank] && guard < 100) begin
      @(posedge clk);
      guard++;
    end
    check(!bank_busy[bank], "bank not released");
    check(engine_idle, "engine not idle after release");
  endtask

  // A bank whose block went to the stat store stays busy for SET_HOLD cycles
  task automatic wait_linger(input int bank);
    int guard = 0;
    while (!engine_idle && guard < 10) begin
      @(posedge clk);
      guard++;
    end
    check(engine_idle, "engine not idle after blk_taken");
    check(bank_busy[bank], "bank released before its hold");
    while (bank_busy[bank] && guard < 2100) begin
      @(posedge clk);
      guard++;
    end
    check(!bank_busy[bank], "bank not released after its hold");
    check(guard >= 2046, $sformatf("bank released %0d cycles after blk_taken", guard));
  endtask

  task automatic run_block(input int index, input int bank);
    int guard = 0;
    logic [47:0] want;
    load_case(index, bank);
    strm_index = 0;
    strm_pass  = 0;
    strm_count = 0;
    dut.u_aligner.mu_value   = 16'h1234 + 16'(index);
    dut.u_aligner.lost_value = 1'b0;
    @(negedge clk);
    bank_tag[bank]  = make_tag(1'(index), 4'(index + 3), 8'(index * 17), 0, 1);
    bank_full[bank] = 1'b1;
    wait_busy(bank);
    take_time = $time;
    while (!blk_valid && guard < 10000) begin
      @(posedge clk);
      check(!blk_discard, "unexpected discard");
      guard++;
    end
    cycles = guard;
    if (cycles > worst_cycles) worst_cycles = cycles;
    check(blk_valid, "no blk_valid");
    check(strm_count == 3 * 444, $sformatf("stream count %0d", strm_count));
    check(blk_delay == exp_file[0][5:0], $sformatf("D %0d want %0d", blk_delay, exp_file[0]));
    check(dut.quadrant == exp_file[1][1:0], "quadrant");
    check(dut.tx_absum == exp_file[2][31:0], "tx_absum");
    check(dut.lb_absum == exp_file[3][31:0], "lb_absum");
    check(blk_mu == 16'h1234 + 16'(index), "blk_mu");
    check(blk_chain == 1'(index), "blk_chain");
    check(blk_state == 4'(index + 3), "blk_state");
    check(blk_version == 8'(index * 17), "blk_version");
    for (int w = 0; w < 30; w++) begin
      @(negedge clk);
      blk_sum_sel = 5'(w);
      #1;
      want = (w < 15) ? exp_file[4 + w] : {8'hC0, 35'd0, 5'(w)};
      check(blk_sum_data == want, $sformatf("word %0d got %h want %h", w, blk_sum_data, want));
    end
    repeat (5) @(posedge clk);
    check(blk_valid, "blk_valid dropped before blk_taken");
    @(negedge clk);
    blk_taken = 1'b1;
    @(negedge clk);
    blk_taken = 1'b0;
    check(!blk_valid, "blk_valid after blk_taken");
    wait_linger(bank);
    $display("case %0d bank %0d: D %0d quadrant %0d, %0d cycles from take to blk_valid",
             index, bank, blk_delay, dut.quadrant, cycles);
  endtask

  task automatic run_short(input int bank, input logic [14:0] tag_value, input int code,
                           input bit lost);
    int guard = 0;
    bit seen = 0;
    strm_index = 0;
    strm_pass  = 0;
    dut.u_aligner.lost_value = lost;
    @(negedge clk);
    bank_tag[bank]  = tag_value;
    bank_full[bank] = 1'b1;
    wait_busy(bank);
    while (bank_busy[bank] && guard < 10000) begin
      @(posedge clk);
      check(!blk_valid, "blk_valid on a dropped block");
      if (blk_discard) begin
        seen = 1;
        check(blk_discard_code == 3'(code), $sformatf("code %0d want %0d", blk_discard_code, code));
      end
      guard++;
    end
    check(seen == (code != 0), $sformatf("discard seen %0d for code %0d", seen, code));
    wait_release(bank);
    dut.u_aligner.lost_value = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
    bank_tag = '0;
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);
    check(engine_idle && !engine_busy, "idle after reset");

    // full blocks, banks in turn
    for (int c = 0; c < CASES; c++) begin
      run_block(c, c % 2);
    end

    // tag moved: discard 1, state not valid and engine off: silent
    $display("tag and validity checks");
    run_short(0, make_tag(1'b0, 4'd2, 8'd9, 1, 1), 1, 0);
    state_valid = 2'b01;
    run_short(1, make_tag(1'b1, 4'd2, 8'd9, 0, 1), 0, 0);
    state_valid = 2'b11;
    run_short(0, make_tag(1'b1, 4'd2, 8'd9, 0, 0), 0, 0);
    cfg_engine = 1'b0;
    run_short(1, make_tag(1'b0, 4'd2, 8'd9, 0, 1), 0, 0);
    cfg_engine = 1'b1;

    // lock lost after the settle pass: discard 2
    $display("lock lost check");
    load_case(0, 0);
    run_short(0, make_tag(1'b0, 4'd2, 8'd9, 0, 1), 2, 1);
    check(blk_delay == exp_file[0][5:0], "D kept on a discard");

    // no take under engine_hold or while the converter domain is in reset
    $display("hold and reset checks");
    engine_hold = 1'b1;
    @(negedge clk);
    bank_tag[1]  = make_tag(1'b0, 4'd1, 8'd1, 0, 0);
    bank_full[1] = 1'b1;
    repeat (50) @(posedge clk);
    check(bank_busy == 2'b00 && engine_idle, "bank taken under engine_hold");
    conv_in_reset = 1'b1;
    engine_hold   = 1'b0;
    repeat (50) @(posedge clk);
    check(bank_busy == 2'b00, "bank taken from a converter domain in reset");
    check(capture_held, "capture_held in converter reset");
    bank_full[1]  = 1'b0;
    conv_in_reset = 1'b0;
    repeat (5) @(posedge clk);
    check(!capture_held, "capture_held without hold");
    writer_held = 1'b1;
    repeat (3) @(posedge clk);
    check(capture_held, "capture_held from the writer");
    writer_held = 1'b0;

    // a core reset in mid-block returns the bank
    $display("core reset check");
    load_case(1, 1);
    @(negedge clk);
    bank_tag[1]  = make_tag(1'b0, 4'd1, 8'd1, 0, 1);
    bank_full[1] = 1'b1;
    wait_busy(1);
    repeat (1500) @(posedge clk);
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    check(bank_busy == 2'b00 && !blk_valid, "core reset keeps the bank");
    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    repeat (20) @(posedge clk);
    check(engine_idle, "idle after core reset");

    check(lags_checked >= CASES * 64, $sformatf("%0d lag sums checked", lags_checked));
    $display("FIGURE reader_block_cycles %0d", worst_cycles);
    if (errors == 0) $display("PASS tb_capture_reader LAGS=%0d", LAGS);
    else $display("FAIL tb_capture_reader LAGS=%0d: %0d errors", LAGS, errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_capture_reader: time-out");
    $finish;
  end

endmodule
