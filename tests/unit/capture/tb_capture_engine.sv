// ============================================================================
// tb_capture_engine.sv    Reader with the aligner and correlator
// ============================================================================

`timescale 1ns / 1ps

module tb_capture_engine;

    parameter int LAGS  = 8;
    parameter int CASES = 6;

    // ========================================================================
    // Clock, reset and DUT
    // ========================================================================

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
    logic [1:0][14:0] bank_tag = '0;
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

    // ========================================================================
    // Capture macros, port B
    // ========================================================================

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

    logic [1:0] busy_late [3];

    always @(posedge clk) begin
        busy_late[0] <= bank_busy;
        busy_late[1] <= busy_late[0];
        busy_late[2] <= busy_late[1];
        for (int b = 0; b < 2; b++) begin
            if (busy_late[2][b]) bank_full[b] <= 1'b0;
        end
    end

    // ========================================================================
    // Cases
    // ========================================================================

    string        folder;
    logic [31:0]  mem_file [1024];
    logic [47:0]  exp_file [19];
    logic [47:0]  eng_file [21];
    int           errors = 0;

    task automatic check(input bit ok, input string what);
        if (!ok) begin
            errors++;
            $display("ERROR %0t: %s", $time, what);
        end
    endtask

    task automatic run_case(input int index, input int bank);
        int          guard = 0;
        bit          lost;
        logic [47:0] want;
        $readmemh($sformatf("%s/case%0d_mem.hex", folder, index), mem_file);
        $readmemh($sformatf("%s/case%0d_exp.hex", folder, index), exp_file);
        $readmemh($sformatf("%s/case%0d_engine.hex", folder, index), eng_file);
        for (int n = 0; n < 512; n++) begin
            tx_mem[2*bank + n/256][n%256] = mem_file[n];
            lb_mem[2*bank + n/256][n%256] = mem_file[512 + n];
        end
        for (int r = 0; r < 4; r++) align_cfg[r] = eng_file[r][31:0];
        lost = eng_file[5][0];

        @(negedge clk);
        bank_tag[bank]  = {1'b0, 4'd1, 8'd2, 1'b0, 1'b1};
        bank_full[bank] = 1'b1;
        while (!blk_valid && !blk_discard && guard < 10000) begin
            @(posedge clk);
            guard++;
        end
        #1;
        check(blk_delay == exp_file[0][5:0], $sformatf("case %0d D %0d", index, blk_delay));
        check(blk_mu == eng_file[4][15:0],
              $sformatf("case %0d mu %0d want %0d", index, $signed(blk_mu),
                        $signed(eng_file[4][15:0])));
        if (lost) begin
            check(blk_discard && blk_discard_code == 3'd2, $sformatf("case %0d no lock loss", index));
        end else begin
            check(blk_valid, $sformatf("case %0d no blk_valid", index));
            for (int w = 0; w < 30; w++) begin
                @(negedge clk);
                blk_sum_sel = 5'(w);
                #1;
                want = (w < 15) ? exp_file[4 + w] : eng_file[6 + w - 15];
                check(blk_sum_data == want,
                      $sformatf("case %0d word %0d got %h want %h", index, w, blk_sum_data, want));
            end
            @(negedge clk);
            blk_taken = 1'b1;
            @(negedge clk);
            blk_taken = 1'b0;
        end
        // a block taken by the stat store keeps its bank for 2,048 cycles
        guard = 0;
        while (bank_busy[bank] && guard < 2100) begin
            @(posedge clk);
            guard++;
        end
        check(!bank_busy[bank], "bank not released");
        $display("case %0d: D %0d, mu %0d, lock lost %0d", index, blk_delay, $signed(blk_mu), lost);
    endtask

    initial begin
        if (!$value$plusargs("vectors=%s", folder)) folder = "vectors";
        repeat (4) @(posedge clk);
        rst_n = 1'b1;
        repeat (4) @(posedge clk);
        for (int c = 0; c < CASES; c++) begin
            run_case(c, c % 2);
        end
        if (errors == 0) $display("PASS tb_capture_engine LAGS=%0d", LAGS);
        else $display("FAIL tb_capture_engine LAGS=%0d: %0d errors", LAGS, errors);
        $finish;
    end

    initial begin
        #20ms;
        $display("FAIL tb_capture_engine: time-out");
        $finish;
    end

endmodule
