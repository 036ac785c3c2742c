// ============================================================================
// iqc_command.sv    Packet decoder, registers, responses and events
// ============================================================================

module iqc_command #(
  parameter int LAGS = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              cmd_valid,
  input  logic [31:0]       cmd_data,
  input  logic              cmd_last,
  output logic              cmd_ready,
  output logic              rsp_valid,
  output logic [31:0]       rsp_data,
  output logic              rsp_last,
  input  logic              rsp_ready,

  output logic              cfg_engine,
  output logic              cfg_capture,
  output logic              cfg_alternate,
  output logic              cfg_chain,
  output logic [3:0][31:0]  align_cfg,
  output logic [7:0][31:0]  solve_cfg,

  output logic [1:0]        state_write,
  output logic [3:0]        state_wdata,
  input  logic [1:0][3:0]   chain_state,
  input  logic [1:0]        state_valid,

  input  logic              engine_busy,
  input  logic              capture_running,
  input  logic              conv_in_reset,

  output logic              bist_start,
  input  logic              bist_pending,
  input  logic              bist_running,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [13:0]       bist_result,
  input  logic              bist_finished,
  input  logic              access_hold,

  input  logic              blk_taken,
  input  logic              blk_discard,
  input  logic [2:0]        blk_discard_code,
  input  logic              blk_chain,
  input  logic [3:0]        blk_state,
  input  logic [7:0]        blk_version,
  input  logic [5:0]        blk_delay,
  input  logic [15:0]       blk_mu,
  input  logic              res_valid,
  input  logic [2:0]        res_code,
  input  logic              res_chain,
  input  logic [3:0]        res_state,
  input  logic [7:0]        res_version,

  input  logic [1:0]        early_toggle,

  output logic              cmd_coef_req,
  output logic              cmd_coef_we,
  output logic [8:0]        cmd_coef_addr,
  output logic [31:0]       cmd_coef_wdata,
  input  logic [31:0]       cmd_coef_rdata,
  input  logic              cmd_coef_gnt,
  output logic              cmd_coef_open,
  output logic              cmd_stat_req,
  output logic              cmd_stat_we,
  output logic [9:0]        cmd_stat_addr,
  output logic [47:0]       cmd_stat_wdata,
  input  logic [47:0]       cmd_stat_rdata,
  input  logic              cmd_stat_gnt
);

  localparam logic [31:0] ID_VALUE = 32'h4951_4301;
  localparam int          PASSES   = (64 + LAGS - 1) / LAGS;
  localparam logic [31:0] CAP      = {8'd0, 8'd14, 8'(PASSES), 8'(LAGS)};

  localparam logic [3:0]  OP_WRITE  = 4'd1;
  localparam logic [3:0]  OP_READ   = 4'd2;
  localparam logic [3:0]  OP_EVENT  = 4'd14;
  localparam logic [3:0]  OP_REJECT = 4'd15;

  typedef enum logic [3:0] {
    HEADER,
    WRITE_DATA,
    SKIP,
    READ_HEADER,
    READ_WORD,
    READ_WAIT,
    READ_TABLE,
    RESPOND,
    FINISH
  } phase_t;

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  function automatic logic is_register(input logic [16:0] address);
    return (address <= 17'h0000C) || (address >= 17'h00010 && address <= 17'h0001B);
  endfunction

  function automatic logic is_writable(input logic [16:0] address);
    return (address >= 17'h00002 && address <= 17'h00004) ||
           (address >= 17'h00006 && address <= 17'h00008) ||
           (address >= 17'h00010 && address <= 17'h0001B);
  endfunction

  function automatic logic is_coef(input logic [16:0] address);
    return (address >= 17'h01000) && (address <= 17'h011FF);
  endfunction

  function automatic logic is_stat(input logic [16:0] address);
    return (address >= 17'h02000) && (address <= 17'h027FF);
  endfunction

  // --------------------------------------------------------------------------
  // Packet state
  // --------------------------------------------------------------------------

  phase_t      phase;
  logic [3:0]  rsp_op;
  logic [3:0]  tag;
  logic [7:0]  count;
  logic [15:0] base;
  logic [8:0]  index;
  logic [16:0] word_addr;
  logic        bad_address;
  logic        bad_length;
  logic        last_seen;

  logic        write_pending;
  logic [31:0] write_data;
  logic        write_done;

  logic        keep_valid;
  logic [31:0] keep_word;

  logic        out_free;
  logic        skid_valid;
  logic        header_accept;
  logic        data_accept;
  logic        skip_accept;

  logic [3:0]  header_op;
  logic [16:0] range_end;
  logic        range_mapped;
  logic [7:0]  status;

  // The return link has an output register and a skid register (see the
  // return link below). The decoder and the event queue push a word while
  // the skid register is empty, so rsp_ready reaches only those registers.
  assign out_free      = !skid_valid;
  assign header_accept = cmd_valid && cmd_ready && (phase == HEADER);
  assign data_accept   = cmd_valid && cmd_ready && (phase == WRITE_DATA);
  assign skip_accept   = cmd_valid && cmd_ready && (phase == SKIP);
  assign header_op     = cmd_data[31:28];

  assign cmd_ready = rst_n && ((phase == HEADER) || (phase == SKIP) ||
                               ((phase == WRITE_DATA) && !write_pending && !last_seen));

  // A read reports status 1 unless the whole range lies in one mapped block.
  assign range_end    = 17'(base) + 17'(count);
  assign range_mapped = (range_end <= 17'h0000C) ||
                        (base >= 16'h0010 && range_end <= 17'h0001B) ||
                        (base >= 16'h1000 && range_end <= 17'h011FF) ||
                        (base >= 16'h2000 && range_end <= 17'h027FF);

  always_comb begin
    if (rsp_op == OP_REJECT)
      status = 8'd3;
    else if (bad_length)
      status = 8'd2;
    else if (bad_address || (rsp_op == OP_READ && !range_mapped))
      status = 8'd1;
    else
      status = 8'd0;
  end

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [2:0]  errors;
  logic [2:0]  event_mask;
  logic [15:0] sets_written;
  logic [15:0] blocks_discarded;
  logic [15:0] events_dropped;
  logic [29:0] last_result;
  logic [7:0]  last_version;
  logic        register_write;
  logic [4:0]  register_index;
  logic [31:0] register_data;

  assign register_write = (phase == WRITE_DATA) && write_pending && is_writable(word_addr);
  assign register_index = word_addr[4:0];

  // Settings hold only their defined fields, and the other bits read as zero.
  localparam logic [127:0] ALIGN_RESET = iqc_align_pkg::ALIGN_CFG_RESET;
  localparam logic [255:0] SOLVE_RESET = iqc_solve_pkg::SOLVE_CFG_RESET;

  logic [5:0]  kp_acquire;
  logic [5:0]  kp_track;
  logic [5:0]  ki_acquire;
  logic [5:0]  ki_track;
  logic [8:0]  acquire_samples;
  logic [15:0] manual_mu;
  logic        manual;
  logic [31:0] r0_minimum;
  logic [2:0]  gain_shift;
  logic [3:0]  loading_shift;
  logic [3:0]  floor_shift;
  logic [3:0]  forget_shift;
  logic [2:0]  smoothing_shift;

  assign align_cfg[0] = {10'd0, kp_track, 10'd0, kp_acquire};
  assign align_cfg[1] = {10'd0, ki_track, 10'd0, ki_acquire};
  assign align_cfg[2] = {23'd0, acquire_samples};
  assign align_cfg[3] = {manual, 15'd0, manual_mu};

  assign solve_cfg[0] = r0_minimum;
  assign solve_cfg[1] = {29'd0, gain_shift};
  assign solve_cfg[2] = {28'd0, loading_shift};
  assign solve_cfg[3] = {28'd0, floor_shift};
  assign solve_cfg[4] = {28'd0, forget_shift};
  assign solve_cfg[5] = {29'd0, smoothing_shift};
  assign solve_cfg[6] = '0;
  assign solve_cfg[7] = '0;

  always_comb begin
    case (word_addr[4:0])
      5'h00:   register_data = ID_VALUE;
      5'h01:   register_data = CAP;
      5'h02:   register_data = {28'd0, cfg_chain, cfg_alternate, cfg_capture, cfg_engine};
      5'h03:   register_data = {23'd0, state_valid[0], 4'd0, chain_state[0]};
      5'h04:   register_data = {23'd0, state_valid[1], 4'd0, chain_state[1]};
      5'h05:   register_data = {24'd0, capture_running, conv_in_reset, state_valid,
                                bist_fail, bist_done, bist_running, block_open};
      5'h06:   register_data = {29'd0, errors};
      5'h07:   register_data = {29'd0, event_mask};
      5'h08:   register_data = {31'd0, bist_pending};
      5'h09:   register_data = {14'd0, bist_fail, bist_done, 2'd0, bist_result};
      5'h0A:   register_data = {blocks_discarded, sets_written};
      5'h0B:   register_data = {16'd0, events_dropped};
      5'h0C:   register_data = {last_result[29:14], 2'd0, last_result[13:0]};
      5'h10:   register_data = align_cfg[0];
      5'h11:   register_data = align_cfg[1];
      5'h12:   register_data = align_cfg[2];
      5'h13:   register_data = align_cfg[3];
      5'h14:   register_data = solve_cfg[0];
      5'h15:   register_data = solve_cfg[1];
      5'h16:   register_data = solve_cfg[2];
      5'h17:   register_data = solve_cfg[3];
      5'h18:   register_data = solve_cfg[4];
      5'h19:   register_data = solve_cfg[5];
      default: register_data = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_engine      <= 1'b0;
      cfg_capture     <= 1'b0;
      cfg_alternate   <= 1'b0;
      cfg_chain       <= 1'b0;
      event_mask      <= 3'b111;
      kp_acquire      <= ALIGN_RESET[5:0];
      kp_track        <= ALIGN_RESET[21:16];
      ki_acquire      <= ALIGN_RESET[37:32];
      ki_track        <= ALIGN_RESET[53:48];
      acquire_samples <= ALIGN_RESET[72:64];
      manual_mu       <= ALIGN_RESET[111:96];
      manual          <= ALIGN_RESET[127];
      r0_minimum      <= SOLVE_RESET[31:0];
      gain_shift      <= SOLVE_RESET[34:32];
      loading_shift   <= SOLVE_RESET[67:64];
      floor_shift     <= SOLVE_RESET[99:96];
      forget_shift    <= SOLVE_RESET[131:128];
      smoothing_shift <= SOLVE_RESET[162:160];
    end else if (register_write) begin
      case (register_index)
        5'h02: begin
          cfg_engine    <= write_data[0];
          cfg_capture   <= write_data[1];
          cfg_alternate <= write_data[2];
          cfg_chain     <= write_data[3];
        end
        5'h07:   event_mask <= write_data[2:0];
        5'h10: begin
          kp_acquire <= write_data[5:0];
          kp_track   <= write_data[21:16];
        end
        5'h11: begin
          ki_acquire <= write_data[5:0];
          ki_track   <= write_data[21:16];
        end
        5'h12:   acquire_samples <= write_data[8:0];
        5'h13: begin
          manual_mu <= write_data[15:0];
          manual    <= write_data[31];
        end
        5'h14:   r0_minimum      <= write_data;
        5'h15:   gain_shift      <= write_data[2:0];
        5'h16:   loading_shift   <= write_data[3:0];
        5'h17:   floor_shift     <= write_data[3:0];
        5'h18:   forget_shift    <= write_data[3:0];
        5'h19:   smoothing_shift <= write_data[2:0];
        default: ;
      endcase
    end
  end

  assign state_write[0] = register_write && (register_index == 5'h03);
  assign state_write[1] = register_write && (register_index == 5'h04);
  assign state_wdata    = write_data[3:0];
  assign bist_start     = register_write && (register_index == 5'h08) && write_data[0];

  // --------------------------------------------------------------------------
  // Table access
  // --------------------------------------------------------------------------

  logic        access_write;
  logic        read_coef;
  logic        read_stat;

  assign access_write = (phase == WRITE_DATA);

  // An odd bin address that follows its even half in the packet takes the
  // kept half and makes no access of its own. Table reads wait for an empty
  // skid register, which stays empty until the table word is pushed, so no
  // table request depends on rsp_ready.
  logic table_word;

  assign table_word = is_coef(word_addr) || (is_stat(word_addr) && !(word_addr[0] && keep_valid));
  assign read_coef  = (phase == READ_WORD) && is_coef(word_addr) && out_free;
  assign read_stat  = (phase == READ_WORD) && table_word && !is_coef(word_addr) && out_free;

  assign cmd_coef_req   = !access_hold &&
                          ((access_write && write_pending && is_coef(word_addr)) || read_coef);
  assign cmd_coef_we    = access_write;
  assign cmd_coef_addr  = word_addr[8:0];
  assign cmd_coef_wdata = write_data;

  assign cmd_stat_req   = !access_hold &&
                          ((access_write && write_pending && is_stat(word_addr) && word_addr[0])
                           || read_stat);
  assign cmd_stat_we    = access_write;
  assign cmd_stat_addr  = word_addr[10:1];
  assign cmd_stat_wdata = {write_data[15:0], keep_valid ? keep_word : 32'h0};

  // The table keeps the entry of a granted word for the command while a
  // packet is open, so the engine cannot write a set between its words.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      cmd_coef_open <= 1'b0;
    else if (header_accept)
      cmd_coef_open <= 1'b1;
    else if ((phase == RESPOND) || (phase == FINISH))
      cmd_coef_open <= 1'b0;
  end

  always_comb begin
    write_done = 1'b0;
    if (write_pending) begin
      if (is_coef(word_addr))
        write_done = cmd_coef_gnt;
      else if (is_stat(word_addr) && word_addr[0])
        write_done = cmd_stat_gnt;
      else
        write_done = 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Packet sequence
  // --------------------------------------------------------------------------

  logic        word_load;
  logic [31:0] word_out;
  logic        word_last;
  logic        table_coef;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase         <= HEADER;
      rsp_op        <= '0;
      tag           <= '0;
      count         <= '0;
      base          <= '0;
      index         <= '0;
      word_addr     <= '0;
      bad_address   <= 1'b0;
      bad_length    <= 1'b0;
      last_seen     <= 1'b0;
      write_pending <= 1'b0;
      keep_valid    <= 1'b0;
      table_coef    <= 1'b0;
    end else begin
      case (phase)
        HEADER: begin
          if (header_accept) begin
            tag         <= cmd_data[27:24];
            count       <= cmd_data[23:16];
            base        <= cmd_data[15:0];
            word_addr   <= {1'b0, cmd_data[15:0]};
            index       <= '0;
            bad_address <= 1'b0;
            bad_length  <= 1'b0;
            last_seen   <= 1'b0;
            keep_valid  <= 1'b0;
            if (header_op == OP_WRITE) begin
              rsp_op <= OP_WRITE;
              if (cmd_last) begin
                bad_length <= 1'b1;
                phase      <= RESPOND;
              end else begin
                phase <= WRITE_DATA;
              end
            end else begin
              rsp_op <= (header_op == OP_READ) ? OP_READ : OP_REJECT;
              if (!cmd_last) begin
                bad_length <= (header_op == OP_READ);
                phase      <= SKIP;
              end else if (header_op == OP_READ) begin
                phase <= READ_HEADER;
              end else begin
                phase <= RESPOND;
              end
            end
          end
        end

        WRITE_DATA: begin
          if (data_accept) begin
            if (index <= 9'(count)) begin
              write_pending <= 1'b1;
              index         <= index + 9'd1;
            end
            if (cmd_last) begin
              last_seen <= 1'b1;
              if (index != 9'(count))
                bad_length <= 1'b1;
            end
          end
          if (write_pending && write_done) begin
            write_pending <= 1'b0;
            word_addr     <= word_addr + 17'd1;
            if (!is_register(word_addr) && !is_coef(word_addr) && !is_stat(word_addr))
              bad_address <= 1'b1;
            else if (is_register(word_addr) && !is_writable(word_addr))
              bad_address <= 1'b1;
            keep_valid <= is_stat(word_addr) && !word_addr[0];
          end
          if (last_seen && !write_pending)
            phase <= RESPOND;
        end

        SKIP: begin
          if (skip_accept && cmd_last) begin
            if (rsp_op == OP_READ)
              phase <= READ_HEADER;
            else
              phase <= RESPOND;
          end
        end

        READ_HEADER: begin
          if (out_free)
            phase <= READ_WORD;
        end

        READ_WORD: begin
          if (read_coef && cmd_coef_gnt && !access_hold) begin
            table_coef <= 1'b1;
            phase      <= READ_WAIT;
          end else if (read_stat && cmd_stat_gnt && !access_hold) begin
            table_coef <= 1'b0;
            phase      <= READ_TABLE;
          end else if (word_load) begin
            keep_valid <= 1'b0;
            if (word_last)
              phase <= FINISH;
            else begin
              index     <= index + 9'd1;
              word_addr <= word_addr + 17'd1;
            end
          end
        end

        // A table word is registered beside its macro, so it arrives a cycle
        // later than a bin.
        READ_WAIT: begin
          phase <= READ_TABLE;
        end

        READ_TABLE: begin
          keep_valid <= !table_coef && !word_addr[0];
          if (word_last) begin
            phase <= FINISH;
          end else begin
            index     <= index + 9'd1;
            word_addr <= word_addr + 17'd1;
            phase     <= READ_WORD;
          end
        end

        RESPOND: begin
          if (out_free)
            phase <= FINISH;
        end

        // The next packet waits until the response's last word has been
        // accepted and both return registers are empty.
        FINISH: begin
          if (!skid_valid && !rsp_valid)
            phase <= HEADER;
        end

        default: phase <= HEADER;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Write data and kept bin half
  // --------------------------------------------------------------------------

  logic write_load;
  logic keep_load;
  logic write_clk;
  logic keep_clk;

  assign write_load = data_accept && (index <= 9'(count));
  assign keep_load  = ((phase == WRITE_DATA) && write_pending && write_done && is_stat(word_addr)
                       && !word_addr[0])
                   || ((phase == READ_TABLE) && !table_coef && !word_addr[0]);

  iqc_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_load),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  iqc_clock_gate u_keep_gate (
    .clk         (clk),
    .enable      (keep_load),
    .test_enable (scan_en),
    .gated_clk   (keep_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n)
      write_data <= '0;
    else
      write_data <= cmd_data;
  end

  always_ff @(posedge keep_clk or negedge rst_n) begin
    if (!rst_n)
      keep_word <= '0;
    else if (phase == READ_TABLE)
      keep_word <= {{16{cmd_stat_rdata[47]}}, cmd_stat_rdata[47:32]};
    else
      keep_word <= write_data;
  end

  // --------------------------------------------------------------------------
  // Response words
  // --------------------------------------------------------------------------

  logic [31:0] response_header;

  assign response_header = {rsp_op, tag, status, base};
  assign word_last       = (index == 9'(count));

  always_comb begin
    word_load = 1'b0;
    word_out  = '0;
    case (phase)
      READ_HEADER: begin
        word_load = out_free;
        word_out  = response_header;
      end

      READ_WORD: begin
        if (out_free && !table_word) begin
          word_load = 1'b1;
          if (is_register(word_addr))
            word_out = register_data;
          else if (is_stat(word_addr))
            word_out = keep_word;
        end
      end

      READ_TABLE: begin
        word_load = 1'b1;
        if (table_coef)
          word_out = cmd_coef_rdata;
        else if (word_addr[0])
          word_out = {{16{cmd_stat_rdata[47]}}, cmd_stat_rdata[47:32]};
        else
          word_out = cmd_stat_rdata[31:0];
      end

      RESPOND: begin
        word_load = out_free;
        word_out  = response_header;
      end

      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Block results
  // --------------------------------------------------------------------------

  // A discard is filed in its own cycle. A result waits for a cycle without
  // a discard, and block_event stays set while commits follow each other.
  logic [21:0] taken;
  logic        result_pending;
  logic [15:0] result_hold;
  logic        result_commit;
  logic        block_event;
  logic [3:0]  event_push;
  logic        solve_open;
  logic        block_open;

  logic        taken_clk;
  logic        hold_clk;
  logic        last_clk;

  assign result_commit = result_pending && !blk_discard;

  // Engine busy
  // The reader returns to idle when the stat store takes its block, while the
  // merge, solve and set write of that block go on. STATUS[0] stays high until
  // the block's result is filed.
  assign block_open = engine_busy || solve_open || result_pending;

  iqc_clock_gate u_taken_gate (
    .clk         (clk),
    .enable      (blk_taken),
    .test_enable (scan_en),
    .gated_clk   (taken_clk)
  );

  iqc_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  iqc_clock_gate u_last_gate (
    .clk         (clk),
    .enable      (blk_discard || result_commit),
    .test_enable (scan_en),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge taken_clk or negedge rst_n) begin
    if (!rst_n)
      taken <= '0;
    else
      taken <= {blk_mu, blk_delay};
  end

  always_ff @(posedge hold_clk or negedge rst_n) begin
    if (!rst_n)
      result_hold <= '0;
    else
      result_hold <= {res_version, res_state, res_chain, res_code};
  end

  always_ff @(posedge last_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_result  <= '0;
      last_version <= '0;
    end else if (blk_discard) begin
      last_result  <= {blk_mu, blk_delay, blk_state, blk_chain, blk_discard_code};
      last_version <= blk_version;
    end else begin
      last_result  <= {taken, result_hold[7:0]};
      last_version <= result_hold[15:8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pending   <= 1'b0;
      solve_open       <= 1'b0;
      sets_written     <= '0;
      blocks_discarded <= '0;
      block_event      <= 1'b0;
    end else begin
      if (result_commit)
        result_pending <= 1'b0;
      if (res_valid)
        result_pending <= 1'b1;

      if (blk_taken)
        solve_open <= 1'b1;
      else if (res_valid)
        solve_open <= 1'b0;

      // Results 1 and 2 come from the reader's discards and from the stat
      // store's version check alike.
      if (blk_discard || (result_commit && result_hold[2:0] inside {3'd1, 3'd2}))
        blocks_discarded <= blocks_discarded + 16'd1;
      else if (result_commit && result_hold[2:0] == 3'd0)
        sets_written <= sets_written + 16'd1;

      if (blk_discard || result_commit)
        block_event <= event_mask[0];
      else if (event_push[0])
        block_event <= 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Early valid crossing
  // --------------------------------------------------------------------------

  // The toggles and their last copy run without reset and keep following the
  // converter through a core reset. A third stage lets the converter reset
  // flag arrive first, so the toggle clearing in that reset is not taken as
  // an event.
  logic [1:0] early_sync;
  logic [1:0] early_delay;
  logic [1:0] early_last;
  logic [1:0] early_hit;

  iqc_sync #(.WIDTH(2)) u_early_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (early_toggle),
    .q     (early_sync)
  );

  always_ff @(posedge clk) begin
    early_delay <= early_sync;
    early_last  <= early_delay;
  end

  assign early_hit = (early_delay ^ early_last) & {2{!conv_in_reset}};

  logic       errors_clear;
  logic [1:0] errors_left;

  assign errors_clear = register_write && (register_index == 5'h06);
  assign errors_left  = errors_clear ? errors[1:0] & ~write_data[1:0] : errors[1:0];

  // --------------------------------------------------------------------------
  // Event queue
  // --------------------------------------------------------------------------

  logic [1:0]       early_event;
  logic             bist_event;
  logic [23:0]      push_entry;
  logic [7:0][23:0] queue;
  logic [23:0]      pop_entry;
  logic [23:0]      pop_info;
  logic [2:0]       queue_write;
  logic [2:0]       queue_read;
  logic [3:0]       queue_count;
  logic             queue_pop;
  logic             queue_room;
  logic             event_allowed;

  always_comb begin
    event_push = '0;
    if (block_event)
      event_push[0] = 1'b1;
    else if (bist_event)
      event_push[1] = 1'b1;
    else if (early_event[0])
      event_push[2] = 1'b1;
    else if (early_event[1])
      event_push[3] = 1'b1;
  end

  always_comb begin
    case (1'b1)
      event_push[0]: push_entry = {2'd1, last_result[3], last_result[7:4], last_result[2:0],
                                   last_version, last_result[13:8]};
      event_push[1]: push_entry = {2'd2, 7'd0, bist_fail, bist_result};
      event_push[2]: push_entry = {2'd3, 22'd0};
      default:       push_entry = {2'd3, 22'd1};
    endcase
  end

  // A block event is queued without the two zero bits above D.
  assign pop_entry = queue[queue_read];
  assign pop_info  = (pop_entry[23:22] == 2'd1) ? {pop_entry[21:6], 2'd0, pop_entry[5:0]}
                                                : {2'd0, pop_entry[21:0]};

  assign event_allowed = (phase == HEADER) || (phase == WRITE_DATA) || (phase == SKIP);
  assign queue_pop     = event_allowed && out_free && (queue_count != 4'd0);
  assign queue_room    = (queue_count != 4'd8) || queue_pop;

  // One clock gate for each entry
  for (genvar i = 0; i < 8; i++) begin : g_queue_entry
    logic entry_clk;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (|event_push && queue_room && (queue_write == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      queue[i] <= push_entry;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write    <= '0;
      queue_read     <= '0;
      queue_count    <= '0;
      bist_event     <= 1'b0;
      early_event    <= '0;
      errors         <= '0;
      events_dropped <= '0;
    end else begin
      if (|event_push && queue_room)
        queue_write <= queue_write + 3'd1;
      if (queue_pop)
        queue_read <= queue_read + 3'd1;
      queue_count <= queue_count + 4'(|event_push && queue_room) - 4'(queue_pop);

      if (event_push[1])
        bist_event <= 1'b0;
      if (bist_finished && event_mask[1])
        bist_event <= 1'b1;

      if (errors_clear)
        errors <= errors & ~write_data[2:0];

      // A clear in the cycle of an early valid is taken first.
      for (int c = 0; c < 2; c++) begin
        if (event_push[2 + c])
          early_event[c] <= 1'b0;
        if (early_hit[c]) begin
          errors[c] <= 1'b1;
          if (!errors_left[c] && event_mask[2])
            early_event[c] <= 1'b1;
        end
      end

      if (|event_push && !queue_room) begin
        errors[2] <= 1'b1;
        if (events_dropped != 16'hFFFF)
          events_dropped <= events_dropped + 16'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Return link
  // --------------------------------------------------------------------------

  // Words enter the output register (rsp_valid, rsp_data, rsp_last) when it
  // is empty or its word is accepted, and the skid register otherwise. The
  // skid register empties into the output register first, so words leave in
  // the order they were pushed. Pushes stop while the skid register is full
  // (out_free), and word_load and queue_pop never come in one cycle.
  logic        rsp_clk;
  logic        skid_clk;
  logic        push;
  logic [31:0] push_data;
  logic        push_last;
  logic        out_take;
  logic [31:0] skid_data;
  logic        skid_last;

  assign push      = word_load || queue_pop;
  assign push_data = word_load ? word_out : {OP_EVENT, 2'd0, pop_entry[23:22], pop_info};
  assign push_last = word_load ? ((phase == RESPOND) || ((phase != READ_HEADER) && word_last))
                               : 1'b1;
  assign out_take  = !rsp_valid || rsp_ready;

  iqc_clock_gate u_rsp_gate (
    .clk         (clk),
    .enable      (out_take && (skid_valid || push)),
    .test_enable (scan_en),
    .gated_clk   (rsp_clk)
  );

  iqc_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (push && !out_take && !skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      rsp_last   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_take) begin
      if (skid_valid) begin
        rsp_valid  <= 1'b1;
        rsp_last   <= skid_last;
        skid_valid <= 1'b0;
      end else if (push) begin
        rsp_valid  <= 1'b1;
        rsp_last   <= push_last;
      end else begin
        rsp_valid  <= 1'b0;
      end
    end else if (push && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge rsp_clk or negedge rst_n) begin
    if (!rst_n)
      rsp_data <= '0;
    else if (skid_valid)
      rsp_data <= skid_data;
    else
      rsp_data <= push_data;
  end

  always_ff @(posedge skid_clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_data <= '0;
      skid_last <= 1'b0;
    end else begin
      skid_data <= push_data;
      skid_last <= push_last;
    end
  end

endmodule
