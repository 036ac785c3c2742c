// ============================================================================
// tb_capture_writer.sv    Capture writer and bank handshake bench
// ============================================================================

`timescale 1ns / 1ps

module tb_capture_writer;

    // ========================================================================
    // Clocks and DUT
    // ========================================================================

    logic clk = 1'b0;
    logic clk_core = 1'b0;

    always #4.069 clk = ~clk;
    always #3.636 clk_core = ~clk_core;

    logic             rst_n = 1'b0;
    logic [1:0][31:0] tx_sample = '0;
    logic [1:0]       tx_valid = 2'b00;
    logic [1:0][3:0]  active_state = '0;
    logic [1:0][7:0]  active_version = '0;
    logic [11:0]      orx_i = '0;
    logic [11:0]      orx_q = '0;
    logic             orx_valid = 1'b0;
    logic             orx_sel;
    logic             cfg_capture = 1'b0;
    logic             cfg_alternate = 1'b0;
    logic             cfg_chain = 1'b0;
    logic [1:0]       state_valid = 2'b11;
    logic             capture_hold = 1'b0;
    logic             core_in_reset_conv = 1'b0;
    logic [1:0]       bank_full;
    logic [1:0][14:0] bank_tag;
    logic             writer_held;
    logic [1:0]       bank_busy = 2'b00;
    logic [3:0]       tx_a_men;
    logic [7:0]       tx_a_addr;
    logic [31:0]      tx_a_din;
    logic [3:0]       lb_a_men;
    logic [7:0]       lb_a_addr;
    logic [31:0]      lb_a_din;

    iqc_capture_writer dut (.*);

    int    errors = 0;
    int    section_errors = 0;
    string section = "reset";

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            section_errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    task automatic begin_section(input string name);
        if (section_errors > 0) $display("%s: %0d errors", section, section_errors);
        section        = name;
        section_errors = 0;
        $display("%s", name);
    endtask

    // ========================================================================
    // Sample sources and their logs
    // ========================================================================

    // TX sample of chain c, number s: I = {c, s}, Q = s ^ 16'h5A5A.
    // Loopback sample s: I = s, Q = ~s.
    int          cycle = 0;
    int          tx_seq [2] = '{0, 0};
    int          orx_seq = 0;
    int          tx_seen [2][65536];
    logic [3:0]  state_log [2][65536];
    logic [7:0]  version_log [2][65536];
    logic        valid_log [2][65536];
    int          orx_edge [65536];
    int          orx_phase = 3;
    bit          run_sources = 1'b1;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // accepted samples: tx_valid in the cycle after the accepting edge
    always @(negedge clk) begin
        int phase;
        phase = cycle % 4;
        tx_valid <= 2'b00;
        orx_valid <= 1'b0;
        if (run_sources) begin
            for (int c = 0; c < 2; c++) begin
                if (phase == 2 * c) begin
                    tx_valid[c]  <= 1'b1;
                    tx_sample[c] <= {16'(tx_seq[c]) ^ 16'h5A5A, 1'(c), 15'(tx_seq[c])};
                end
            end
            if (phase == orx_phase) begin
                orx_valid <= 1'b1;
                orx_i     <= 12'(orx_seq);
                orx_q     <= ~12'(orx_seq);
            end
        end
    end

    // Settling starts again when orx_sel moves or the writer leaves reset. A
    // sample seen in the first cycle of the new selection counts.
    logic sel_before = 1'b0;
    logic rst_before = 1'b0;
    int   settle_seq [2][1024];
    int   settles [2] = '{0, 0};

    always @(posedge clk) begin
        if ((orx_sel != sel_before) || (rst_n && !rst_before)) begin
            settle_seq[orx_sel][settles[orx_sel]] = tx_seq[orx_sel];
            settles[orx_sel]++;
        end
        sel_before <= orx_sel;
        rst_before <= rst_n;

        for (int c = 0; c < 2; c++) begin
            if (tx_valid[c]) begin
                tx_seen[c][tx_seq[c]]     = cycle;
                state_log[c][tx_seq[c]]   = active_state[c];
                version_log[c][tx_seq[c]] = active_version[c];
                valid_log[c][tx_seq[c]]   = dut.chain_valid[c];
                tx_seq[c]++;
            end
        end
        if (orx_valid) begin
            orx_edge[orx_seq] = cycle;
            orx_seq++;
        end
    end

    function automatic int settle_start(input int chain, input int first);
        int start = -1000000;
        for (int i = 0; i < settles[chain]; i++) begin
            if (settle_seq[chain][i] <= first) start = settle_seq[chain][i];
        end
        return start;
    endfunction

    // ========================================================================
    // Capture macros, port A
    // ========================================================================

    logic [31:0] tx_mem [4][256];
    logic [31:0] lb_mem [4][256];
    logic [1:0]  engine_has = 2'b00;
    int          held_writes = 0;

    always @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (tx_a_men[k]) begin
                tx_mem[k][tx_a_addr] <= tx_a_din;
                check(!engine_has[k / 2], $sformatf("TX write to bank %0d held by the engine", k / 2));
            end
            if (lb_a_men[k]) begin
                lb_mem[k][lb_a_addr] <= lb_a_din;
                check(!engine_has[k / 2], $sformatf("LB write to bank %0d held by the engine", k / 2));
            end
        end
        if (writer_held && ((tx_a_men | lb_a_men) != 4'b0000)) held_writes++;
    end

    // ========================================================================
    // Engine side: four-phase handshake on the core clock
    // ========================================================================

    logic [1:0] full_meta;
    logic [1:0] full_sync;
    bit         core_reset = 1'b0;
    int         hold_cycles = 600;
    int         blocks [2] = '{0, 0};
    int         blocks_total = 0;
    int         moved_tags = 0;
    int         invalid_tags = 0;

    always @(posedge clk_core) begin
        full_meta <= bank_full;
        full_sync <= full_meta;
    end

    // Tag: [14] chain, [13:10] state and [9:2] version at TX sample 0, [1]
    // state or version changed at a later TX sample, [0] state valid at every
    // TX sample.
    task automatic check_bank(input int b);
        logic [14:0] tag;
        int          chain;
        int          first;
        int          lb_first;
        int          dac_cycle;
        int          wrong;
        int          first_wrong;
        bit          changed;
        bit          valid;
        tag   = bank_tag[b];
        chain = tag[14];
        first = tx_mem[2 * b][0][14:0];
        wrong = 0;
        for (int n = 0; n < 512; n++) begin
            logic [31:0] word;
            logic [31:0] want;
            word = tx_mem[2 * b + n / 256][n % 256];
            want = {16'(first + n) ^ 16'h5A5A, 1'(chain), 15'(first + n)};
            if (word != want && wrong++ == 0) first_wrong = n;
        end
        check(wrong == 0, $sformatf("bank %0d: %0d TX words differ, first at %0d", b, wrong,
                                    first_wrong));
        // loopback numbers wrap at 4096, and the block ended less than a lap ago
        lb_first = orx_seq - ((orx_seq - int'(lb_mem[2 * b][0][11:0])) & 4095);
        wrong = 0;
        for (int n = 0; n < 512; n++) begin
            logic [31:0] word;
            logic [31:0] want;
            word = lb_mem[2 * b + n / 256][n % 256];
            want = {4'h0, ~12'(lb_first + n), 4'h0, 12'(lb_first + n)};
            if (word != want && wrong++ == 0) first_wrong = n;
        end
        check(wrong == 0, $sformatf("bank %0d: %0d LB words differ, first at %0d", b, wrong,
                                    first_wrong));

        // DAC output of TX sample 0, 8 cycles after its tx_valid
        dac_cycle = tx_seen[chain][first] + 8;
        check(orx_edge[lb_first] >= dac_cycle
              && (lb_first == 0 || orx_edge[lb_first - 1] < dac_cycle),
              $sformatf("bank %0d loopback 0 in cycle %0d, DAC output of TX 0 in cycle %0d",
                        b, orx_edge[lb_first], dac_cycle));
        check(first - settle_start(chain, first) >= 64,
              $sformatf("bank %0d starts %0d samples after settling began", b,
                        first - settle_start(chain, first)));

        changed = 1'b0;
        valid   = 1'b1;
        for (int n = 0; n < 512; n++) begin
            if (state_log[chain][first + n] != state_log[chain][first]
                || version_log[chain][first + n] != version_log[chain][first]) changed = 1'b1;
            valid &= valid_log[chain][first + n];
        end
        check(tag[13:10] == state_log[chain][first] && tag[9:2] == version_log[chain][first],
              $sformatf("bank %0d first tag %h", b, tag));
        check(tag[1] == changed,
              $sformatf("bank %0d changed bit %0d want %0d", b, tag[1], changed));
        check(tag[0] == valid, $sformatf("bank %0d valid bit %0d want %0d", b, tag[0], valid));
        if (tag[1]) moved_tags++;
        if (!tag[0]) invalid_tags++;
    endtask

    always @(posedge clk_core) begin
        if (core_reset) begin
            bank_busy  <= 2'b00;
            engine_has <= 2'b00;
        end
    end

    initial begin
        forever begin
            @(posedge clk_core);
            if (!core_reset) begin
                for (int b = 0; b < 2; b++) begin
                    if (full_sync[b] && !bank_busy[b] && !core_reset) begin
                        bank_busy[b]  <= 1'b1;
                        engine_has[b] <= 1'b1;
                        check_bank(b);
                        blocks[b]++;
                        blocks_total++;
                        for (int t = 0; t < hold_cycles && !core_reset; t++) @(posedge clk_core);
                        if (!core_reset) check_bank(b);
                        while (full_sync[b] && !core_reset) @(posedge clk_core);
                        engine_has[b] <= 1'b0;
                        bank_busy[b]  <= 1'b0;
                        @(posedge clk_core);
                    end
                end
            end
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    task automatic wait_blocks(input int count);
        int target;
        int guard = 0;
        target = blocks_total + count;
        while (blocks_total < target && guard < 40000) begin
            @(posedge clk);
            guard++;
        end
        check(blocks_total >= target, $sformatf("only %0d of %0d blocks", blocks_total, target));
    endtask

    // TX sample 0 of the next block, from its port A write
    task automatic next_block(output int bank, output int chain, output int first);
        int guard = 0;
        do begin
            @(posedge clk);
            guard++;
        end while (!((tx_a_men[0] || tx_a_men[2]) && tx_a_addr == 8'd0) && guard < 40000);
        check(guard < 40000, "no block started");
        bank  = tx_a_men[2] ? 1 : 0;
        chain = tx_a_din[15];
        first = tx_a_din[14:0];
    endtask

    task automatic wait_full(input int bank);
        int guard = 0;
        while (!bank_full[bank] && guard < 40000) begin
            @(posedge clk);
            guard++;
        end
        check(bank_full[bank], $sformatf("bank %0d never full", bank));
    endtask

    // Another state or set, or no valid state, for TX sample seq alone. The
    // change is made at the falling edge that drives the sample and undone at
    // the one that drives the next.
    task automatic change_one_sample(input int chain, input int seq, input logic [3:0] state_mask,
                                     input logic [7:0] version_mask, input bit drop_valid);
        do @(negedge clk);
        while (!(tx_seq[chain] == seq && cycle % 4 == 2 * chain));
        active_state[chain]   ^= state_mask;
        active_version[chain] ^= version_mask;
        if (drop_valid) state_valid[chain] = 1'b0;
        repeat (4) @(negedge clk);
        active_state[chain]   ^= state_mask;
        active_version[chain] ^= version_mask;
        state_valid[chain] = 1'b1;
    endtask

    // Edges from a CTRL.chain change at a falling edge to orx_sel following it
    task automatic chain_latency(input logic chain, output int edges);
        @(negedge clk);
        cfg_chain = chain;
        edges = 0;
        while (orx_sel != chain && edges < 20) begin
            @(posedge clk);
            #1;
            edges++;
        end
    endtask

    int sel_changes;
    int latency;
    logic sel_seen;

    initial begin
        repeat (8) @(posedge clk);
        rst_n = 1'b1;
        repeat (8) @(posedge clk);
        check(bank_full == 2'b00 && tx_a_men == 4'b0000 && !writer_held, "quiet after reset");

        // fixed chain 0, then chain 1, banks in turn
        begin_section("fixed chain");
        cfg_capture = 1'b1;
        wait_blocks(3);
        cfg_chain = 1'b1;
        wait_blocks(2);
        check(orx_sel == 1'b1, "orx_sel follows CTRL.chain");
        check(blocks[0] > 0 && blocks[1] > 0, "both banks used");

        // loopback in the same cycle as the DAC output of TX sample 0
        begin_section("loopback phase");
        orx_phase = 2;
        wait_blocks(2);
        cfg_chain = 1'b0;
        orx_phase = 0;
        wait_blocks(3);
        cfg_chain = 1'b1;
        orx_phase = 3;
        wait_blocks(2);

        // a state and set change inside a block, and a chain without a state
        begin_section("tags");
        hold_cycles = 200;
        fork
            begin
                repeat (1500) @(posedge clk);
                active_state[1]   = 4'd7;
                active_version[1] = 8'd33;
                repeat (2500) @(posedge clk);
                state_valid[1] = 1'b0;
                repeat (3000) @(posedge clk);
                state_valid[1] = 1'b1;
            end
            wait_blocks(4);
        join
        check(moved_tags > 0 && invalid_tags > 0,
              $sformatf("%0d moved and %0d invalid tags", moved_tags, invalid_tags));

        // a change at one TX sample in mid-block, undone before the last
        begin_section("one-sample change");
        for (int k = 0; k < 3; k++) begin
            int          bank;
            int          chain;
            int          first;
            logic [14:0] tag;
            next_block(bank, chain, first);
            case (k)
                0:       change_one_sample(chain, first + 256, 4'h5, 8'h00, 1'b0);
                1:       change_one_sample(chain, first + 301, 4'h0, 8'h01, 1'b0);
                default: change_one_sample(chain, first + 200, 4'h0, 8'h00, 1'b1);
            endcase
            wait_full(bank);
            tag = bank_tag[bank];
            check(tag[13:10] == active_state[chain] && tag[9:2] == active_version[chain],
                  $sformatf("change %0d: tag %h lost the state of TX sample 0", k, tag));
            check(tag[1] == (k < 2), $sformatf("change %0d: changed bit %0d", k, tag[1]));
            check(tag[0] == (k < 2), $sformatf("change %0d: valid bit %0d", k, tag[0]));
        end

        // alternate: orx_sel moves after every block
        begin_section("alternate");
        cfg_alternate = 1'b1;
        sel_changes = 0;
        sel_seen = orx_sel;
        fork
            wait_blocks(4);
            while (1) begin
                @(posedge clk);
                if (orx_sel != sel_seen) sel_changes++;
                sel_seen = orx_sel;
            end
        join_any
        disable fork;
        check(sel_changes >= 3, $sformatf("orx_sel changed %0d times in 4 blocks", sel_changes));
        cfg_alternate = 1'b0;

        // BIST hold: writer stops, untaken banks dropped
        begin_section("hold");
        hold_cycles = 3000;
        repeat (3000) @(posedge clk);
        capture_hold = 1'b1;
        repeat (12) @(posedge clk);
        check(writer_held, "writer_held under capture_hold");
        check((bank_full & ~bank_busy) == 2'b00, "untaken bank kept under hold");
        repeat (3000) @(posedge clk);
        check(held_writes == 0, $sformatf("%0d writes while held", held_writes));
        capture_hold = 1'b0;
        repeat (6) @(posedge clk);
        check(!writer_held, "writer_held after hold");
        wait_blocks(2);

        // converter reset while the engine holds a bank
        begin_section("converter reset");
        hold_cycles = 6000;
        wait (engine_has != 2'b00);
        repeat (100) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (32) @(posedge clk);
        check(bank_full == 2'b00 && tx_a_men == 4'b0000 && lb_a_men == 4'b0000,
              "writer quiet in reset");
        @(negedge clk);
        rst_n = 1'b1;
        wait_blocks(3);

        // core reset: the banks return to the writer
        begin_section("core reset");
        hold_cycles = 20000;
        wait (engine_has != 2'b00);
        repeat (300) @(posedge clk);
        core_reset = 1'b1;
        cfg_capture = 1'b0;
        repeat (2) @(posedge clk);
        core_in_reset_conv = 1'b1;
        repeat (40) @(posedge clk);
        core_reset = 1'b0;
        cfg_capture = 1'b1;
        repeat (2) @(posedge clk);
        core_in_reset_conv = 1'b0;
        hold_cycles = 300;
        wait_blocks(3);

        // The writer takes a new CTRL word only once two synchronized copies
        // agree, two edges after the second synchronizer stage, so orx_sel
        // follows CTRL.chain at the fifth edge.
        begin_section("CTRL latency");
        cfg_capture = 1'b0;
        repeat (400) @(posedge clk);
        for (int k = 0; k < 4; k++) begin
            chain_latency(k % 2 == 0 ? 1'b0 : 1'b1, latency);
            check(latency == 5, $sformatf("orx_sel follows CTRL.chain after %0d edges, want 5",
                                          latency));
            repeat (5 + k) @(posedge clk);
        end

        // One write from (capture 0, chain 0) to (capture 1, chain 1) whose
        // capture bit reaches the writer a cycle before its chain bit, at
        // every phase of chain 0's tx_valid. The first block must be chain 1.
        begin_section("CTRL skew");
        for (int phase = 0; phase < 8; phase++) begin
            int          bank;
            int          chain;
            int          first;
            logic [14:0] tag;
            @(negedge clk);
            cfg_capture = 1'b0;
            cfg_chain   = 1'b0;
            repeat (400) @(posedge clk);
            wait (bank_full == 2'b00 && bank_busy == 2'b00);
            check(orx_sel == 1'b0, "orx_sel before the write");
            do @(negedge clk);
            while (cycle % 4 != phase % 4);
            cfg_capture = 1'b1;
            @(negedge clk);
            cfg_chain = 1'b1;
            next_block(bank, chain, first);
            check(chain == 1 && orx_sel == 1'b1,
                  $sformatf("phase %0d: first block after the write is of chain %0d", phase,
                            chain));
            wait_full(bank);
            tag = bank_tag[bank];
            check(tag[14] == 1'b1,
                  $sformatf("phase %0d: bank %0d tag chain bit %0d", phase, bank, tag[14]));
        end
        begin_section("done");

        $display("blocks taken: bank 0 %0d, bank 1 %0d", blocks[0], blocks[1]);
        if (errors == 0) $display("PASS tb_capture_writer");
        else $display("FAIL tb_capture_writer: %0d errors", errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_capture_writer: time-out");
        $finish;
    end

endmodule
