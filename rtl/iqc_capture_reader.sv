// ============================================================================
// iqc_capture_reader.sv    Block sequencer and capture read path
// ============================================================================

module iqc_capture_reader #(
    parameter int LAGS = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_en,

    input  logic             cfg_engine,
    input  logic [1:0]       state_valid,
    input  logic [3:0][31:0] align_cfg,
    input  logic             engine_hold,
    output logic             engine_idle,
    output logic             engine_busy,
    output logic             capture_held,
    input  logic             conv_in_reset,

    input  logic [1:0]       bank_full,
    input  logic [1:0][14:0] bank_tag,
    input  logic             writer_held,
    output logic [1:0]       bank_busy,

    output logic [3:0]       tx_b_men,
    output logic [7:0]       tx_b_addr,
    output logic [3:0]       lb_b_men,
    output logic [7:0]       lb_b_addr,
    // The engine never uses the three low bits of a TX sample, nor the unused
    // bits of a loopback word. Only the BIST collars read them.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0]     tx_read_data,
    input  logic [127:0]     lb_read_data,
    /* verilator lint_on UNUSEDSIGNAL */

    output logic             blk_valid,
    output logic             blk_chain,
    output logic [3:0]       blk_state,
    output logic [7:0]       blk_version,
    output logic [5:0]       blk_delay,
    output logic [15:0]      blk_mu,
    input  logic [4:0]       blk_sum_sel,
    output logic [47:0]      blk_sum_data,
    input  logic             blk_taken,
    output logic             blk_discard,
    output logic [2:0]       blk_discard_code
);

    localparam int PASSES       = (64 + LAGS - 1) / LAGS;
    localparam int STAT_PASSES  = PASSES >= 8 ? 8 : 4;
    localparam int COARSE_READS = 448 + LAGS - 1;
    localparam int COARSE_GAP   = 5;
    localparam int STREAM_READS = 447;
    localparam int STREAM_GAP   = 13;
    localparam int DRAIN        = 16;
    localparam int SET_HOLD     = 2048;

    // ------------------------------------------------------------------------
    // Converter-domain inputs
    // ------------------------------------------------------------------------

    logic [1:0] full_sync;
    logic       held_sync;

    iqc_sync #(.WIDTH(3)) u_bank_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     ({writer_held, bank_full}),
        .q     ({held_sync, full_sync})
    );

    assign capture_held = held_sync | conv_in_reset;

    // ------------------------------------------------------------------------
    // Block sequencer
    // ------------------------------------------------------------------------

    typedef enum logic [2:0] {
        IDLE,
        CHECK,
        COARSE,
        SEARCH,
        STREAM,
        DRAIN_WAIT,
        PRESENT,
        RELEASE
    } seq_state_t;

    seq_state_t  state;
    logic        bank;
    logic        prefer;
    logic [14:0] tag;
    logic [3:0]  pass;
    logic [6:0]  lag_base;
    logic [9:0]  count;
    logic        block_start;

    logic        search_done;
    logic [5:0]  delay;
    logic [15:0] mu;
    logic        lock_lost;

    logic [1:0]  take_ok;
    logic        take;
    logic        take_bank;
    logic        ignore;
    logic        changed;
    logic        coarse_end;
    logic        stream_end;
    logic        linger;
    logic        linger_bank;
    logic [10:0] linger_count;

    // The reader takes a bank only from a converter domain out of reset.
    assign take_ok   = full_sync & ~bank_busy;
    assign take      = (state == IDLE) && !engine_hold && !conv_in_reset && (take_ok != 2'b00);
    assign take_bank = take_ok[prefer] ? prefer : ~prefer;

    assign ignore  = !cfg_engine || !state_valid[tag[14]] || !tag[0];
    assign changed = tag[1];

    assign coarse_end = (count == 10'(COARSE_READS + COARSE_GAP - 1));
    assign stream_end = (pass == 4'd2) ? (count == 10'(STREAM_READS - 1))
                                       : (count == 10'(STREAM_READS + STREAM_GAP - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state            <= IDLE;
            bank             <= 1'b0;
            prefer           <= 1'b0;
            bank_busy        <= 2'b00;
            pass             <= '0;
            lag_base         <= '0;
            count            <= '0;
            block_start      <= 1'b0;
            blk_valid        <= 1'b0;
            blk_discard      <= 1'b0;
            blk_discard_code <= '0;
            blk_mu           <= '0;
            linger           <= 1'b0;
            linger_bank      <= 1'b0;
            linger_count     <= '0;
        end else begin
            block_start <= 1'b0;
            blk_discard <= 1'b0;

            // Lingering bank
            // A bank whose block went to the stat store stays busy for
            // SET_HOLD cycles after blk_taken. The writer would otherwise
            // capture the same chain again while its new set is written and
            // loaded, and that block would be discarded. Successive blk_taken
            // pulses are more than 4,700 cycles apart, so one lingering bank
            // is enough.
            if (linger && linger_count != '0) begin
                linger_count <= linger_count - 1'b1;
            end else if (linger && !full_sync[linger_bank]) begin
                bank_busy[linger_bank] <= 1'b0;
                linger                 <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (take) begin
                        bank                 <= take_bank;
                        prefer               <= ~take_bank;
                        bank_busy[take_bank] <= 1'b1;
                        block_start          <= 1'b1;
                        blk_mu               <= '0;
                        state                <= CHECK;
                    end
                end

                CHECK: begin
                    pass     <= '0;
                    lag_base <= '0;
                    count    <= '0;
                    if (ignore) begin
                        state <= RELEASE;
                    end else if (changed) begin
                        blk_discard      <= 1'b1;
                        blk_discard_code <= 3'd1;
                        state            <= RELEASE;
                    end else begin
                        state <= COARSE;
                    end
                end

                COARSE: begin
                    count <= count + 1'b1;
                    if (coarse_end) begin
                        count    <= '0;
                        pass     <= pass + 1'b1;
                        lag_base <= lag_base + 7'(LAGS);
                        if (pass == 4'(PASSES - 1)) begin
                            state <= SEARCH;
                        end
                    end
                end

                SEARCH: begin
                    pass  <= '0;
                    count <= '0;
                    if (search_done) begin
                        state <= STREAM;
                    end
                end

                STREAM: begin
                    count <= count + 1'b1;
                    if (stream_end) begin
                        count <= '0;
                        pass  <= pass + 1'b1;
                        if (pass == 4'd2) begin
                            state <= DRAIN_WAIT;
                        end
                    end
                end

                DRAIN_WAIT: begin
                    count <= count + 1'b1;
                    if (count == 10'(DRAIN - 1)) begin
                        blk_mu <= mu;
                        if (lock_lost) begin
                            blk_discard      <= 1'b1;
                            blk_discard_code <= 3'd2;
                            state            <= RELEASE;
                        end else begin
                            blk_valid <= 1'b1;
                            state     <= PRESENT;
                        end
                    end
                end

                PRESENT: begin
                    if (blk_taken) begin
                        blk_valid    <= 1'b0;
                        linger       <= 1'b1;
                        linger_bank  <= bank;
                        linger_count <= 11'(SET_HOLD - 1);
                        state        <= RELEASE;
                    end
                end

                RELEASE: begin
                    // busy falls only after the writer has dropped full
                    if (linger && linger_bank == bank) begin
                        state <= IDLE;
                    end else if (!full_sync[bank]) begin
                        bank_busy[bank] <= 1'b0;
                        state           <= IDLE;
                    end
                end

                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag <= '0;
        end else if (take) begin
            tag <= bank_tag[take_bank];
        end
    end

    assign engine_idle = (state == IDLE);
    assign engine_busy = (state != IDLE);

    assign blk_chain   = tag[14];
    assign blk_state   = tag[13:10];
    assign blk_version = tag[9:2];
    assign blk_delay   = delay;

    // ------------------------------------------------------------------------
    // Read schedule
    // ------------------------------------------------------------------------

    // A coarse pass reads loopback p LAGS + t for t = 0 to 446 + LAGS and TX
    // t - LAGS + 1. A stream pass reads TX t and loopback t + D + 2 for t = 0
    // to 446 and streams from t = 3.
    logic       coarse;
    logic       streaming;
    logic       rd_tx;
    logic       rd_lb;
    logic [8:0] tx_index;
    logic [8:0] lb_index;
    logic [8:0] tx_coarse_index;

    assign coarse          = (state == COARSE);
    assign streaming       = (state == STREAM);
    assign tx_coarse_index = count[8:0] - 9'(LAGS - 1);

    always_comb begin
        rd_tx    = 1'b0;
        rd_lb    = 1'b0;
        tx_index = count[8:0];
        lb_index = count[8:0] + {3'b000, delay} + 9'd2;
        if (coarse) begin
            rd_lb    = (count < 10'(COARSE_READS));
            rd_tx    = (count >= 10'(LAGS - 1)) && rd_lb;
            tx_index = tx_coarse_index;
            lb_index = count[8:0] + {2'b00, lag_base};
        end else if (streaming) begin
            rd_lb = (count < 10'(STREAM_READS));
            rd_tx = rd_lb;
        end
    end

    // read flags, carried along with the data
    typedef struct packed {
        logic [1:0] tx_macro;
        logic [1:0] lb_macro;
        logic       coarse_tx;
        logic       coarse_lb;
        logic       coarse_first;
        logic       coarse_last;
        logic       stat_step;
        logic       stat_first;
        logic [1:0] stat_lag;
        logic       stat_half;
        logic       abs_tx;
        logic       abs_lb;
        logic       strm_valid;
        logic       strm_first;
        logic [1:0] strm_phase;
    } read_flags_t;

    read_flags_t flags_now;
    read_flags_t flags_launch;
    read_flags_t flags_read;
    read_flags_t flags_held;

    always_comb begin
        flags_now              = '0;
        flags_now.tx_macro     = {bank, tx_index[8]};
        flags_now.lb_macro     = {bank, lb_index[8]};
        flags_now.coarse_tx    = coarse && rd_tx;
        flags_now.coarse_lb    = coarse && rd_lb;
        flags_now.coarse_first = (tx_index == 9'd0);
        flags_now.coarse_last  = (tx_index == 9'd447);
        flags_now.stat_step    = coarse && rd_tx && (pass < 4'(STAT_PASSES))
                                 && (tx_index >= 9'd3) && (tx_index <= 9'd446);
        flags_now.stat_first   = (tx_index == 9'd3);
        flags_now.stat_lag     = STAT_PASSES == 8 ? pass[2:1] : pass[1:0];
        flags_now.stat_half    = STAT_PASSES == 8 && pass[0];
        flags_now.abs_tx       = coarse && rd_tx && (pass == 4'd0);
        flags_now.abs_lb       = coarse && rd_lb && (pass == 4'd0) && (count <= 10'd447);
        flags_now.strm_valid   = streaming && rd_tx && (count >= 10'd3);
        flags_now.strm_first   = (count == 10'd3);
        flags_now.strm_phase   = pass[1:0];
    end

    // port B strobes and flags at edge -1, flags to edge 1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_b_men     <= 4'b0000;
            lb_b_men     <= 4'b0000;
            flags_launch <= '0;
            flags_read   <= '0;
            flags_held   <= '0;
        end else begin
            tx_b_men     <= rd_tx ? 4'b0001 << {bank, tx_index[8]} : 4'b0000;
            lb_b_men     <= rd_lb ? 4'b0001 << {bank, lb_index[8]} : 4'b0000;
            flags_launch <= flags_now;
            flags_read   <= flags_launch;
            flags_held   <= flags_read;
        end
    end

    always_ff @(posedge clk) begin
        if (rd_tx) begin
            tx_b_addr <= tx_index[7:0];
        end
        if (rd_lb) begin
            lb_b_addr <= lb_index[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Macro read registers
    // ------------------------------------------------------------------------

    // Each wrapper registers its macro's output at edge 1. The engine takes
    // 26 TX and 24 loopback bits of each word.
    logic [3:0][25:0] tx_hold;
    logic [3:0][23:0] lb_hold;

    for (genvar k = 0; k < 4; k++) begin : g_hold
        assign tx_hold[k] = {tx_read_data[32*k+19 +: 13], tx_read_data[32*k+3 +: 13]};
        assign lb_hold[k] = {lb_read_data[32*k+16 +: 12], lb_read_data[32*k +: 12]};
    end

    // ------------------------------------------------------------------------
    // Select stage
    // ------------------------------------------------------------------------

    // (x + 8) >>> 4, where only the top of the positive range can overflow
    function automatic logic [11:0] round_tx(logic [12:0] value);
        logic [12:0] rounded;
        rounded = {value[12], value[12:1]} + {12'd0, value[0]};
        return (rounded[12:11] == 2'b01) ? 12'h7FF : rounded[11:0];
    endfunction

    logic [25:0] tx_pick;
    logic [23:0] lb_pick;
    logic [23:0] strm_x;
    logic [71:0] strm_xd;
    logic [95:0] strm_y;
    logic [7:0]  tx_coarse;

    assign tx_pick = tx_hold[flags_held.tx_macro];
    assign lb_pick = lb_hold[flags_held.lb_macro];

    // The history and the window shift every cycle. Reads within a pass are
    // back to back, and every pass reads the samples it needs before its
    // first use, so whatever shifts in between passes is pushed out unused.
    always_ff @(posedge clk) begin
        strm_x    <= {round_tx(tx_pick[25:13]), round_tx(tx_pick[12:0])};
        strm_xd   <= {strm_xd[47:0], strm_x};
        tx_coarse <= {tx_pick[25:22], tx_pick[12:9]};
        strm_y    <= {lb_pick, strm_y[95:24]};
    end

    typedef struct packed {
        logic       coarse_tx;
        logic       coarse_lb;
        logic       coarse_first;
        logic       coarse_last;
        logic       stat_step;
        logic       stat_first;
        logic [1:0] stat_lag;
        logic       stat_half;
        logic       abs_tx;
        logic       abs_lb;
        logic       strm_valid;
        logic       strm_first;
    } stage_flags_t;

    stage_flags_t flags_out;
    logic [1:0]   strm_phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags_out  <= '0;
            strm_phase <= '0;
        end else begin
            flags_out.coarse_tx    <= flags_held.coarse_tx;
            flags_out.coarse_lb    <= flags_held.coarse_lb;
            flags_out.coarse_first <= flags_held.coarse_first;
            flags_out.coarse_last  <= flags_held.coarse_last;
            flags_out.stat_step    <= flags_held.stat_step;
            flags_out.stat_first   <= flags_held.stat_first;
            flags_out.stat_lag     <= flags_held.stat_lag;
            flags_out.stat_half    <= flags_held.stat_half;
            flags_out.abs_tx       <= flags_held.abs_tx;
            flags_out.abs_lb       <= flags_held.abs_lb;
            flags_out.strm_valid   <= flags_held.strm_valid;
            flags_out.strm_first   <= flags_held.strm_first;
            if (flags_held.strm_valid) begin
                strm_phase <= flags_held.strm_phase;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Coarse search and TX statistics
    // ------------------------------------------------------------------------

    logic [1:0]  quadrant;
    logic [47:0] tx_sum_data;
    logic [31:0] tx_absum;
    logic [31:0] lb_absum;

    iqc_coarse_search #(.LAGS(LAGS)) u_coarse_search (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .block_start (block_start),
        .lb_step     (flags_out.coarse_lb),
        .lb_coarse   ({strm_y[95:92], strm_y[83:80]}),
        .tx_step     (flags_out.coarse_tx),
        .tx_first    (flags_out.coarse_first),
        .tx_last     (flags_out.coarse_last),
        .tx_coarse   (tx_coarse),
        .search_done (search_done),
        .delay       (delay),
        .quadrant    (quadrant)
    );

    iqc_tx_stats #(.LAGS(LAGS)) u_tx_stats (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .block_start (block_start),
        .stat_step   (flags_out.stat_step),
        .stat_first  (flags_out.stat_first),
        .stat_lag    (flags_out.stat_lag),
        .stat_half   (flags_out.stat_half),
        .abs_tx_step (flags_out.abs_tx),
        .abs_lb_step (flags_out.abs_lb),
        .x_now       (strm_x),
        .x_hist      (strm_xd),
        .y_new       (strm_y[95:72]),
        .sum_sel     (blk_sum_sel),
        .sum_data    (tx_sum_data),
        .tx_absum    (tx_absum),
        .lb_absum    (lb_absum)
    );

    // ------------------------------------------------------------------------
    // Aligner and correlator
    // ------------------------------------------------------------------------

    logic [47:0] corr_sum_data;
    logic        pipe_busy;
    logic        interp_valid;
    logic        interp_pass_b;
    logic [23:0] interp_y;

    iqc_aligner u_aligner (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .strm_valid    (flags_out.strm_valid),
        .strm_phase    (strm_phase),
        .strm_first    (flags_out.strm_first),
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

    iqc_correlator u_correlator (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .strm_valid    (flags_out.strm_valid),
        .strm_phase    (strm_phase),
        .strm_first    (flags_out.strm_first),
        .strm_x        (strm_x),
        .strm_xd       (strm_xd),
        .pipe_busy     (pipe_busy),
        .interp_valid  (interp_valid),
        .interp_pass_b (interp_pass_b),
        .interp_y      (interp_y),
        .corr_sum_sel  (blk_sum_sel),
        .corr_sum_data (corr_sum_data),
        .blk_valid     (blk_valid)
    );

    assign blk_sum_data = (blk_sum_sel < 5'd15) ? tx_sum_data : corr_sum_data;

endmodule
