// ============================================================================
// tb_capture_crossing.sv    Bank handshake under resets at every offset
// ============================================================================

`timescale 1ns / 1ps

module tb_capture_crossing;

    parameter int LAGS = 12;

    // ========================================================================
    // Clocks, resets and flags as in the top
    // ========================================================================

    logic clk_conv = 1'b0;
    logic clk_core = 1'b0;

    always #4.069 clk_conv = ~clk_conv;
    always #3.636 clk_core = ~clk_core;

    logic rst_conv_pin = 1'b0;
    logic rst_core_pin = 1'b0;
    logic conv_rst_n;
    logic core_rst_n;
    logic conv_running_core;
    logic core_running_conv;
    logic conv_in_reset;
    logic core_in_reset_conv;

    iqc_reset_sync u_conv_reset (
        .clk       (clk_conv),
        .rst_pin_n (rst_conv_pin),
        .test_mode (1'b0),
        .rst_n     (conv_rst_n)
    );

    iqc_reset_sync u_core_reset (
        .clk       (clk_core),
        .rst_pin_n (rst_core_pin),
        .test_mode (1'b0),
        .rst_n     (core_rst_n)
    );

    iqc_sync u_conv_flag (
        .clk   (clk_core),
        .rst_n (1'b1),
        .d     (conv_rst_n),
        .q     (conv_running_core)
    );

    iqc_sync u_core_flag (
        .clk   (clk_conv),
        .rst_n (1'b1),
        .d     (core_rst_n),
        .q     (core_running_conv)
    );

    assign conv_in_reset      = !conv_running_core;
    assign core_in_reset_conv = !core_running_conv;

    // ========================================================================
    // Sample sources
    // ========================================================================

    // TX I of sample s is (s mod 2048) - 1024 in x12 units, Q marks the
    // chain. Loopback I counts the same way, so a torn bank breaks the count.
    logic [1:0][31:0] tx_sample = '0;
    logic [1:0]       tx_valid = 2'b00;
    logic [11:0]      orx_i = '0;
    logic [11:0]      orx_q = 12'd500;
    logic             orx_valid = 1'b0;
    int               conv_cycle = 0;
    int               tx_seq [2] = '{0, 0};
    int               orx_seq = 0;

    function automatic logic [11:0] count12(input int value);
        return 12'((value % 2048) - 1024);
    endfunction

    always @(posedge clk_conv) begin
        conv_cycle <= conv_cycle + 1;
    end

    always @(negedge clk_conv) begin
        tx_valid  <= 2'b00;
        orx_valid <= 1'b0;
        for (int c = 0; c < 2; c++) begin
            if (conv_cycle % 4 == 2 * c) begin
                tx_valid[c]  <= 1'b1;
                tx_sample[c] <= {c == 0 ? 12'd1000 : -12'd1000, 4'h0, count12(tx_seq[c]), 4'h0};
                tx_seq[c]    <= tx_seq[c] + 1;
            end
        end
        if (conv_cycle % 4 == 3) begin
            orx_valid <= 1'b1;
            orx_i     <= count12(orx_seq);
            orx_seq   <= orx_seq + 1;
        end
    end

    // ========================================================================
    // Writer, reader and the capture macros
    // ========================================================================

    logic             orx_sel;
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
    logic [127:0]     tx_b_dout;
    logic [3:0]       lb_b_men;
    logic [7:0]       lb_b_addr;
    logic [127:0]     lb_b_dout;
    logic [127:0]     tx_read_data;
    logic [127:0]     lb_read_data;
    logic             capture_held;
    logic             engine_idle;
    logic             engine_busy;
    logic             blk_valid;
    logic             blk_chain;
    logic [3:0]       blk_state;
    logic [7:0]       blk_version;
    logic [5:0]       blk_delay;
    logic [15:0]      blk_mu;
    logic [47:0]      blk_sum_data;
    logic             blk_taken = 1'b0;
    logic             blk_discard;
    logic [2:0]       blk_discard_code;

    // CTRL and the state-valid bits come from core registers with reset.
    logic cfg_on;
    logic engine_on = 1'b1;

    assign cfg_on = core_rst_n;

    iqc_capture_writer u_writer (
        .clk                (clk_conv),
        .rst_n              (conv_rst_n),
        .tx_sample          (tx_sample),
        .tx_valid           (tx_valid),
        .active_state       ('0),
        .active_version     ('0),
        .orx_i              (orx_i),
        .orx_q              (orx_q),
        .orx_valid          (orx_valid),
        .orx_sel            (orx_sel),
        .cfg_capture        (cfg_on),
        .cfg_alternate      (cfg_on),
        .cfg_chain          (1'b0),
        .state_valid        ({cfg_on, cfg_on}),
        .capture_hold       (1'b0),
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

    iqc_capture_reader #(.LAGS(LAGS)) u_reader (
        .clk              (clk_core),
        .rst_n            (core_rst_n),
        .scan_en          (1'b0),
        .cfg_engine       (cfg_on & engine_on),
        .state_valid      ({cfg_on, cfg_on}),
        .align_cfg        ('0),
        .engine_hold      (1'b0),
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
        .blk_sum_sel      (5'd0),
        .blk_sum_data     (blk_sum_data),
        .blk_taken        (blk_taken),
        .blk_discard      (blk_discard),
        .blk_discard_code (blk_discard_code)
    );

    logic [31:0] tx_mem [4][256];
    logic [31:0] lb_mem [4][256];

    int errors = 0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            if (errors < 20) $display("ERROR %0t: %s", $time, what);
        end
    endtask

    // A port A write to a bank that the reader shows busy is the fault that
    // the handshake exists to prevent.
    always @(posedge clk_conv) begin
        for (int k = 0; k < 4; k++) begin
            if (tx_a_men[k]) begin
                tx_mem[k][tx_a_addr] <= tx_a_din;
                check(!bank_busy[k / 2], $sformatf("TX write into busy bank %0d", k / 2));
            end
            if (lb_a_men[k]) begin
                lb_mem[k][lb_a_addr] <= lb_a_din;
                check(!bank_busy[k / 2], $sformatf("LB write into busy bank %0d", k / 2));
            end
        end
    end

    always @(posedge clk_core) begin
        for (int k = 0; k < 4; k++) begin
            if (tx_b_men[k]) tx_b_dout[32*k +: 32] <= tx_mem[k][tx_b_addr];
            if (lb_b_men[k]) lb_b_dout[32*k +: 32] <= lb_mem[k][lb_b_addr];
        end
    end

    // wrapper read registers
    always @(posedge clk_core) begin
        tx_read_data <= tx_b_dout;
        lb_read_data <= lb_b_dout;
    end

    // ========================================================================
    // Stream and block checks
    // ========================================================================

    int blocks = 0;
    int samples = 0;

    function automatic logic [10:0] low(input logic [23:0] sample);
        return sample[10:0];
    endfunction

    always @(posedge clk_core) begin
        if (u_reader.u_aligner.strm_valid) begin
            logic [23:0] x;
            logic [95:0] y;
            x = u_reader.u_aligner.strm_x;
            y = u_reader.u_aligner.strm_y;
            check(low(x) == low(u_reader.u_correlator.strm_xd[23:0]) + 11'd1, "TX count broken");
            for (int k = 0; k < 3; k++) begin
                check(low(y[24*k +: 24]) + 11'd1 == low(y[24*k+24 +: 24]), "loopback count broken");
            end
            check(x[23:12] == (blk_chain ? -12'sd1000 : 12'sd1000), "TX of the wrong chain");
            samples++;
        end
        blk_taken <= 1'b0;
        if (blk_valid && !blk_taken) begin
            blk_taken <= 1'b1;
            blocks++;
        end
        check(!blk_discard, "block discarded");
    end

    // A bank is taken at most once for each time it was filled.
    int         fills [2] = '{0, 0};
    int         takes [2] = '{0, 0};
    logic [1:0] full_seen = 2'b00;
    logic [1:0] busy_seen = 2'b00;

    always @(posedge clk_conv) begin
        for (int b = 0; b < 2; b++) begin
            if (bank_full[b] && !full_seen[b]) fills[b]++;
        end
        full_seen <= bank_full;
    end

    always @(posedge clk_core) begin
        for (int b = 0; b < 2; b++) begin
            if (bank_busy[b] && !busy_seen[b]) begin
                takes[b]++;
                check(takes[b] <= fills[b], $sformatf("bank %0d taken twice", b));
            end
        end
        busy_seen <= bank_busy;
    end

    // ========================================================================
    // Reset sweep
    // ========================================================================

    task automatic wait_blocks(input int count, input string where);
        int target;
        int guard = 0;
        target = blocks + count;
        while (blocks < target && guard < 60000) begin
            @(posedge clk_core);
            guard++;
        end
        check(blocks >= target, $sformatf("stalled after %s", where));
    endtask

    // event 0 full rises, 1 busy rises, 2 full falls, 3 busy falls
    task automatic wait_event(input int which);
        logic [1:0] previous;
        previous = (which == 1 || which == 3) ? bank_busy : bank_full;
        forever begin
            @(posedge clk_core);
            case (which)
                0: if ((bank_full & ~previous) != 2'b00) return;
                1: if ((bank_busy & ~previous) != 2'b00) return;
                2: if ((~bank_full & previous) != 2'b00) return;
                default: if ((~bank_busy & previous) != 2'b00) return;
            endcase
            previous = (which == 1 || which == 3) ? bank_busy : bank_full;
        end
    endtask

    task automatic pulse_reset(input int kind);
        @(negedge clk_conv);
        if (kind != 1) rst_conv_pin = 1'b0;
        if (kind != 0) rst_core_pin = 1'b0;
        repeat (32) @(posedge clk_conv);
        @(negedge clk_conv);
        rst_conv_pin = 1'b1;
        rst_core_pin = 1'b1;
    endtask

    string kind_names [3] = '{"converter", "core", "both"};
    string event_names [4] = '{"full rise", "busy rise", "full fall", "busy fall"};

    initial begin
        repeat (40) @(posedge clk_conv);
        rst_conv_pin = 1'b1;
        rst_core_pin = 1'b1;
        wait_blocks(2, "start");

        for (int kind = 0; kind < 3; kind++) begin
            for (int which = 0; which < 4; which++) begin
                for (int offset = 0; offset < 8; offset++) begin
                    wait_event(which);
                    repeat (offset) @(posedge clk_core);
                    pulse_reset(kind);
                    wait_blocks(2, $sformatf("%s reset %0d cycles after %s", kind_names[kind],
                                             offset, event_names[which]));
                end
            end
            $display("%s reset: %0d blocks, %0d stream samples checked so far",
                     kind_names[kind], blocks, samples);
        end

        // with the engine off every bank is released at once
        engine_on = 1'b0;
        begin
            int target;
            int guard = 0;
            target = takes[0] + takes[1] + 6;
            while (takes[0] + takes[1] < target && guard < 60000) begin
                @(posedge clk_core);
                guard++;
            end
            check(takes[0] + takes[1] >= target, "no takes with the engine off");
        end
        engine_on = 1'b1;
        wait_blocks(2, "engine on again");
        $display("takes: bank 0 %0d of %0d fills, bank 1 %0d of %0d fills",
                 takes[0], fills[0], takes[1], fills[1]);

        if (errors == 0) $display("PASS tb_capture_crossing");
        else $display("FAIL tb_capture_crossing: %0d errors", errors);
        $finish;
    end

endmodule
