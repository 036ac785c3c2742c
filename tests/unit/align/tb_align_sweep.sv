// ============================================================================
// tb_align_sweep.sv    Timing-loop accuracy over delay and phase
// ============================================================================

`timescale 1ns / 1ps

module tb_align_sweep;

    import iqc_align_pkg::*;

    localparam int BLOCKS    = `SWEEP_BLOCKS;
    localparam int SAMPLES   = 444;
    localparam int PASS_GAP  = MU_WRITE_EDGE - 2;
    localparam int BLOCK_GAP = 40;
    localparam int CASES_MAX = 256;

    // Bounds of the datapath specification, section 5.2.10
    localparam real ERROR_BOUND    = 0.15;
    localparam real IMAGE_BOUND_DB = -38.0;

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [191:0] stream_mem [BLOCKS * SAMPLES];

    int case_index  [BLOCKS];
    int block_index [BLOCKS];
    int delay_q15   [BLOCKS];
    int phase_deg   [BLOCKS];
    int delay_found [BLOCKS];
    int quadrant_in [BLOCKS];
    int tx_sum      [BLOCKS];
    int lb_sum      [BLOCKS];
    int mu_model    [BLOCKS];
    int lost_model  [BLOCKS];
    int sample_count[BLOCKS];
    int image_cdb   [BLOCKS];

    real error_bound;
    real image_bound_db;

    initial begin
        int handle;
        int fields;
        $readmemh({`VECTORS, "/sweep_stream.hex"}, stream_mem);
        handle = $fopen({`VECTORS, "/sweep_blocks.txt"}, "r");
        if (handle == 0) begin
            $display("FAIL tb_align_sweep: no block file");
            $finish;
        end
        for (int b = 0; b < BLOCKS; b++) begin
            fields = $fscanf(handle, "%d %d %d %d %d %d %d %d %d %d %d %d\n", case_index[b], block_index[b],
                             delay_q15[b], phase_deg[b], delay_found[b], quadrant_in[b], tx_sum[b], lb_sum[b],
                             mu_model[b], lost_model[b], sample_count[b], image_cdb[b]);
            if (fields != 12 || sample_count[b] != SAMPLES || case_index[b] >= CASES_MAX) begin
                $display("FAIL tb_align_sweep: block %0d unreadable", b);
                $finish;
            end
        end
        $fclose(handle);
        error_bound    = ERROR_BOUND;
        image_bound_db = IMAGE_BOUND_DB;
        void'($value$plusargs("error_bound=%f", error_bound));
        void'($value$plusargs("image_bound_db=%f", image_bound_db));
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         strm_valid = 1'b0;
    logic [1:0]   strm_phase = 2'd0;
    logic         strm_first = 1'b0;
    logic [23:0]  strm_x = '0;
    logic [95:0]  strm_y = '0;
    logic [1:0]   quadrant = '0;
    logic [31:0]  tx_absum = '0;
    logic [31:0]  lb_absum = '0;
    logic [127:0] align_cfg = ALIGN_CFG_RESET;

    logic [15:0]  mu;
    logic         lock_lost;
    logic         pipe_busy;
    logic         interp_valid;
    logic         interp_pass_b;
    logic [23:0]  interp_y;

    always #3.636 clk = !clk;

    iqc_aligner u_aligner (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .strm_valid    (strm_valid),
        .strm_phase    (strm_phase),
        .strm_first    (strm_first),
        .strm_x        (strm_x),
        .strm_y        (strm_y),
        .quadrant      (quadrant),
        .tx_absum      (tx_absum),
        .lb_absum      (lb_absum),
        .align_cfg     (align_cfg),
        .mu            (mu),
        .lock_lost     (lock_lost),
        .pipe_busy     (pipe_busy),
        .interp_valid  (interp_valid),
        .interp_pass_b (interp_pass_b),
        .interp_y      (interp_y)
    );

    // ------------------------------------------------------------------------
    // Stream driver
    // ------------------------------------------------------------------------

    task automatic run_pass(input int block, input logic [1:0] phase);
        logic [191:0] word;
        for (int k = 0; k < SAMPLES; k++) begin
            word = stream_mem[block * SAMPLES + k];
            @(posedge clk);
            #0.5;
            strm_valid = 1'b1;
            strm_phase = phase;
            strm_first = k == 0;
            strm_x     = word[23:0];
            strm_y     = word[191:96];
        end
    endtask

    task automatic stop_stream();
        @(posedge clk);
        #0.5;
        strm_valid = 1'b0;
        strm_first = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) @(posedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    int  failures = 0;
    int  cases = 0;
    real worst_error [CASES_MAX];
    real image_db    [CASES_MAX];
    real case_delay  [CASES_MAX];
    int  case_phase  [CASES_MAX];

    function automatic real magnitude(input real value);
        return value < 0.0 ? -value : value;
    endfunction

    task automatic check_block(input int b);
        int  c;
        real error;
        c = case_index[b];
        error = real'(delay_found[b]) + real'($signed(mu)) / 32768.0 - real'(delay_q15[b]) / 32768.0;
        if ($signed(mu) != mu_model[b] || lock_lost !== lost_model[b][0]) begin
            $display("FAIL block %0d of case %0d: mu %0d lock_lost %0d, model %0d %0d", block_index[b], c,
                     $signed(mu), lock_lost, mu_model[b], lost_model[b]);
            failures++;
        end
        if (lock_lost !== 1'b0) begin
            $display("FAIL block %0d of case %0d: lock lost", block_index[b], c);
            failures++;
        end
        if (magnitude(error) > error_bound) begin
            $display("FAIL block %0d of case %0d: settled error %.4f sample, bound %.4f", block_index[b], c, error,
                     error_bound);
            failures++;
        end
        if (block_index[b] == 0) begin
            cases++;
            worst_error[c] = 0.0;
            image_db[c]    = real'(image_cdb[b]) / 100.0;
            case_delay[c]  = real'(delay_q15[b]) / 32768.0;
            case_phase[c]  = phase_deg[b];
            if (image_db[c] > image_bound_db) begin
                $display("FAIL case %0d: image %.2f dB after convergence, bound %.2f dB", c, image_db[c],
                         image_bound_db);
                failures++;
            end
        end
        if (magnitude(error) > worst_error[c])
            worst_error[c] = magnitude(error);
    endtask

    // Delay down, phase across, in the order of the case file
    task automatic print_table(input bit image);
        string line;
        int    c;
        c = 0;
        line = "delay ";
        for (int k = 0; k < cases && case_delay[k] == case_delay[0]; k++)
            line = {line, $sformatf(" %7.0f", real'(case_phase[k]))};
        $display("%s", line);
        while (c < cases) begin
            line = $sformatf("%6.2f", case_delay[c]);
            for (int k = c; k < cases && case_delay[k] == case_delay[c]; k++)
                line = {line, image ? $sformatf(" %7.2f", image_db[k]) : $sformatf(" %7.4f", worst_error[k])};
            for (real delay = case_delay[c]; c < cases && case_delay[c] == delay; c++)
                ;
            $display("%s", line);
        end
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        real worst;
        real highest;
        idle(5);
        rst_n = 1'b1;
        idle(5);
        for (int b = 0; b < BLOCKS; b++) begin
            tx_absum = 32'(tx_sum[b]);
            lb_absum = 32'(lb_sum[b]);
            quadrant = 2'(quadrant_in[b]);
            idle(2);
            run_pass(b, PHASE_SETTLE);
            stop_stream();
            idle(PASS_GAP - 1);
            run_pass(b, PHASE_STATS_A);
            run_pass(b, PHASE_STATS_B);
            stop_stream();
            idle(BLOCK_GAP);
            check_block(b);
        end
        worst   = 0.0;
        highest = -200.0;
        for (int c = 0; c < cases; c++) begin
            worst   = worst_error[c] > worst ? worst_error[c] : worst;
            highest = image_db[c] > highest ? image_db[c] : highest;
        end
        $display("Worst settled error over the blocks of each loop (sample), phase in degrees across");
        print_table(1'b0);
        $display("Image level after convergence (dB)");
        print_table(1'b1);
        $display("%0d loops, %0d blocks: worst settled error %.4f sample (bound %.4f), worst image %.2f dB (bound %.2f)",
                 cases, BLOCKS, worst, error_bound, highest, image_bound_db);
        if (failures == 0 && cases > 0)
            $display("PASS tb_align_sweep %0d loops", cases);
        else
            $display("FAIL tb_align_sweep %0d failures", failures);
        $finish;
    end

endmodule
