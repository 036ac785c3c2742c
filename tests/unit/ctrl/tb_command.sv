// ============================================================================
// tb_command.sv    Command packets, registers, table ports and events
// ============================================================================

`timescale 1ns / 1ps

module tb_command;

  logic              clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              cmd_valid = 1'b0;
  logic [31:0]       cmd_data = '0;
  logic              cmd_last = 1'b0;
  logic              cmd_ready;
  logic              rsp_valid;
  logic [31:0]       rsp_data;
  logic              rsp_last;
  logic              rsp_ready = 1'b1;
  logic              cfg_engine;
  logic              cfg_capture;
  logic              cfg_alternate;
  logic              cfg_chain;
  logic [3:0][31:0]  align_cfg;
  logic [7:0][31:0]  solve_cfg;
  logic [1:0]        state_write;
  logic [3:0]        state_wdata;
  logic [1:0][3:0]   chain_state = '0;
  logic [1:0]        state_valid = '0;
  logic              engine_busy = 1'b0;
  logic              capture_running = 1'b0;
  logic              conv_in_reset = 1'b0;
  logic              bist_start;
  logic              bist_pending = 1'b0;
  logic              bist_running = 1'b0;
  logic              bist_done = 1'b0;
  logic              bist_fail = 1'b0;
  logic [13:0]       bist_result = '0;
  logic              bist_finished = 1'b0;
  logic              access_hold = 1'b0;
  logic              blk_taken = 1'b0;
  logic              blk_discard = 1'b0;
  logic [2:0]        blk_discard_code = '0;
  logic              blk_chain = 1'b0;
  logic [3:0]        blk_state = '0;
  logic [7:0]        blk_version = '0;
  logic [5:0]        blk_delay = '0;
  logic [15:0]       blk_mu = '0;
  logic              res_valid = 1'b0;
  logic [2:0]        res_code = '0;
  logic              res_chain = 1'b0;
  logic [3:0]        res_state = '0;
  logic [7:0]        res_version = '0;
  logic [1:0]        early_toggle = '0;
  logic              cmd_coef_req;
  logic              cmd_coef_we;
  logic [8:0]        cmd_coef_addr;
  logic [31:0]       cmd_coef_wdata;
  logic [31:0]       cmd_coef_rdata;
  logic              cmd_coef_gnt;
  logic              cmd_coef_open;
  logic              cmd_stat_req;
  logic              cmd_stat_we;
  logic [9:0]        cmd_stat_addr;
  logic [47:0]       cmd_stat_wdata;
  logic [47:0]       cmd_stat_rdata;
  logic              cmd_stat_gnt;

  logic              scan_en = 1'b0;

  iqc_command #(.LAGS(8)) dut (.*);

  always #3.6 clk = !clk;

  int errors = 0;

  logic [127:0] align_reset = iqc_align_pkg::ALIGN_CFG_RESET;
  logic [255:0] solve_reset = iqc_solve_pkg::SOLVE_CFG_RESET;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Table models with random grant delay
  // --------------------------------------------------------------------------

  logic [31:0] coef [512];
  logic [47:0] stat [1024];
  logic        coef_busy;
  logic        stat_busy;

  always @(negedge clk) begin
    coef_busy <= ($urandom_range(0, 3) == 0);
    stat_busy <= ($urandom_range(0, 3) == 0);
  end

  assign cmd_coef_gnt = cmd_coef_req && !coef_busy;
  assign cmd_stat_gnt = cmd_stat_req && !stat_busy;

  // Table read data arrives two cycles after the grant, as from the read
  // registers beside the macros.
  logic [31:0] coef_read;

  always @(posedge clk) begin
    cmd_coef_rdata <= coef_read;
    if (cmd_coef_gnt) begin
      if (cmd_coef_we)
        coef[cmd_coef_addr] <= cmd_coef_wdata;
      else
        coef_read <= coef[cmd_coef_addr];
    end else begin
      coef_read <= 32'hDEAD_BEEF;
    end
    if (cmd_stat_gnt) begin
      if (cmd_stat_we)
        stat[cmd_stat_addr] <= cmd_stat_wdata;
      else
        cmd_stat_rdata <= stat[cmd_stat_addr];
    end else begin
      cmd_stat_rdata <= 48'hDEAD_BEEF_DEAD;
    end
  end

  always @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (state_write[c]) begin
        chain_state[c] <= state_wdata;
        state_valid[c] <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return link monitor
  // --------------------------------------------------------------------------

  logic [32:0] received [$];
  logic [31:0] events [$];
  bit          random_ready = 1'b1;
  bit          in_packet = 1'b0;

  always @(negedge clk) begin
    if (random_ready)
      rsp_ready <= ($urandom_range(0, 2) != 0);
  end

  always @(posedge clk) begin
    if (rst_n && rsp_valid && rsp_ready) begin
      if (!in_packet && rsp_data[31:28] == 4'd14) begin
        check(rsp_last, "event word without rsp_last");
        events.push_back(rsp_data);
      end else begin
        received.push_back({rsp_last, rsp_data});
        in_packet = !rsp_last;
      end
    end
  end

  logic [31:0] held_data;
  logic        held_last;
  logic        held_valid;

  always @(posedge clk) begin
    if (rst_n && held_valid && !(rsp_valid && held_data == rsp_data && held_last == rsp_last))
      check(1'b0, "return word changed before it was accepted");
    held_valid <= rsp_valid && !rsp_ready;
    held_data  <= rsp_data;
    held_last  <= rsp_last;
  end

  // --------------------------------------------------------------------------
  // Packet tasks
  // --------------------------------------------------------------------------

  // cmd_ready depends on registers only, so its value at the falling edge
  // holds for the next rising edge.
  task automatic send_word(input logic [31:0] word, input bit last);
    bit taken;
    taken = 1'b0;
    while (!taken) begin
      @(negedge clk);
      cmd_valid = 1'b1;
      cmd_data  = word;
      cmd_last  = last;
      taken     = cmd_ready;
    end
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_last  = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [3:0] op, input logic [3:0] tag,
                                         input logic [7:0] count, input logic [15:0] address);
    return {op, tag, count, address};
  endfunction

  task automatic wait_words(input int number);
    int timeout = 0;
    while (received.size() < number && timeout < 5000) begin
      @(posedge clk);
      timeout++;
    end
    check(received.size() >= number, "response timed out");
  endtask

  task automatic write_packet(input logic [15:0] address, input logic [31:0] data [$],
                              input int count, input logic [7:0] status);
    logic [32:0] word;
    send_word(header(4'd1, 4'd5, 8'(count - 1), address), 1'b0);
    for (int k = 0; k < data.size(); k++)
      send_word(data[k], k == data.size() - 1);
    wait_words(1);
    word = received.pop_front();
    check(word == {1'b1, 4'd1, 4'd5, status, address},
          $sformatf("write %h response %h", address, word));
  endtask

  task automatic read_packet(input logic [15:0] address, input int count,
                             input logic [7:0] status, output logic [31:0] data [$]);
    logic [32:0] word;
    send_word(header(4'd2, 4'd9, 8'(count - 1), address), 1'b1);
    wait_words(count + 1);
    word = received.pop_front();
    check(word == {1'b0, 4'd2, 4'd9, status, address},
          $sformatf("read %h header %h", address, word));
    data = {};
    for (int k = 0; k < count; k++) begin
      word = received.pop_front();
      check(word[32] == (k == count - 1), "read rsp_last position");
      data.push_back(word[31:0]);
    end
  endtask

  task automatic read_one(input logic [15:0] address, output logic [31:0] value);
    logic [31:0] data [$];
    read_packet(address, 1, 8'd0, data);
    value = data[0];
  endtask

  // --------------------------------------------------------------------------
  // Block results and early valids
  // --------------------------------------------------------------------------

  task automatic file_result(input logic [2:0] code);
    @(negedge clk);
    blk_taken = 1'b1;
    @(negedge clk);
    blk_taken = 1'b0;
    res_valid = 1'b1;
    res_code  = code;
    @(negedge clk);
    res_valid = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  task automatic file_discard(input logic [2:0] code);
    @(negedge clk);
    blk_discard      = 1'b1;
    blk_discard_code = code;
    @(negedge clk);
    blk_discard = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  function automatic int early_events(input int chain);
    int count = 0;
    foreach (events[k])
      if (events[k] == (32'hE300_0000 | 32'(chain)))
        count++;
    return count;
  endfunction

  int clear_hits = 0;

  always @(posedge clk) begin
    if (rst_n && dut.register_write && dut.register_index == 5'h06 && dut.early_hit[0])
      clear_hits++;
  end

  // --------------------------------------------------------------------------
  // Tests
  // --------------------------------------------------------------------------

  initial begin
    logic [31:0] value;
    logic [31:0] data [$];
    logic [31:0] words [$];
    logic [32:0] word;

    repeat (5) @(posedge clk);
    check(!cmd_ready, "cmd_ready high in reset");
    @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check(cmd_ready, "cmd_ready low after reset");

    // Identification and capability
    read_one(16'h000, value);
    check(value == 32'h4951_4301, $sformatf("ID %h", value));
    read_one(16'h001, value);
    check(value == 32'h000E_0808, $sformatf("CAP %h", value));
    read_one(16'h007, value);
    check(value == 32'h7, $sformatf("EVT_MASK reset %h", value));
    read_one(16'h010, value);
    check(value == align_reset[31:0], "ALIGN_CFG0 reset");
    read_one(16'h014, value);
    check(value == solve_reset[31:0], $sformatf("SOLVE_CFG0 reset %h", value));

    // Control and state registers
    write_packet(16'h002, '{32'hF}, 1, 8'd0);
    check(cfg_engine && cfg_capture && cfg_alternate && cfg_chain, "CTRL bits");
    write_packet(16'h003, '{32'h5, 32'hA}, 2, 8'd0);
    read_packet(16'h003, 2, 8'd0, data);
    check(data[0] == 32'h105 && data[1] == 32'h10A, $sformatf("STATE %h %h", data[0], data[1]));
    // Settings keep their defined fields only
    for (int k = 0; k < 4; k++)
      check(align_cfg[k] == align_reset[32*k +: 32], $sformatf("ALIGN_CFG%0d reset", k));
    for (int k = 0; k < 8; k++)
      check(solve_cfg[k] == solve_reset[32*k +: 32], $sformatf("SOLVE_CFG%0d reset", k));
    write_packet(16'h010, '{32'hFFFF_FFFF, 32'h1111_2222, 32'h3333_4444, 32'hFFFF_FFFF}, 4, 8'd0);
    check(align_cfg[0] == 32'h003F_003F && align_cfg[1] == 32'h0011_0022 &&
          align_cfg[2] == 32'h0000_0044 && align_cfg[3] == 32'h8000_FFFF, "ALIGN_CFG write");
    read_packet(16'h010, 4, 8'd0, data);
    check(data[0] == 32'h003F_003F && data[1] == 32'h0011_0022 && data[2] == 32'h0000_0044 &&
          data[3] == 32'h8000_FFFF, $sformatf("ALIGN_CFG read %h %h %h %h", data[0], data[1],
                                              data[2], data[3]));
    write_packet(16'h014, '{32'h89AB_CDEF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
                            32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h5555_6666}, 8, 8'd0);
    check(solve_cfg[0] == 32'h89AB_CDEF && solve_cfg[1] == 32'h7 && solve_cfg[2] == 32'hF &&
          solve_cfg[3] == 32'hF && solve_cfg[4] == 32'hF && solve_cfg[5] == 32'h7 &&
          solve_cfg[6] == 32'h0 && solve_cfg[7] == 32'h0, "SOLVE_CFG write");
    read_packet(16'h014, 8, 8'd0, data);
    check(data[0] == 32'h89AB_CDEF && data[1] == 32'h7 && data[5] == 32'h7 && data[6] == 32'h0 &&
          data[7] == 32'h0, $sformatf("SOLVE_CFG read %h %h %h %h", data[0], data[1], data[6],
                                      data[7]));

    // Coefficient table block
    words = {};
    for (int k = 0; k < 16; k++)
      words.push_back($urandom);
    write_packet(16'h1130, words, 16, 8'd0);
    read_packet(16'h1130, 16, 8'd0, data);
    for (int k = 0; k < 16; k++)
      check(data[k] == words[k], $sformatf("COEF word %0d %h", k, data[k]));
    check(coef[9'h130] == words[0], "COEF address");

    // Statistics bins, both halves
    write_packet(16'h2046, '{32'h89AB_CDEF, 32'h0000_8123, 32'h1234_5678}, 3, 8'd0);
    check(stat[10'h023] == 48'h8123_89AB_CDEF, $sformatf("bin 0x23 %h", stat[10'h023]));
    stat[10'h024] = 48'h1111_2222_3333;
    write_packet(16'h2048, '{32'h0000_5555}, 1, 8'd0);
    check(stat[10'h024] == 48'h1111_2222_3333, "even half alone writes nothing");
    write_packet(16'h2049, '{32'h0000_7777}, 1, 8'd0);
    check(stat[10'h024] == 48'h7777_0000_0000, $sformatf("odd alone %h", stat[10'h024]));
    read_packet(16'h2046, 2, 8'd0, data);
    check(data[0] == 32'h89AB_CDEF && data[1] == 32'hFFFF_8123,
          $sformatf("bin read %h %h", data[0], data[1]));
    stat[10'h023] = 48'h0001_0000_0002;
    read_packet(16'h2047, 1, 8'd0, data);
    check(data[0] == 32'h0000_0001, $sformatf("odd read alone %h", data[0]));
    read_packet(16'h27FE, 2, 8'd0, data);

    // Unmapped and read-only addresses
    read_packet(16'h00B, 4, 8'd1, data);
    check(data[0] == 32'h0 && data[2] == 32'h0 && data[3] == 32'h0, "unmapped words read zero");
    write_packet(16'h000, '{32'h1}, 1, 8'd1);
    write_packet(16'h3000, '{32'h1}, 1, 8'd1);

    // Length errors
    coef[9'h040] = 32'h0;
    coef[9'h041] = 32'h0;
    write_packet(16'h1040, '{32'hAAAA_0001}, 3, 8'd2);
    check(coef[9'h040] == 32'hAAAA_0001 && coef[9'h041] == 32'h0, "short write");
    write_packet(16'h1042, '{32'hBBBB_0001, 32'hBBBB_0002, 32'hBBBB_0003}, 1, 8'd2);
    check(coef[9'h042] == 32'hBBBB_0001 && coef[9'h043] != 32'hBBBB_0002, "long write");
    send_word(header(4'd1, 4'd3, 8'd0, 16'h002), 1'b1);
    wait_words(1);
    word = received.pop_front();
    check(word == {1'b1, 4'd1, 4'd3, 8'd2, 16'h002}, $sformatf("empty write %h", word));

    // Rejected op
    send_word(header(4'd7, 4'd6, 8'd0, 16'h1234), 1'b0);
    send_word(32'h1, 1'b0);
    send_word(32'h2, 1'b1);
    wait_words(1);
    word = received.pop_front();
    check(word == {1'b1, 4'd15, 4'd6, 8'd3, 16'h1234}, $sformatf("bad op %h", word));

    // Early valid events, first since clear only
    events.delete();
    early_toggle[1] = 1'b1;
    repeat (20) @(posedge clk);
    early_toggle[1] = 1'b0;
    repeat (20) @(posedge clk);
    check(events.size() == 1 && events[0] == 32'hE300_0001, "early event chain 1");
    read_one(16'h006, value);
    check(value == 32'h2, $sformatf("ERRORS %h", value));
    write_packet(16'h006, '{32'h2}, 1, 8'd0);
    read_one(16'h006, value);
    check(value == 32'h0, "ERRORS cleared");
    early_toggle[0] = 1'b1;
    repeat (20) @(posedge clk);
    check(events.size() == 2 && events[1] == 32'hE300_0000, $sformatf("early event chain 0, %0d events", events.size()));

    // Toggle during converter reset is ignored
    conv_in_reset = 1'b1;
    early_toggle[0] = 1'b0;
    repeat (20) @(posedge clk);
    conv_in_reset = 1'b0;
    write_packet(16'h006, '{32'h7}, 1, 8'd0);
    repeat (4) @(posedge clk);
    check(events.size() == 2, "toggle in converter reset");

    // Block results
    blk_delay = 6'd37;
    blk_mu    = 16'hF123;
    @(negedge clk);
    blk_taken = 1'b1;
    @(negedge clk);
    blk_taken   = 1'b0;
    blk_delay   = 6'd0;
    blk_mu      = 16'h0;
    res_valid   = 1'b1;
    res_code    = 3'd0;
    res_chain   = 1'b1;
    res_state   = 4'd9;
    res_version = 8'h42;
    blk_discard = 1'b1;
    blk_discard_code = 3'd2;
    blk_chain   = 1'b0;
    blk_state   = 4'd3;
    blk_version = 8'h17;
    blk_delay   = 6'd5;
    blk_mu      = 16'h0100;
    @(negedge clk);
    res_valid   = 1'b0;
    blk_discard = 1'b0;
    repeat (10) @(posedge clk);
    check(events.size() == 4, $sformatf("block events %0d", events.size()));
    if (events.size() == 4) begin
      check(events[2] == {4'd14, 4'd1, 1'b0, 4'd3, 3'd2, 8'h17, 2'd0, 6'd5},
            $sformatf("discard event %h", events[2]));
      check(events[3] == {4'd14, 4'd1, 1'b1, 4'd9, 3'd0, 8'h42, 2'd0, 6'd37},
            $sformatf("result event %h", events[3]));
    end
    read_one(16'h00A, value);
    check(value == 32'h0001_0001, $sformatf("BLOCKS %h", value));
    read_one(16'h00C, value);
    check(value == {16'hF123, 2'd0, 6'd37, 4'd9, 1'b1, 3'd0}, $sformatf("LAST_RESULT %h", value));

    // BIST start, result and event
    write_packet(16'h008, '{32'h1}, 1, 8'd0);
    bist_result = 14'h0204;
    bist_fail   = 1'b1;
    bist_done   = 1'b1;
    @(negedge clk);
    bist_finished = 1'b1;
    @(negedge clk);
    bist_finished = 1'b0;
    repeat (6) @(posedge clk);
    check(events.size() == 5 && events[4] == 32'hE200_4204, "BIST event");
    read_one(16'h009, value);
    check(value == 32'h0003_0204, $sformatf("BIST_RESULT %h", value));

    // Queue overflow while the return link is held off
    random_ready = 1'b0;
    @(negedge clk);
    rsp_ready = 1'b0;
    for (int k = 0; k < 11; k++) begin
      @(negedge clk);
      bist_finished = 1'b1;
      @(negedge clk);
      bist_finished = 1'b0;
    end
    repeat (4) @(posedge clk);
    random_ready = 1'b1;
    repeat (40) @(posedge clk);
    // Interface specification, section 4 (events): the queue holds 8 and
    // the return link's output and skid registers two more, so 10 of the
    // 11 events are kept and one is dropped.
    check(events.size() == 15, $sformatf("queued events %0d", events.size()));
    read_one(16'h00B, value);
    check(value == 32'd1, $sformatf("EVT_DROPPED %0d", value));
    read_one(16'h006, value);
    check(value[2], "ERRORS event dropped");

    // A response is never split by events
    events.delete();
    fork
      read_packet(16'h1130, 16, 8'd0, data);
      begin
        for (int k = 0; k < 6; k++) begin
          @(negedge clk);
          bist_finished = 1'b1;
          @(negedge clk);
          bist_finished = 1'b0;
        end
      end
    join
    repeat (30) @(posedge clk);
    check(events.size() == 6, $sformatf("events around a read %0d", events.size()));

    // Table access waits for BIST
    access_hold = 1'b1;
    send_word(header(4'd2, 4'd1, 8'd0, 16'h1130), 1'b1);
    repeat (20) @(posedge clk);
    check(received.size() <= 1, "table read during BIST");
    access_hold = 1'b0;
    wait_words(2);
    word = received.pop_front();
    word = received.pop_front();
    check(word[31:0] == words[0], "table read after BIST");

    // Reset drops a packet in progress
    send_word(header(4'd1, 4'd2, 8'd3, 16'h1000), 1'b0);
    send_word(32'h1, 1'b0);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    read_one(16'h000, value);
    check(value == 32'h4951_4301, "first packet after reset");

    // Results 1 and 2 count as discarded whichever unit files them
    events.delete();
    read_one(16'h00A, value);
    check(value == 32'h0, $sformatf("BLOCKS after reset %h", value));
    file_result(3'd1);
    file_result(3'd3);
    file_result(3'd0);
    file_discard(3'd1);
    file_discard(3'd2);
    repeat (10) @(posedge clk);
    read_one(16'h00A, value);
    check(value == 32'h0003_0001, $sformatf("BLOCKS %h after results 1, 3, 0 and discards 1, 2",
                                            value));
    check(events.size() == 5, $sformatf("%0d block events for 5 results", events.size()));
    if (events.size() == 5) begin
      check(events[0][18:16] == 3'd1 && events[1][18:16] == 3'd3 && events[2][18:16] == 3'd0
            && events[3][18:16] == 3'd1 && events[4][18:16] == 3'd2, "block event results");
    end

    // An ERRORS clear and an early valid at every offset around each other.
    // The clear is taken first in a shared cycle, so the bit is set exactly
    // when an EARLY event was sent after the clear.
    for (int offset = 0; offset < 12; offset++) begin
      int sent;
      read_one(16'h006, value);
      if (!value[0]) begin
        early_toggle[0] = !early_toggle[0];
        repeat (20) @(posedge clk);
      end
      sent = early_events(0);
      fork
        write_packet(16'h006, '{32'h1}, 1, 8'd0);
        begin
          repeat (offset) @(negedge clk);
          early_toggle[0] = !early_toggle[0];
        end
      join
      repeat (20) @(posedge clk);
      read_one(16'h006, value);
      check(early_events(0) - sent <= 1 && value[0] == (early_events(0) - sent == 1),
            $sformatf("offset %0d: ERRORS[0] %0d with %0d EARLY events after the clear",
                      offset, value[0], early_events(0) - sent));
    end
    check(clear_hits > 0, "no early valid in the cycle of an ERRORS clear");
    $display("command: early valid in the cycle of an ERRORS clear %0d times", clear_hits);

    repeat (10) @(posedge clk);
    $display("command: %0d errors", errors);
    if (errors == 0)
      $display("PASS tb_command");
    else
      $display("FAIL tb_command");
    $finish;
  end

endmodule
