// ============================================================================
// tb_stat_store.sv    Unit bench of the stat store and solver
// ============================================================================

`timescale 1ns/1ps

module tb_stat_store;

  import iqc_solve_pkg::*;

  localparam int RECORD    = 139;
  localparam int MAX_CASES = 1024;

  // table writes of a set: target, old set, mark, new set, valid word
  localparam int WRITES_IN_SET = 17;

  // record layout, in 48-bit words
  localparam int H_CHAIN     = 0;
  localparam int H_STATE     = 1;
  localparam int H_VERSION   = 2;
  localparam int H_CODE      = 3;
  localparam int H_RESULT    = 4;
  localparam int O_CFG       = 5;
  localparam int O_BLOCK     = 13;
  localparam int O_BINS      = 43;
  localparam int O_ENTRY     = 75;
  localparam int O_BINS_OUT  = 91;
  localparam int O_ENTRY_OUT = 123;

  // --------------------------------------------------------------------------
  // Clock, reset, DUT
  // --------------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.636 clk = !clk;

  logic [7:0][31:0] solve_cfg;
  logic             blk_valid;
  logic             blk_chain;
  logic [3:0]       blk_state;
  logic [7:0]       blk_version;
  logic [4:0]       blk_sum_sel;
  logic [47:0]      blk_sum_data;
  logic             blk_taken;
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
  logic             cmd_stat_req;
  logic             cmd_stat_we;
  logic [9:0]       cmd_stat_addr;
  logic [47:0]      cmd_stat_wdata;
  logic [47:0]      cmd_stat_rdata;
  logic             cmd_stat_gnt;
  logic             solve_idle;
  logic [3:0][47:0] stat_read_data;

  iqc_stat_store dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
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
    .bist_clk       (clk),
    .bist_en        (4'd0),
    .bist_men       (4'd0),
    .bist_wen       (4'd0),
    .bist_addr      ('0),
    .bist_din       ('0),
    .stat_read_data (stat_read_data)
  );

  // --------------------------------------------------------------------------
  // Vectors
  // --------------------------------------------------------------------------

  logic [47:0] vectors [MAX_CASES * RECORD];
  int          case_count;
  int          base;
  logic [47:0] block_words [30];

  function automatic logic [47:0] field(int offset);
    return vectors[base + offset];
  endfunction

  // Block sums are read combinationally, as from the reader.
  assign blk_sum_data = (blk_sum_sel < 5'd30) ? block_words[blk_sum_sel] : 48'd0;

  // --------------------------------------------------------------------------
  // Coefficient table with a busy arbiter
  // --------------------------------------------------------------------------

  logic [31:0] table_mem [512];
  logic [8:0]  read_addr;
  logic        table_busy;
  int          writes_in_entry;
  logic        lock_broken;

  int busy_percent;

  always_ff @(posedge clk) begin
    table_busy <= ($urandom_range(0, 99) < busy_percent);
    if (eng_req && eng_gnt) begin
      if (eng_we)
        table_mem[eng_addr] <= eng_wdata;
      read_addr <= eng_addr;
    end
  end

  // Read data is registered beside the macro, so it is valid exactly in the
  // second cycle after the grant and is scrambled in every other cycle.
  logic        read_granted;
  logic        read_valid;
  logic [31:0] read_word;

  always_ff @(posedge clk) begin
    read_granted <= eng_req && eng_gnt && !eng_we;
    read_valid   <= read_granted;
    read_word    <= table_mem[read_addr];
  end

  assign eng_gnt   = eng_req && !table_busy;
  assign eng_rdata = read_valid ? read_word : 32'hA5A5_5A5A;

  int table_writes;

  // every write of an entry happens with the lock held since the first one
  always_ff @(posedge clk) begin
    if (eng_req && eng_gnt && eng_we) begin
      table_writes <= table_writes + 1;
      writes_in_entry <= writes_in_entry + 1;
      if (!eng_lock)
        lock_broken <= 1'b1;
    end
    if (writes_in_entry > 0 && !eng_lock)
      writes_in_entry <= 0;
  end

  // --------------------------------------------------------------------------
  // Command port
  // --------------------------------------------------------------------------

  task automatic stat_access(input logic write, input logic [9:0] addr,
                             input logic [47:0] wdata, output logic [47:0] rdata);
    cmd_stat_req   <= 1'b1;
    cmd_stat_we    <= write;
    cmd_stat_addr  <= addr;
    cmd_stat_wdata <= wdata;
    do @(posedge clk); while (!cmd_stat_gnt);
    cmd_stat_req <= 1'b0;
    #1;
    rdata = cmd_stat_rdata;
  endtask

  // shadow of the bins of other states, written by the background traffic
  logic [47:0] shadow [1024];
  logic        shadow_valid [1024];
  int          errors;
  int          background_checks;

  logic stop;

  task automatic background(input logic [4:0] busy_index, input int limit);
    logic [9:0]  addr;
    logic [47:0] data;
    logic [47:0] unused;
    int          count;
    count = 0;
    while (!stop && (limit < 0 || count < limit)) begin
      count++;
      addr = 10'($urandom_range(0, 1023));
      if (addr[9:5] == busy_index)
        addr[9] = !addr[9];
      if ($urandom_range(0, 1) == 0 || !shadow_valid[addr]) begin
        data = {$urandom, $urandom};
        stat_access(1'b1, addr, data, unused);
        shadow[addr]       = data;
        shadow_valid[addr] = 1'b1;
      end else begin
        stat_access(1'b0, addr, 48'd0, data);
        background_checks++;
        if (data !== shadow[addr]) begin
          $display("ERROR background read %h: %h, expected %h", addr, data, shadow[addr]);
          errors++;
        end
      end
      repeat ($urandom_range(0, 6)) @(posedge clk);
    end
  endtask

  // --------------------------------------------------------------------------
  // Instruction trace
  // --------------------------------------------------------------------------

  bit trace;

  always_ff @(posedge clk)
    if (trace && dut.u_solver.phase == 2'd1 && dut.u_solver.advance)
      $display("TRACE %0d %0d %0d %h %h %0t", dut.u_solver.pc - 1, dut.u_solver.ins.op,
               dut.u_solver.rf_write, dut.u_solver.rf_data, dut.u_solver.acc, $time);

  // --------------------------------------------------------------------------
  // Cases
  // --------------------------------------------------------------------------

  int passed;
  int failed;
  int merge_cycles;
  int solve_cycles;
  int merge_max;
  int solve_max;
  int solve_min;
  int write_cycles;
  int write_max;

  always_ff @(posedge clk)
    if (dut.u_solver.phase == 2'd2)
      write_cycles <= write_cycles + 1;

  task automatic run_case(input int index);
    logic [4:0]  index5;
    logic [47:0] data;
    logic        case_failed;
    logic [47:0] early_read;
    int          early_bin;
    int          cycles;
    int          taken_at;

    base   = index * RECORD;
    write_cycles = 0;
    index5 = {1'(field(H_CHAIN)), 4'(field(H_STATE))};
    case_failed = 1'b0;
    for (int i = 0; i < 8; i++)
      solve_cfg[i] = 32'(field(O_CFG + i));
    for (int w = 0; w < 30; w++)
      block_words[w] = field(O_BLOCK + w);
    for (int w = 0; w < 16; w++)
      table_mem[{index5, 4'(w)}] = 32'(field(O_ENTRY + w));

    // bins of the state through the command port
    for (int b = 0; b < 32; b++)
      stat_access(1'b1, {index5, 5'(b)}, field(O_BINS + b), data);
    for (int i = 0; i < 32; i++)
      shadow_valid[{index5, 5'(i)}] = 1'b0;

    // block, with traffic to the other states and one read of this state
    blk_chain   <= 1'(field(H_CHAIN));
    blk_state   <= 4'(field(H_STATE));
    blk_version <= 8'(field(H_VERSION));
    blk_valid   <= 1'b1;
    stop     = 1'b0;
    cycles   = 0;
    taken_at = 0;
    early_bin = $urandom_range(0, 29);
    fork
      begin
        while (!res_valid) begin
          @(posedge clk);
          cycles++;
          if (blk_taken) begin
            blk_valid <= 1'b0;
            taken_at = cycles;
          end
        end
        stop = 1'b1;
      end
      // traffic to the other states during the merge, then a read of this
      // state, which waits for the last merge
      begin
        repeat (2) @(posedge clk);
        background(index5, $urandom_range(0, 60));
        stat_access(1'b0, {index5, 5'(early_bin)}, 48'd0, early_read);
        background(index5, -1);
      end
    join

    // result
    if (res_code !== 3'(field(H_CODE)) || res_version !== 8'(field(H_RESULT))
        || res_chain !== 1'(field(H_CHAIN)) || res_state !== 4'(field(H_STATE))) begin
      $display("ERROR case %0d: result %0d version %0d, expected %0d version %0d", index,
               res_code, res_version, field(H_CODE), field(H_RESULT));
      case_failed = 1'b1;
    end
    @(posedge clk);
    while (!solve_idle)
      @(posedge clk);

    // bins and entry
    if (early_read !== field(O_BINS_OUT + early_bin)) begin
      $display("ERROR case %0d: read of bin %0d during the merge %h, expected %h", index,
               early_bin, early_read, field(O_BINS_OUT + early_bin));
      case_failed = 1'b1;
    end
    for (int b = 0; b < 32; b++) begin
      stat_access(1'b0, {index5, 5'(b)}, 48'd0, data);
      if (data !== field(O_BINS_OUT + b)) begin
        $display("ERROR case %0d: bin %0d %h, expected %h", index, b, data, field(O_BINS_OUT + b));
        case_failed = 1'b1;
      end
    end
    for (int w = 0; w < 16; w++) begin
      if (table_mem[{index5, 4'(w)}] !== 32'(field(O_ENTRY_OUT + w))) begin
        $display("ERROR case %0d: word %0d %h, expected %h", index, w,
                 table_mem[{index5, 4'(w)}], 32'(field(O_ENTRY_OUT + w)));
        case_failed = 1'b1;
      end
    end

    if (res_code == RESULT_WRITTEN) begin
      merge_cycles = taken_at;
      solve_cycles = cycles - taken_at;
      if (merge_cycles > merge_max)
        merge_max = merge_cycles;
      if (solve_cycles > solve_max)
        solve_max = solve_cycles;
      if (solve_min == 0 || solve_cycles < solve_min)
        solve_min = solve_cycles;
      if (write_cycles > write_max)
        write_max = write_cycles;
    end
    if (case_failed)
      failed++;
    else
      passed++;
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-block
  // --------------------------------------------------------------------------

  // Control outputs that must be known after reset
  function automatic logic controls_known();
    return (^{eng_req, eng_we, eng_lock, eng_addr, blk_sum_sel, blk_taken,
              res_valid, res_code, res_chain, res_state, res_version,
              cmd_stat_gnt, solve_idle}) !== 1'bx;
  endfunction

  // The block is cut by a reset after the given number of cycles and then run
  // again from the start, which must give the model's result.
  task automatic reset_case(input int index, input int cut);
    logic [4:0]  index5;
    logic [47:0] data;
    logic        case_failed;

    base   = index * RECORD;
    index5 = {1'(field(H_CHAIN)), 4'(field(H_STATE))};
    case_failed = 1'b0;
    for (int i = 0; i < 8; i++)
      solve_cfg[i] = 32'(field(O_CFG + i));
    for (int w = 0; w < 30; w++)
      block_words[w] = field(O_BLOCK + w);
    for (int w = 0; w < 16; w++)
      table_mem[{index5, 4'(w)}] = 32'(field(O_ENTRY + w));
    for (int b = 0; b < 32; b++)
      stat_access(1'b1, {index5, 5'(b)}, field(O_BINS + b), data);

    blk_chain   <= 1'(field(H_CHAIN));
    blk_state   <= 4'(field(H_STATE));
    blk_version <= 8'(field(H_VERSION));
    blk_valid   <= 1'b1;
    repeat (cut) begin
      @(posedge clk);
      if (blk_taken)
        blk_valid <= 1'b0;
    end
    #1;
    rst_n     = 1'b0;
    blk_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if (!controls_known() || res_valid || !solve_idle) begin
      $display("ERROR reset cut at %0d: outputs unknown or not at rest", cut);
      case_failed = 1'b1;
    end
    rst_n = 1'b1;
    @(posedge clk);
    #1;
    if (!controls_known() || eng_req || res_valid) begin
      $display("ERROR reset cut at %0d: outputs after reset", cut);
      case_failed = 1'b1;
    end
    if (case_failed)
      failed++;
    else
      passed++;
    run_case(index);
  endtask

  // Set in force of an entry: words 5 to 9 with bit 8 of word 15 set, none
  // without the signature.
  function automatic logic [4:0][31:0] set_in_force(input logic [15:0][31:0] entry);
    logic [4:0][31:0] words;
    for (int w = 0; w < 5; w++)
      words[w] = entry[15][31:16] != SIGNATURE ? 32'd0 : entry[15][8] ? entry[w + 5] : entry[w];
    return words;
  endfunction

  // The set write is cut by a reset after the given number of table writes.
  // The entry must then hold the old or the new set in force, and the block
  // run again gives the model's result.
  task automatic write_cut_case(input int index, input int writes);
    logic [4:0]        index5;
    logic [47:0]       data;
    logic [15:0][31:0] old_entry;
    logic [15:0][31:0] new_entry;
    logic [15:0][31:0] cut_entry;

    base   = index * RECORD;
    index5 = {1'(field(H_CHAIN)), 4'(field(H_STATE))};
    for (int i = 0; i < 8; i++)
      solve_cfg[i] = 32'(field(O_CFG + i));
    for (int w = 0; w < 30; w++)
      block_words[w] = field(O_BLOCK + w);
    for (int w = 0; w < 16; w++) begin
      old_entry[w] = 32'(field(O_ENTRY + w));
      new_entry[w]  = 32'(field(O_ENTRY_OUT + w));
      table_mem[{index5, 4'(w)}] = old_entry[w];
    end
    for (int b = 0; b < 32; b++)
      stat_access(1'b1, {index5, 5'(b)}, field(O_BINS + b), data);

    table_writes = 0;
    blk_chain   <= 1'(field(H_CHAIN));
    blk_state   <= 4'(field(H_STATE));
    blk_version <= 8'(field(H_VERSION));
    blk_valid   <= 1'b1;
    while (table_writes < writes && !res_valid) begin
      @(posedge clk);
      if (blk_taken)
        blk_valid <= 1'b0;
      #1;
    end
    rst_n     = 1'b0;
    blk_valid = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);

    for (int w = 0; w < 16; w++)
      cut_entry[w] = table_mem[{index5, 4'(w)}];
    if (set_in_force(cut_entry) !== set_in_force(old_entry)
        && set_in_force(cut_entry) !== set_in_force(new_entry)) begin
      $display("ERROR write cut after %0d writes: set in force %h, old %h, new %h", writes,
               set_in_force(cut_entry), set_in_force(old_entry), set_in_force(new_entry));
      failed++;
    end else begin
      passed++;
    end
    run_case(index);
  endtask

  initial begin
    string path;
    string count_text;
    int    handle;
    int    cut_count;

    trace = $test$plusargs("trace");
    if (!$value$plusargs("table_busy=%d", busy_percent))
      busy_percent = 25;
    if (!$value$plusargs("cases=%s", path))
      $fatal(1, "no +cases file");
    handle = $fopen($sformatf("%s.count", path), "r");
    if (handle == 0)
      $fatal(1, "no case count");
    void'($fgets(count_text, handle));
    $fclose(handle);
    case_count = count_text.atoi();
    $readmemh($sformatf("%s.hex", path), vectors, 0, case_count * RECORD - 1);

    cmd_stat_req   = 1'b0;
    cmd_stat_we    = 1'b0;
    cmd_stat_addr  = '0;
    cmd_stat_wdata = '0;
    blk_valid      = 1'b0;
    blk_chain      = 1'b0;
    blk_state      = 4'd0;
    blk_version    = 8'd0;
    solve_cfg      = SOLVE_CFG_RESET;
    errors         = 0;
    lock_broken    = 1'b0;
    writes_in_entry = 0;
    for (int i = 0; i < 1024; i++)
      shadow_valid[i] = 1'b0;
    for (int i = 0; i < 512; i++)
      table_mem[i] = 32'd0;
    repeat (5) @(posedge clk);
    #1;
    if (!controls_known()) begin
      $display("ERROR control outputs unknown in reset: %b", {eng_req, eng_we, eng_lock, eng_addr,
               blk_sum_sel, blk_taken, res_valid, res_code, res_chain, res_state, res_version,
               cmd_stat_gnt, solve_idle});
      errors++;
    end
    rst_n = 1'b1;
    repeat (3) @(posedge clk);

    for (int c = 0; c < case_count; c++)
      run_case(c);
    for (int c = 0; c < 24 && c < case_count; c++)
      reset_case(c, $urandom_range(1, 1700));
    cut_count = 1;
    for (int c = 0; c < case_count && cut_count <= WRITES_IN_SET; c++) begin
      base = c * RECORD;
      if (field(H_CODE) == 48'(RESULT_WRITTEN)) begin
        write_cut_case(c, cut_count);
        cut_count++;
      end
    end

    if (errors != 0 || lock_broken) begin
      $display("ERROR background errors %0d, lock broken %0d", errors, lock_broken);
      failed++;
    end else begin
      passed++;
    end
    $display("background reads checked: %0d", background_checks);
    $display("FIGURE merge_cycles_max %0d", merge_max);
    $display("FIGURE solve_write_cycles %0d to %0d", solve_min, solve_max);
    $display("FIGURE write_cycles_max %0d", write_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
