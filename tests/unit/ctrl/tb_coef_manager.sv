// ============================================================================
// tb_coef_manager.sv    Table arbitration, entry lock, loader and crossing
// ============================================================================

`timescale 1ns / 1ps

module tb_coef_manager;

  logic             clk_core = 1'b0;
  logic             rst_core_n = 1'b0;
  logic             conv_in_reset = 1'b0;
  logic [1:0]       state_write = '0;
  logic [3:0]       state_wdata = '0;
  logic [1:0][3:0]  chain_state;
  logic [1:0]       state_valid;
  logic             eng_req = 1'b0;
  logic             eng_we = 1'b0;
  logic [8:0]       eng_addr = '0;
  logic [31:0]      eng_wdata = '0;
  logic [31:0]      eng_rdata;
  logic             eng_gnt;
  logic             eng_lock = 1'b0;
  logic             cmd_coef_req = 1'b0;
  logic             cmd_coef_we = 1'b0;
  logic [8:0]       cmd_coef_addr = '0;
  logic [31:0]      cmd_coef_wdata = '0;
  logic [31:0]      cmd_coef_rdata;
  logic             cmd_coef_gnt;
  logic             cmd_coef_open = 1'b0;
  logic             loader_hold = 1'b0;
  logic             loader_idle;
  logic             bist_finished = 1'b0;
  logic [1:0]       coef_men;
  logic             coef_wen;
  logic [7:0]       coef_addr;
  logic [31:0]      coef_din;
  logic [31:0]      coef_read_data0;
  logic [31:0]      coef_read_data1;
  logic             clk_conv = 1'b0;
  logic             rst_conv_n = 1'b0;
  logic             core_in_reset_conv = 1'b0;
  logic [1:0]       load;
  logic [159:0]     load_set;
  logic [7:0]       load_version;
  logic [3:0]       load_state;
  logic [1:0]       load_expected;
  logic [1:0]       load_taken = '0;

  iqc_coef_manager dut (.*);

  iqc_sram_coef u_sram_coef0 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .men       (coef_men[0]),
    .wen       (coef_wen),
    .addr      (coef_addr),
    .din       (coef_din),
    .read_data (coef_read_data0),
    .bist_clk  (1'b0),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_addr (8'h00),
    .bist_din  (32'h0)
  );

  iqc_sram_coef u_sram_coef1 (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .men       (coef_men[1]),
    .wen       (coef_wen),
    .addr      (coef_addr),
    .din       (coef_din),
    .read_data (coef_read_data1),
    .bist_clk  (1'b0),
    .bist_en   (1'b0),
    .bist_men  (1'b0),
    .bist_wen  (1'b0),
    .bist_addr (8'h00),
    .bist_din  (32'h0)
  );

  always #3.636 clk_core = !clk_core;
  always #4.069 clk_conv = !clk_conv;

  int errors = 0;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Converter-side chains
  // --------------------------------------------------------------------------

  // Each chain takes an offered set after a random wait, as at a sample
  // boundary, and the set must not change while it is offered.
  logic [171:0] taken [2];
  logic [171:0] offered [2];
  int           loads [2];
  int           delay [2];

  always @(posedge clk_conv) begin
    for (int c = 0; c < 2; c++) begin
      if (load[c] && load_taken[c]) begin
        taken[c] <= {load_state, load_version, load_set};
        loads[c] <= loads[c] + 1;
      end
    end
  end

  bit           seen [2];

  always @(negedge clk_conv) begin
    for (int c = 0; c < 2; c++) begin
      load_taken[c] = 1'b0;
      if (!load[c]) begin
        seen[c]  = 1'b0;
        delay[c] = $urandom_range(0, 12);
      end else begin
        if (!seen[c])
          offered[c] = {load_state, load_version, load_set};
        else if (offered[c] != {load_state, load_version, load_set})
          check(1'b0, $sformatf("chain %0d: set changed while offered", c));
        seen[c] = 1'b1;
        if (delay[c] == 0)
          load_taken[c] = 1'b1;
        else
          delay[c]--;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access tasks
  // --------------------------------------------------------------------------

  task automatic command_access(input bit write, input logic [8:0] address,
                                input logic [31:0] data, output logic [31:0] read_data);
    @(negedge clk_core);
    cmd_coef_req   = 1'b1;
    cmd_coef_we    = write;
    cmd_coef_addr  = address;
    cmd_coef_wdata = data;
    #0.1;
    while (!cmd_coef_gnt) begin
      @(negedge clk_core);
      #0.1;
    end
    @(negedge clk_core);
    cmd_coef_req = 1'b0;
    @(negedge clk_core);
    read_data    = cmd_coef_rdata;
  endtask

  task automatic command_write(input logic [8:0] address, input logic [31:0] data);
    logic [31:0] unused;
    command_access(1'b1, address, data, unused);
  endtask

  task automatic command_read(input logic [8:0] address, output logic [31:0] data);
    command_access(1'b0, address, 32'h0, data);
  endtask

  task automatic write_entry(input bit chain, input logic [3:0] state, input logic [159:0] set,
                             input logic [31:0] valid_word);
    for (int w = 0; w < 5; w++)
      command_write({chain, state, 4'(w)}, set[32*w +: 32]);
    command_write({chain, state, 4'd15}, valid_word);
  endtask

  task automatic write_state(input bit chain, input logic [3:0] state);
    @(negedge clk_core);
    state_write[chain] = 1'b1;
    state_wdata        = state;
    @(negedge clk_core);
    state_write = '0;
  endtask

  task automatic wait_load(input bit chain, input int count_before, input string what);
    int timeout = 0;
    while (loads[chain] == count_before && timeout < 200) begin
      @(posedge clk_conv);
      timeout++;
    end
    check(loads[chain] > count_before, {what, ": no load"});
    repeat (20) @(posedge clk_conv);
  endtask

  function automatic logic [159:0] random_set();
    logic [159:0] set;
    for (int k = 0; k < 5; k++)
      set[32*k +: 32] = $urandom;
    return set;
  endfunction

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    logic [159:0] set_a;
    logic [159:0] set_b;
    logic [159:0] set_c;
    logic [159:0] set_d;
    logic [31:0]  value;
    int           count_before;
    int           other_before;
    int           loader_cycles;
    int           wait_cycles;

    loads[0] = 0;
    loads[1] = 0;
    repeat (40) @(negedge clk_conv);
    rst_core_n = 1'b1;
    rst_conv_n = 1'b1;
    repeat (4) @(negedge clk_core);
    check(loader_idle && load_expected == 2'b00, "idle after reset");

    // State write loads a signed entry
    set_a = random_set();
    write_entry(1'b0, 4'd3, set_a, 32'hC0EF_0005);
    count_before = loads[0];
    write_state(1'b0, 4'd3);
    wait_load(1'b0, count_before, "state write");
    check(taken[0] == {4'd3, 8'd5, set_a}, "loaded set, version and state");
    check(state_valid == 2'b01 && chain_state[0] == 4'd3, "state registers");
    check(load_expected == 2'b01, "load expected follows state valid");

    // Entry without signature gives the zero set
    write_entry(1'b1, 4'd7, random_set(), 32'hC0EE_0009);
    count_before = loads[1];
    write_state(1'b1, 4'd7);
    wait_load(1'b1, count_before, "unsigned entry");
    check(taken[1] == {4'd7, 8'd0, 160'd0}, "unsigned entry loads zero");

    // Valid word of the current entry requests a load
    set_b = random_set();
    for (int w = 0; w < 5; w++)
      command_write({1'b1, 4'd7, 4'(w)}, set_b[32*w +: 32]);
    count_before = loads[1];
    command_write({1'b1, 4'd7, 4'd15}, 32'hC0EF_0011);
    wait_load(1'b1, count_before, "valid word write");
    check(taken[1] == {4'd7, 8'h11, set_b}, "reloaded after valid word");

    // The previous bit selects words 5 to 9
    set_c = random_set();
    for (int w = 0; w < 5; w++)
      command_write({1'b1, 4'd7, 4'(w + 5)}, set_c[32*w +: 32]);
    count_before = loads[1];
    command_write({1'b1, 4'd7, 4'd15}, 32'hC0EF_0110);
    wait_load(1'b1, count_before, "previous set");
    check(taken[1] == {4'd7, 8'h10, set_c}, "previous set and its version");
    set_d = random_set();
    for (int w = 0; w < 5; w++)
      command_write({1'b1, 4'd7, 4'(w)}, set_d[32*w +: 32]);
    count_before = loads[1];
    command_write({1'b1, 4'd7, 4'd15}, 32'hC0EF_0011);
    wait_load(1'b1, count_before, "current set");
    check(taken[1] == {4'd7, 8'h11, set_d}, "current set after previous");

    // A valid word of another entry loads nothing
    count_before = loads[1];
    command_write({1'b1, 4'd6, 4'd15}, 32'hC0EF_0001);
    repeat (60) @(posedge clk_conv);
    check(loads[1] == count_before, "other entry loaded");

    // Engine count_before command in the same cycle
    @(negedge clk_core);
    eng_req       = 1'b1;
    eng_we        = 1'b0;
    eng_addr      = {1'b0, 4'd3, 4'd0};
    cmd_coef_req  = 1'b1;
    cmd_coef_we   = 1'b0;
    cmd_coef_addr = {1'b0, 4'd3, 4'd1};
    #0.1;
    check(eng_gnt && !cmd_coef_gnt, "engine first");
    @(negedge clk_core);
    eng_req = 1'b0;
    #0.1;
    check(cmd_coef_gnt, "command after engine");
    @(negedge clk_core);
    check(eng_rdata == set_a[31:0], "engine read data");
    cmd_coef_req = 1'b0;
    @(negedge clk_core);
    check(cmd_coef_rdata == set_a[63:32], "command read data");

    // Loader before engine: eight reads in a row
    count_before = loads[0];
    write_state(1'b0, 4'd3);
    @(negedge clk_core);
    eng_req  = 1'b1;
    eng_we   = 1'b0;
    eng_addr = {1'b1, 4'd7, 4'd0};
    loader_cycles = 0;
    for (int t = 0; t < 12; t++) begin
      #0.1;
      if (!loader_idle && coef_men[0]) begin
        loader_cycles++;
        check(!eng_gnt, "engine granted over the loader");
      end
      @(negedge clk_core);
    end
    eng_req = 1'b0;
    check(loader_cycles == 8, $sformatf("loader made %0d reads", loader_cycles));
    wait_load(1'b0, count_before, "loader over engine");

    // Entry lock holds commands to that entry only
    @(negedge clk_core);
    eng_lock = 1'b1;
    eng_addr = {1'b0, 4'd3, 4'd5};
    cmd_coef_req  = 1'b1;
    cmd_coef_we   = 1'b0;
    cmd_coef_addr = {1'b0, 4'd3, 4'd2};
    repeat (5) begin
      #0.1;
      check(!cmd_coef_gnt, "locked entry granted");
      @(negedge clk_core);
    end
    cmd_coef_addr = {1'b0, 4'd4, 4'd2};
    #0.1;
    check(cmd_coef_gnt, "other entry blocked by lock");
    @(negedge clk_core);
    cmd_coef_addr = {1'b0, 4'd3, 4'd2};
    #0.1;
    check(!cmd_coef_gnt, "locked entry granted");

    // Loader waits for the lock, reads the finished set
    set_b = random_set();
    count_before = loads[0];
    write_state(1'b0, 4'd3);
    for (int w = 0; w < 5; w++) begin
      @(negedge clk_core);
      eng_req   = 1'b1;
      eng_we    = 1'b1;
      eng_addr  = {1'b0, 4'd3, 4'(w)};
      eng_wdata = set_b[32*w +: 32];
      @(negedge clk_core);
      eng_req = 1'b0;
      repeat (3) @(negedge clk_core);
    end
    check(loads[0] == count_before && loader_idle, "loader ran during lock");
    @(negedge clk_core);
    eng_req   = 1'b1;
    eng_addr  = {1'b0, 4'd3, 4'd15};
    eng_wdata = 32'hC0EF_0006;
    @(negedge clk_core);
    eng_req  = 1'b0;
    eng_we   = 1'b0;
    eng_lock = 1'b0;
    #0.1;
    check(cmd_coef_gnt, "command after lock");
    @(negedge clk_core);
    cmd_coef_req = 1'b0;
    wait_load(1'b0, count_before, "after lock");
    check(taken[0] == {4'd3, 8'd6, set_b}, "whole new set after lock");

    // An open packet keeps its entry from the engine
    @(negedge clk_core);
    cmd_coef_open = 1'b1;
    cmd_coef_req  = 1'b1;
    cmd_coef_we   = 1'b0;
    cmd_coef_addr = {1'b0, 4'd5, 4'd0};
    #0.1;
    check(cmd_coef_gnt, "first word of the packet");
    @(negedge clk_core);
    cmd_coef_req = 1'b0;
    eng_req      = 1'b1;
    eng_lock     = 1'b1;
    eng_we       = 1'b0;
    eng_addr     = {1'b0, 4'd5, 4'd15};
    repeat (4) begin
      #0.1;
      check(!eng_gnt, "engine took an entry that a packet holds");
      @(negedge clk_core);
    end
    cmd_coef_req  = 1'b1;
    cmd_coef_addr = {1'b0, 4'd5, 4'd15};
    #0.1;
    check(cmd_coef_gnt && !eng_gnt, "packet word under the engine lock");
    @(negedge clk_core);
    cmd_coef_req = 1'b0;
    eng_addr     = {1'b0, 4'd6, 4'd15};
    #0.1;
    check(eng_gnt, "engine held on another entry");
    @(negedge clk_core);
    eng_addr = {1'b0, 4'd5, 4'd15};
    #0.1;
    check(!eng_gnt, "engine took an entry that a packet holds");

    // The packet moves on and the engine takes the entry
    cmd_coef_req  = 1'b1;
    cmd_coef_addr = {1'b0, 4'd6, 4'd0};
    #0.1;
    check(cmd_coef_gnt && !eng_gnt, "next entry of the packet");
    @(negedge clk_core);
    cmd_coef_req = 1'b0;
    #0.1;
    check(eng_gnt, "engine after the packet moved on");
    @(negedge clk_core);
    cmd_coef_open = 1'b0;
    eng_req       = 1'b0;
    eng_lock      = 1'b0;

    // Converter reset: wait request and reload at its end
    @(negedge clk_conv);
    rst_conv_n = 1'b0;
    repeat (3) @(negedge clk_core);
    conv_in_reset = 1'b1;
    repeat (32) @(negedge clk_conv);
    count_before = loads[0];
    other_before = loads[1];
    rst_conv_n = 1'b1;
    check(load_expected == 2'b11, "both chains expect a load");
    repeat (3) @(negedge clk_core);
    conv_in_reset = 1'b0;
    wait_cycles = 0;
    while (loads[0] == count_before && wait_cycles < 200) begin
      @(posedge clk_conv);
      wait_cycles++;
    end
    check(wait_cycles < 100, $sformatf("load after converter reset in %0d cycles", wait_cycles));
    repeat (60) @(posedge clk_conv);
    check(loads[1] > other_before, "chain 1 reloaded after converter reset");
    check(taken[0] == {4'd3, 8'd6, set_b}, "chain 0 set after converter reset");

    // Hold during BIST, reload after it
    @(negedge clk_core);
    loader_hold = 1'b1;
    count_before = loads[0];
    write_state(1'b0, 4'd3);
    repeat (60) @(posedge clk_conv);
    check(loads[0] == count_before, "load during hold");
    loader_hold = 1'b0;
    @(negedge clk_core);
    bist_finished = 1'b1;
    @(negedge clk_core);
    bist_finished = 1'b0;
    wait_load(1'b0, count_before, "after BIST");

    // Core reset clears state valid and stops transfers
    count_before = loads[1];
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_in_reset_conv = 1'b1;
    repeat (32) @(negedge clk_conv);
    check(state_valid == 2'b00, "state valid cleared");
    check(load_expected == 2'b00, "no load expected in core reset");
    rst_core_n = 1'b1;
    core_in_reset_conv = 1'b0;
    @(negedge clk_core);
    command_read({1'b0, 4'd3, 4'd0}, value);
    check(value == set_b[31:0], "table kept over core reset");
    repeat (60) @(posedge clk_conv);
    check(loads[1] == count_before, "load without state");

    $display("coef_manager: %0d loads, %0d errors", loads[0] + loads[1], errors);
    if (errors == 0)
      $display("PASS tb_coef_manager");
    else
      $display("FAIL tb_coef_manager");
    $finish;
  end

endmodule
