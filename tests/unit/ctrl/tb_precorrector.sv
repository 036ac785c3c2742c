// ============================================================================
// tb_precorrector.sv    Pre-corrector arithmetic, latency and start-up
// ============================================================================

`timescale 1ns / 1ps

module tb_precorrector;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [15:0]  bb_i = '0;
  logic [15:0]  bb_q = '0;
  logic         bb_valid = 1'b0;
  logic [13:0]  dac_i;
  logic [13:0]  dac_q;
  logic         dac_valid;
  logic [31:0]  tx_sample;
  logic         tx_valid;
  logic [3:0]   active_state;
  logic [7:0]   active_version;
  logic         early_toggle;
  logic         load = 1'b0;
  logic [159:0] load_set = '0;
  logic [7:0]   load_version = '0;
  logic [3:0]   load_state = '0;
  logic         load_expected = 1'b0;
  logic         scan_en = 1'b0;
  logic         load_taken;

  iqc_precorrector dut (.*);

  always #4 clk = !clk;

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------

  logic [159:0] sets [256];
  longint       cycle;
  int           errors;
  int           outputs;
  int           accepted;

  longint       expect_cycle [$];
  logic [27:0]  expect_data  [$];

  logic [31:0]  history [4];

  function automatic logic [13:0] reference(input logic [159:0] set, input logic [31:0] x [4],
                                            input bit imaginary);
    longint acc;
    longint wr;
    longint wi;
    longint xr;
    longint xi;
    longint result;
    acc = 0;
    for (int k = 0; k < 4; k++) begin
      wr = longint'($signed(set[32*k +: 16]));
      wi = longint'($signed(set[32*k+16 +: 16]));
      xr = longint'($signed(x[k][15:0]));
      xi = longint'($signed(x[k][31:16]));
      if (imaginary)
        acc += wi * xr - wr * xi;
      else
        acc += wr * xr + wi * xi;
    end
    if (imaginary) begin
      acc += longint'($signed(x[0][31:16])) * 32768;
      acc += longint'($signed(set[159:144])) * 32768;
    end else begin
      acc += longint'($signed(x[0][15:0])) * 32768;
      acc += longint'($signed(set[143:128])) * 32768;
    end
    result = (acc + 65536) >>> 17;
    if (result > 8191)
      result = 8191;
    if (result < -8192)
      result = -8192;
    return result[13:0];
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // The sample's set is the active set seen in the cycle after it is taken.
  // tx_valid is sampled one edge after the accepting edge and dac_valid one
  // edge after the output edge, so both count from the same offset.
  always @(posedge clk) begin
    if (rst_n && tx_valid) begin
      logic [159:0] set;
      history[3] = history[2];
      history[2] = history[1];
      history[1] = history[0];
      history[0] = tx_sample;
      set = sets[active_version];
      expect_cycle.push_back(cycle + 8);
      expect_data.push_back({reference(set, history, 1'b1), reference(set, history, 1'b0)});
      accepted++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && dac_valid) begin
      outputs++;
      if (expect_cycle.size() == 0) begin
        $display("ERROR cycle %0d: output with no sample", cycle);
        errors++;
      end else begin
        longint      due;
        logic [27:0] data;
        due  = expect_cycle.pop_front();
        data = expect_data.pop_front();
        if (due != cycle) begin
          $display("ERROR cycle %0d: output due at %0d", cycle, due);
          errors++;
        end
        if ({dac_q, dac_i} != data) begin
          $display("ERROR cycle %0d: dac %h %h, expected %h %h", cycle, dac_q, dac_i,
                   data[27:14], data[13:0]);
          errors++;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Acceptance rule and set application
  // --------------------------------------------------------------------------

  bit     check_accept;
  bit     accept_due;
  longint last_accept;
  int     since_load;
  logic [7:0] newest_version;

  always @(posedge clk) begin
    if (!rst_n) begin
      accept_due  = 1'b0;
      last_accept = -100;
    end else if (check_accept) begin
      if (tx_valid != accept_due) begin
        $display("ERROR cycle %0d: sample taken %b, expected %b", cycle, tx_valid, accept_due);
        errors++;
      end
      accept_due = bb_valid && (cycle - last_accept >= 4);
      if (accept_due)
        last_accept = cycle;
    end
  end

  // load_taken is sampled before the edge at which the set is taken.
  bit take_due = 1'b0;

  always @(negedge clk) begin
    #2;
    take_due = load && load_taken;
  end

  always @(posedge clk) begin
    if (take_due) begin
      since_load     = 0;
      newest_version = load_version;
    end
    if (rst_n && tx_valid) begin
      since_load++;
      if (since_load >= 3 && active_version != newest_version) begin
        $display("ERROR cycle %0d: set %0d not applied, active %0d", cycle, newest_version,
                 active_version);
        errors++;
      end
    end
  end

  // Sets taken by an idle running chain, and samples right behind them
  int  idle_takes = 0;
  int  close_takes = 0;
  int  since_idle_take = 100;

  always @(posedge clk) begin
    if (rst_n && dut.switch_idle && dut.mode == dut.RUN) begin
      idle_takes++;
      since_idle_take = 0;
    end else if (since_idle_take < 100) begin
      since_idle_take++;
    end
    if (rst_n && dut.accept && since_idle_take <= 1)
      close_takes++;
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  logic [7:0] next_version;

  function automatic logic [15:0] random_value(input int style);
    case (style)
      0: return 16'h8000;
      1: return 16'h7FFF;
      2: return 16'($urandom_range(0, 511)) - 16'd256;
      default: return 16'($urandom);
    endcase
  endfunction

  function automatic logic [159:0] random_set(input int style);
    logic [159:0] set;
    for (int k = 0; k < 10; k++)
      set[16*k +: 16] = random_value(style);
    return set;
  endfunction

  // The set is offered and held until the chain takes it.
  int take_wait;

  task automatic send_set(input logic [159:0] set);
    sets[next_version] = set;
    @(negedge clk);
    load         = 1'b1;
    load_set     = set;
    load_version = next_version;
    load_state   = next_version[3:0];
    take_wait    = 0;
    #3;
    while (!take_due) begin
      @(negedge clk);
      #3;
      take_wait++;
    end
    @(negedge clk);
    load         = 1'b0;
    load_set     = ~set;
    load_version = 8'hEE;
    next_version = next_version + 8'd1;
  endtask

  task automatic send_samples(input int count, input int style, input int early_percent);
    for (int n = 0; n < count; n++) begin
      int gap;
      @(negedge clk);
      bb_valid = 1'b1;
      bb_i     = random_value(style);
      bb_q     = random_value(style);
      @(negedge clk);
      bb_valid = 1'b0;
      if ($urandom_range(0, 99) < early_percent)
        gap = $urandom_range(0, 2);
      else
        gap = $urandom_range(2, 6);
      repeat (gap) @(negedge clk);
    end
  endtask

  task automatic send_sparse(input int count, input int longest);
    for (int n = 0; n < count; n++) begin
      @(negedge clk);
      bb_valid = 1'b1;
      bb_i     = random_value(3);
      bb_q     = random_value(3);
      @(negedge clk);
      bb_valid = 1'b0;
      repeat ($urandom_range(2, longest)) @(negedge clk);
    end
  endtask

  task automatic converter_reset(input bit expected);
    @(negedge clk);
    rst_n          = 1'b0;
    load_expected  = expected;
    newest_version = 8'd0;
    expect_cycle.delete();
    expect_data.delete();
    for (int k = 0; k < 4; k++)
      history[k] = '0;
    repeat (32) @(negedge clk);
    rst_n = 1'b1;
  endtask

  int early_count;
  logic toggle_last;

  always @(posedge clk) begin
    toggle_last <= early_toggle;
    if (rst_n && early_toggle != toggle_last)
      early_count++;
  end

  initial begin
    int  first_accept;
    int  sent_early;
    bit  active;
    bit  taken_last;

    cycle        = 0;
    errors       = 0;
    outputs      = 0;
    accepted     = 0;
    next_version = 8'd1;
    sets[0]      = '0;
    for (int k = 0; k < 4; k++)
      history[k] = '0;

    // Zero set and random sets, normal cadence
    since_load = 0;
    converter_reset(1'b0);
    check_accept = 1'b1;
    send_samples(40, 3, 0);
    for (int round = 0; round < 40; round++) begin
      fork
        send_samples(20, 3, 0);
        begin
          repeat ($urandom_range(1, 60)) @(negedge clk);
          send_set(random_set(round % 4 == 0 ? 2 : 3));
        end
      join
    end

    // Sets taken while the chain is idle or between sparse samples
    for (int round = 0; round < 60; round++) begin
      fork
        send_sparse(6, 24);
        begin
          repeat ($urandom_range(1, 80)) @(negedge clk);
          send_set(random_set(3));
        end
      join
    end
    repeat (30) @(negedge clk);
    send_set(random_set(3));
    if (take_wait > 2) begin
      $display("ERROR idle chain took its set after %0d cycles", take_wait);
      errors++;
    end
    send_samples(20, 3, 0);

    // Extremes for saturation
    send_set(random_set(0));
    send_samples(20, 0, 0);
    send_set(random_set(1));
    send_samples(20, 0, 0);
    send_samples(20, 1, 0);
    send_set({32'h7FFF_8000, 32'h8000_7FFF, 32'h7FFF_7FFF, 32'h8000_8000, 32'h8000_8000});
    send_samples(40, 3, 0);

    // Early valids are dropped
    early_count = 0;
    send_samples(200, 3, 30);
    repeat (20) @(negedge clk);
    if (early_count == 0) begin
      $display("ERROR early valids not flagged");
      errors++;
    end

    // Converter reset, no load expected: first edge accepts
    check_accept = 1'b0;
    converter_reset(1'b0);
    @(negedge clk);
    bb_valid = 1'b1;
    bb_i     = 16'h1234;
    bb_q     = 16'h4321;
    active   = 1'b1;
    @(posedge clk);
    #1;
    if (!dut.in_valid) begin
      $display("ERROR first valid after reset not accepted");
      errors++;
    end
    @(negedge clk);
    bb_valid = 1'b0;
    send_samples(20, 3, 0);

    // Converter reset with a load expected: wait, then load
    converter_reset(1'b1);
    first_accept = -1;
    taken_last   = 1'b0;
    for (int t = 0; t < 200; t++) begin
      @(negedge clk);
      bb_valid = (t % 4 == 0);
      bb_i     = 16'(t * 77);
      bb_q     = 16'(t * 13);
      if (t == 30) begin
        sets[next_version] = random_set(3);
        load         = 1'b1;
        load_set     = sets[next_version];
        load_version = next_version;
        next_version = next_version + 8'd1;
      end else if (taken_last) begin
        load = 1'b0;
      end
      #3;
      taken_last = take_due;
      @(posedge clk);
      #1;
      if (dut.in_valid && first_accept < 0)
        first_accept = t;
    end
    bb_valid = 1'b0;
    if (first_accept < 31 || first_accept > 44) begin
      $display("ERROR load wait: first sample taken at %0d", first_accept);
      errors++;
    end
    if (active_version != next_version - 8'd1) begin
      $display("ERROR load wait: active version %0d", active_version);
      errors++;
    end

    // Converter reset with a load expected that never comes
    converter_reset(1'b1);
    first_accept = -1;
    for (int t = 0; t < 200; t++) begin
      @(negedge clk);
      bb_valid = 1'b1;
      bb_i     = 16'(t);
      bb_q     = 16'(-t);
      @(posedge clk);
      #1;
      if (dut.in_valid && first_accept < 0)
        first_accept = t;
      @(negedge clk);
      bb_valid = 1'b0;
      @(negedge clk);
      @(negedge clk);
    end
    if (first_accept < 0 || first_accept * 4 > 132) begin
      $display("ERROR load timeout: first sample taken at cycle %0d", first_accept * 4);
      errors++;
    end
    if (active_version != 8'd0) begin
      $display("ERROR load timeout: set not zero");
      errors++;
    end

    repeat (20) @(negedge clk);
    if (expect_cycle.size() != 0) begin
      $display("ERROR %0d samples without output", expect_cycle.size());
      errors++;
    end

    if (idle_takes == 0 || close_takes == 0) begin
      $display("ERROR idle takes %0d, samples right after one %0d", idle_takes, close_takes);
      errors++;
    end

    $display("precorrector: %0d samples, %0d outputs, %0d early, %0d idle takes, %0d errors",
             accepted, outputs, early_count, idle_takes, errors);
    if (errors == 0)
      $display("PASS tb_precorrector");
    else
      $display("FAIL tb_precorrector");
    $finish;
  end

endmodule
