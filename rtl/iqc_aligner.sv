// ============================================================================
// iqc_aligner.sv    Farrow interpolator and early-late timing loop
// ============================================================================

module iqc_aligner
    import iqc_align_pkg::*;
(
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    input  logic         strm_valid,
    input  logic [1:0]   strm_phase,
    input  logic         strm_first,
    input  logic [23:0]  strm_x,
    input  logic [95:0]  strm_y,
    input  logic [1:0]   quadrant,
    input  logic [31:0]  tx_absum,
    input  logic [31:0]  lb_absum,
    input  logic [127:0] align_cfg,

    output logic [15:0]  mu,
    output logic         lock_lost,
    output logic         pipe_busy,
    output logic         interp_valid,
    output logic         interp_pass_b,
    output logic [23:0]  interp_y
);

    // ------------------------------------------------------------------------
    // Settings
    // ------------------------------------------------------------------------

    logic [5:0]  kp_base_acquire;
    logic [5:0]  kp_base_track;
    logic [5:0]  ki_base_acquire;
    logic [5:0]  ki_base_track;
    logic [8:0]  gear_samples;
    logic [15:0] manual_mu;
    logic        manual;

    assign kp_base_acquire = align_cfg[5:0];
    assign kp_base_track   = align_cfg[21:16];
    assign ki_base_acquire = align_cfg[37:32];
    assign ki_base_track   = align_cfg[53:48];
    assign gear_samples    = align_cfg[72:64];
    assign manual_mu       = align_cfg[111:96];
    assign manual          = align_cfg[127];

    // ------------------------------------------------------------------------
    // Loop gain normalization
    // ------------------------------------------------------------------------

    // Halving search, since a priority loop over 31 bits synthesizes to a
    // chain that missed the cycle after the tree stage (run R21)
    function automatic logic [4:0] msb_index(input logic [31:0] value);
        logic [31:0] part;
        part = value;

        msb_index[4] = |part[31:16];
        if (msb_index[4]) part[15:0] = part[31:16];
        msb_index[3] = |part[15:8];
        if (msb_index[3]) part[7:0] = part[15:8];
        msb_index[2] = |part[7:4];
        if (msb_index[2]) part[3:0] = part[7:4];
        msb_index[1] = |part[3:2];
        if (msb_index[1]) part[1:0] = part[3:2];
        msb_index[0] = part[1];
    endfunction

    function automatic logic signed [4:0] gain_shift(input logic [5:0] level,
                                                     input logic [5:0] base);
        logic signed [7:0] difference;
        difference = 8'(level) - 8'(base);
        if (difference > 8'sd15) begin
            gain_shift = 5'sd15;
        end else if (difference < -8'sd15) begin
            gain_shift = -5'sd15;
        end else begin
            gain_shift = difference[4:0];
        end
    endfunction

    logic [5:0]        level;
    logic signed [4:0] shift_kp_acquire;
    logic signed [4:0] shift_ki_acquire;
    logic signed [4:0] shift_kp_track;
    logic signed [4:0] shift_ki_track;

    assign level = 6'(msb_index(tx_absum)) + 6'(msb_index(lb_absum));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            shift_kp_acquire <= '0;
            shift_ki_acquire <= '0;
            shift_kp_track   <= '0;
            shift_ki_track   <= '0;
        end else begin
            shift_kp_acquire <= gain_shift(level, kp_base_acquire);
            shift_ki_acquire <= gain_shift(level, ki_base_acquire);
            shift_kp_track   <= gain_shift(level, kp_base_track);
            shift_ki_track   <= gain_shift(level, ki_base_track);
        end
    end

    // ------------------------------------------------------------------------
    // Pipeline control, edges 3 to 11
    // ------------------------------------------------------------------------

    logic [11:3] valid_pipe;
    logic [11:3] settle_pipe;
    logic [10:3] pass_b_pipe;
    logic        stream_settle;
    logic        block_start;

    assign stream_settle = strm_phase == PHASE_SETTLE;
    assign block_start   = strm_valid && strm_first && stream_settle;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid_pipe  <= '0;
            settle_pipe <= '0;
            pass_b_pipe <= '0;
        end else begin
            valid_pipe  <= {valid_pipe[10:3], strm_valid};
            settle_pipe <= {settle_pipe[10:3], stream_settle};
            pass_b_pipe <= {pass_b_pipe[9:3], strm_phase == PHASE_STATS_B};
        end
    end

    assign pipe_busy = |valid_pipe[9:3];

    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = strm_valid || pipe_busy || valid_pipe[10];

    iqc_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // Loop state
    // ------------------------------------------------------------------------

    logic signed [MU_FRACTION:0]     mu_acc;
    logic signed [INTEGRAL_BITS-1:0] integral;
    logic [8:0]                      settle_count;
    logic signed [11:0]              mu_mult;
    logic signed [13:0]              mu_sixth;

    assign mu      = mu_acc[MU_FRACTION -: 16];
    assign mu_mult = mu_acc[MU_FRACTION -: 12];

    // t / 6 for the last Horner step of the on-time interpolant
    always_ff @(posedge datapath_clk) begin
        mu_sixth <= 14'((26'(mu_mult) * 26'sd5461 + 26'sd2048) >>> 12);
    end

    // ------------------------------------------------------------------------
    // Phase reference
    // ------------------------------------------------------------------------

    logic signed [11:0]          x_i;
    logic signed [11:0]          x_q;
    logic signed [11:0]          ref_y_i;
    logic signed [11:0]          ref_y_q;
    logic signed [13:0]          ref_step_i;
    logic signed [13:0]          ref_step_q;
    logic signed [REF_BITS-1:0]  seed_i;
    logic signed [REF_BITS-1:0]  seed_q;
    logic signed [REF_BITS-1:0]  ref_i;
    logic signed [REF_BITS-1:0]  ref_q;

    assign x_i     = strm_x[11:0];
    assign x_q     = strm_x[23:12];
    assign ref_y_i = strm_y[35:24];
    assign ref_y_q = strm_y[47:36];

    // y(0) conj(sgn x), each negation an inversion and a carry-in
    always_comb begin
        ref_step_i = (14'(ref_y_i) ^ {14{x_i[11]}}) + (14'(ref_y_q) ^ {14{x_q[11]}})
                   + 14'(x_i[11]) + 14'(x_q[11]);
        ref_step_q = (14'(ref_y_q) ^ {14{x_i[11]}}) + (14'(ref_y_i) ^ {14{!x_q[11]}})
                   + 14'(x_i[11]) + 14'(!x_q[11]);
    end

    // Seed in the direction (sI - j sQ) of the coarse peak
    assign seed_i = quadrant == 2'd1 || quadrant == 2'd2 ? -REF_SEED : REF_SEED;
    assign seed_q = quadrant == 2'd2 || quadrant == 2'd3 ? REF_SEED : -REF_SEED;

    always_ff @(posedge datapath_clk) begin
        if (block_start) begin
            ref_i <= seed_i + REF_BITS'(ref_step_i);
            ref_q <= seed_q + REF_BITS'(ref_step_q);
        end else if (strm_valid && stream_settle) begin
            ref_i <= ref_i + REF_BITS'(ref_step_i);
            ref_q <= ref_q + REF_BITS'(ref_step_q);
        end
    end

    // ------------------------------------------------------------------------
    // Reference angle, CORDIC vectoring at edges 2 to 5
    // ------------------------------------------------------------------------

    // One adder for a + b or a - b
    function automatic logic signed [VECTOR_BITS-1:0] add_sub(input logic signed [VECTOR_BITS-1:0] a,
                                                              input logic signed [VECTOR_BITS-1:0] b,
                                                              input logic subtract);
        return a + (b ^ {VECTOR_BITS{subtract}}) + VECTOR_BITS'(subtract);
    endfunction

    // Ones' complement of both components when Re < 0
    function automatic vector_t half_turn(input vector_t v);
        return v.re < 0 ? ~v : v;
    endfunction

    // Stage i, towards the positive real axis
    function automatic vector_t vector_stage(input vector_t v, input int i);
        logic    negative;
        vector_t next;
        negative = v.im < 0;
        next.re  = add_sub(v.re, v.im >>> i, negative);
        next.im  = add_sub(v.im, v.re >>> i, !negative);
        return next;
    endfunction

    // Seed vectoring, a constant of the quadrant
    vector_t seed_vector;
    vector_t seed_stage_0;
    vector_t seed_stage_1;
    logic    seed_half;

    assign seed_vector  = half_turn({VECTOR_BITS'(seed_i), VECTOR_BITS'(seed_q)});
    assign seed_half    = seed_i < 0;
    assign seed_stage_0 = vector_stage(seed_vector, 0);
    assign seed_stage_1 = vector_stage(seed_stage_0, 1);

    // Sample k is turned by A_(k-2), which sits in ref_i and ref_q in the
    // cycle before edge 2 of sample k as long as settle samples come on every
    // cycle. Samples 0 and 1 take the seed instead. Both load it at the edge
    // that ends the block_start cycle, sample 1 into the stage 0 registers
    // and sample 0 into those of stage 1.
    vector_t ref_vector;
    vector_t vector_e2;
    logic    half_e2;
    logic    direction0_e2;

    assign ref_vector = half_turn({VECTOR_BITS'(ref_i), VECTOR_BITS'(ref_q)});

    // Edge 2: half turn and stage 0
    always_ff @(posedge datapath_clk) begin
        if (block_start) begin
            vector_e2     <= seed_stage_0;
            half_e2       <= seed_half;
            direction0_e2 <= seed_vector.im < 0;
        end else begin
            vector_e2     <= vector_stage(ref_vector, 0);
            half_e2       <= ref_i < 0;
            direction0_e2 <= ref_vector.im < 0;
        end
    end

    // Edge 3: stage 1
    vector_t vector_e3;
    logic    direction1_e3;

    always_ff @(posedge datapath_clk) begin
        if (block_start) begin
            vector_e3     <= seed_stage_1;
            direction1_e3 <= seed_stage_0.im < 0;
        end else begin
            vector_e3     <= vector_stage(vector_e2, 1);
            direction1_e3 <= vector_e2.im < 0;
        end
    end

    // Edge 4: stage 2
    vector_t vector_e4;
    logic    direction2_e4;

    always_ff @(posedge datapath_clk) begin
        vector_e4     <= vector_stage(vector_e3, 2);
        direction2_e4 <= vector_e3.im < 0;
    end

    // Edge 5: stage 3, for the sign of d_4 only
    logic signed [VECTOR_BITS-1:0] last_im;
    logic [4:3]                    direction_e5;

    assign last_im = add_sub(vector_e4.im, vector_e4.re >>> 3, !(vector_e4.im < 0));

    always_ff @(posedge datapath_clk) begin
        direction_e5 <= {last_im < 0, vector_e4.im < 0};
    end

    // ------------------------------------------------------------------------
    // Rotated TX sample, edges 3 to 6
    // ------------------------------------------------------------------------

    function automatic logic signed [ROTATE_BITS-1:0] rotate_add(input logic signed [ROTATE_BITS-1:0] a,
                                                                 input logic signed [ROTATE_BITS-1:0] b,
                                                                 input logic subtract);
        return a + (b ^ {ROTATE_BITS{subtract}}) + ROTATE_BITS'(subtract);
    endfunction

    // Stage i. A clear direction bit turns by +atan(2^-i) and a set one by
    // -atan(2^-i), the reverse of the vectoring.
    function automatic turned_t rotate_stage(input turned_t x, input int i, input logic negative);
        turned_t next;
        next.i = rotate_add(x.i, x.q >>> i, !negative);
        next.q = rotate_add(x.q, x.i >>> i, negative);
        return next;
    endfunction

    // Half turn as a ones' complement
    function automatic turned_t turn_over(input logic signed [11:0] i, input logic signed [11:0] q,
                                          input logic half);
        turned_t start;
        start.i = ROTATE_BITS'(i ^ $signed({12{half}}));
        start.q = ROTATE_BITS'(q ^ $signed({12{half}}));
        return start;
    endfunction

    // Edge 3: half turn and stage 0. Sample 0 takes the seed's turn from a
    // second stage, selected after the adders to keep the block_start decode
    // off the adder path.
    turned_t turned_ref;
    turned_t turned_seed;
    turned_t turned_e3;

    assign turned_ref  = rotate_stage(turn_over(x_i, x_q, half_e2), 0, direction0_e2);
    assign turned_seed = rotate_stage(turn_over(x_i, x_q, seed_half), 0, seed_vector.im < 0);

    always_ff @(posedge datapath_clk) begin
        turned_e3 <= block_start ? turned_seed : turned_ref;
    end

    // Edges 4 and 5: stages 1 and 2
    turned_t turned_e4;
    turned_t turned_e5;

    always_ff @(posedge datapath_clk) begin
        turned_e4 <= rotate_stage(turned_e3, 1, direction1_e3);
        turned_e5 <= rotate_stage(turned_e4, 2, direction2_e4);
    end

    // Edge 6: stages 3 and 4
    turned_t turned_stage_3;
    turned_t turned;

    assign turned_stage_3 = rotate_stage(turned_e5, 3, direction_e5[3]);
    assign turned         = rotate_stage(turned_stage_3, 4, direction_e5[4]);

    logic signed [11:0] mu_start;
    logic signed [11:0] mult_e3;
    logic signed [11:0] mult_e4;
    logic signed [11:0] mult_e5;

    assign mu_start = manual ? manual_mu[15:4] : 12'sd0;

    always_ff @(posedge datapath_clk) begin
        mult_e3 <= block_start ? mu_start : mu_mult;
        mult_e4 <= mult_e3;
        mult_e5 <= mult_e4;
    end

    // ------------------------------------------------------------------------
    // Farrow datapath, one lane per component
    // ------------------------------------------------------------------------

    // Horner rows v m + u, with m Booth-coded
    function automatic logic [2*ROW_BITS-1:0] horner_rows(input row_t operand,
                                                         input int   operand_bits,
                                                         input row_t m,
                                                         input int   m_bits,
                                                         input row_t addend);
        row_set_t rows;
        int       count;
        count = m_bits / 2;
        rows  = '0;
        for (int j = 0; j < count; j++) begin
            rows[j] = booth_row(operand, operand_bits, m, j, 1'b0, 0);
        end
        rows[count]     = booth_offset(operand_bits, m_bits, 0) | booth_last(m, m_bits, 1'b0, 0);
        rows[count + 1] = addend;
        return compress_rows(rows, count + 2);
    endfunction

    logic [30:0] sum_c [2];
    logic [30:0] carry_c [2];

    for (genvar c = 0; c < 2; c++) begin : g_lane

        // Window and coefficients at six times their value
        logic signed [11:0] window [4];
        logic signed [17:0] ym1;
        logic signed [17:0] y0;
        logic signed [17:0] y1;
        logic signed [17:0] y2;
        logic signed [15:0] c1;
        logic signed [17:0] c2;
        logic signed [17:0] c3;

        for (genvar k = 0; k < 4; k++) begin : g_window
            assign window[k] = strm_y[24 * k + 12 * c +: 12];
        end

        assign ym1 = 18'(window[0]);
        assign y0  = 18'(window[1]);
        assign y1  = 18'(window[2]);
        assign y2  = 18'(window[3]);

        assign c1 = 16'(-(ym1 <<< 1) - (y0 <<< 1) - y0 + (y1 <<< 2) + (y1 <<< 1) - y2);
        assign c2 = (ym1 <<< 1) + ym1 - (y0 <<< 2) - (y0 <<< 1) + (y1 <<< 1) + y1;
        assign c3 = -ym1 + (y0 <<< 1) + y0 - (y1 <<< 1) - y1 + y2;

        // Edge 3: settle uses 3 c3 and 2 c2 for the early-late difference.
        // The carry chain holds y(0) for the statistics passes and takes the
        // rotated TX sample at edge 6 in settle.
        logic signed [16:0] operand_a_e3;
        logic signed [16:0] addend_a_e3;
        logic signed [15:0] c1_e3;
        logic signed [15:0] c3_e3;
        logic signed [13:0] carry_e3;

        always_ff @(posedge datapath_clk) begin
            operand_a_e3 <= 17'(stream_settle ? (c3 <<< 1) + c3 : c3);
            addend_a_e3  <= 17'(stream_settle ? c2 <<< 1 : c2);
            c1_e3        <= c1;
            c3_e3        <= 16'(c3);
            carry_e3     <= 14'(y0);
        end

        // Edge 4: rows of the first Horner step
        logic [2*ROW_BITS-1:0] rows_a;
        logic [28:0]           sum_a;
        logic [28:0]           carry_a;
        logic signed [15:0]    addend_b_e4;
        logic signed [13:0]    carry_e4;

        assign rows_a = horner_rows(ROW_BITS'(operand_a_e3), 17, ROW_BITS'(mult_e3), 12,
                                    (ROW_BITS'(addend_a_e3) << 11) | ROW_BITS'(1024));

        always_ff @(posedge datapath_clk) begin
            sum_a       <= rows_a[28:0];
            carry_a     <= rows_a[ROW_BITS +: 29];
            addend_b_e4 <= settle_pipe[3] ? c1_e3 + ((c3_e3 + 16'sd2) >>> 2) : c1_e3;
            carry_e4    <= carry_e3;
        end

        // Edge 5: first Horner step
        logic [28:0]        total_a;
        logic signed [17:0] horner_a;
        logic signed [15:0] addend_b_e5;
        logic signed [13:0] carry_e5;

        assign total_a = sum_a + carry_a;

        always_ff @(posedge datapath_clk) begin
            horner_a    <= total_a[28:11];
            addend_b_e5 <= addend_b_e4;
            carry_e5    <= carry_e4;
        end

        // Edge 6: rows of the second Horner step
        logic [2*ROW_BITS-1:0] rows_b;
        logic [28:0]           sum_b;
        logic [28:0]           carry_b;
        logic signed [13:0]    carry_e6;

        assign rows_b = horner_rows(ROW_BITS'(horner_a), 18, ROW_BITS'(mult_e5), 12,
                                    (ROW_BITS'(addend_b_e5) << 11) | ROW_BITS'(1024));

        always_ff @(posedge datapath_clk) begin
            sum_b    <= rows_b[28:0];
            carry_b  <= rows_b[ROW_BITS +: 29];
            carry_e6 <= settle_pipe[5] ? (c == 0 ? turned.i : turned.q) : carry_e5;
        end

        // Edge 7: second Horner step, the early-late difference in settle.
        // The third multiplier operand is selected here to keep the select
        // off the row stage.
        logic [28:0]        total_b;
        logic signed [17:0] horner_b;
        logic signed [13:0] carry_e7;
        logic signed [13:0] operand_c;
        logic               settle_e7;

        assign total_b = sum_b + carry_b;

        always_ff @(posedge datapath_clk) begin
            horner_b  <= total_b[28:11];
            carry_e7  <= carry_e6;
            operand_c <= settle_pipe[6] ? carry_e6 : mu_sixth;
            settle_e7 <= settle_pipe[6];
        end

        // Edge 8: rows of b r in settle, of b m6 + y(0) in the statistics passes
        logic [2*ROW_BITS-1:0] rows_c;

        logic [ROW_BITS-1:0]   addend_c;

        assign addend_c = settle_e7 ? '0 : (ROW_BITS'(carry_e7) << 14) | ROW_BITS'(8192);
        assign rows_c   = horner_rows(ROW_BITS'(horner_b), 18, ROW_BITS'(operand_c), 14, addend_c);

        always_ff @(posedge datapath_clk) begin
            sum_c[c]   <= rows_c[30:0];
            carry_c[c] <= rows_c[ROW_BITS +: 31];
        end

    end

    // ------------------------------------------------------------------------
    // Edge 9: timing error and on-time interpolant
    // ------------------------------------------------------------------------

    logic [2*ROW_BITS-1:0] error_rows;
    logic [30:0]           interp_total [2];
    logic signed [30:0]    timing_error;
    logic signed [14:0]    interp_i_e9;
    logic signed [14:0]    interp_q_e9;

    always_comb begin
        row_set_t rows;
        rows = '0;
        for (int c = 0; c < 2; c++) begin
            rows[2 * c]     = ROW_BITS'(sum_c[c]);
            rows[2 * c + 1] = ROW_BITS'(carry_c[c]);
        end
        error_rows = compress_rows(rows, 4);
    end

    for (genvar c = 0; c < 2; c++) begin : g_total
        assign interp_total[c] = sum_c[c] + carry_c[c];
    end

    always_ff @(posedge datapath_clk) begin
        timing_error <= 31'(error_rows[30:0] + error_rows[ROW_BITS +: 31]);
        interp_i_e9  <= interp_total[0][28:14];
        interp_q_e9  <= interp_total[1][28:14];
    end

    // ------------------------------------------------------------------------
    // Edge 10: interpolant to the correlator
    // ------------------------------------------------------------------------

    function automatic logic [11:0] saturate12(input logic signed [14:0] value);
        if (value > 15'sd2047) begin
            saturate12 = 12'h7FF;
        end else if (value < -15'sd2048) begin
            saturate12 = 12'h800;
        end else begin
            saturate12 = value[11:0];
        end
    endfunction

    always_ff @(posedge datapath_clk) begin
        interp_y <= {saturate12(interp_q_e9), saturate12(interp_i_e9)};
    end

    assign interp_valid  = valid_pipe[10] && !settle_pipe[10];
    assign interp_pass_b = pass_b_pipe[10];

    // ------------------------------------------------------------------------
    // Edge 10: loop terms
    // ------------------------------------------------------------------------

    // error * 2^-shift, floored and saturated. The word is widened by 15 bits
    // so that one right shift covers shifts from -15 to 15.
    function automatic logic signed [TERM_BITS-1:0] loop_term(input logic signed [30:0] error,
                                                              input logic signed [4:0] shift);
        logic signed [45:0] wide;
        logic [4:0]         amount;
        amount = 5'(shift + 5'sd15);
        wide = {error, 15'b0};
        wide = wide >>> amount;
        if (wide[45:TERM_BITS-1] == {(47 - TERM_BITS){wide[45]}}) begin
            loop_term = wide[TERM_BITS-1:0];
        end else begin
            loop_term = {wide[45], {(TERM_BITS - 1){!wide[45]}}};
        end
    endfunction

    logic                        acquire;
    logic [8:0]                  count_next;
    logic signed [4:0]           shift_kp;
    logic signed [4:0]           shift_ki;
    logic                        loop_update;
    logic signed [TERM_BITS-1:0] proportional_e10;
    logic signed [TERM_BITS-1:0] integral_step;
    logic                        update_e10;
    logic                        update_e11;

    assign loop_update = valid_pipe[9] && settle_pipe[9] && !manual;
    assign shift_kp    = acquire ? shift_kp_acquire : shift_kp_track;
    assign shift_ki    = acquire ? shift_ki_acquire : shift_ki_track;

    always_comb begin
        count_next = settle_count;
        if (block_start) begin
            count_next = '0;
        end else if (loop_update) begin
            count_next = settle_count + 9'd1;
        end
    end

    // The gear compare is registered ahead of its sample to keep it off the
    // shifter path.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            settle_count <= '0;
            acquire      <= 1'b1;
        end else begin
            settle_count <= count_next;
            acquire      <= count_next < gear_samples;
        end
    end

    always_ff @(posedge datapath_clk) begin
        proportional_e10 <= loop_term(timing_error, shift_kp);
        integral_step    <= loop_term(timing_error, shift_ki);
    end

    // ------------------------------------------------------------------------
    // Edge 11: integral and loop step
    // ------------------------------------------------------------------------

    // The step takes the integral after this sample's increment. It is summed
    // from the three terms here so that edge 12 needs only one adder. Once
    // the integral is frozen the step is no longer used, so the increment
    // is added without the freeze condition.
    logic                        integrate;
    logic signed [STEP_BITS-1:0] loop_step;

    assign integrate = update_e10 && !lock_lost;

    always_ff @(posedge datapath_clk) begin
        loop_step <= STEP_BITS'(proportional_e10) + STEP_BITS'(integral)
                   + STEP_BITS'(integral_step);
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            integral   <= '0;
            update_e10 <= 1'b0;
            update_e11 <= 1'b0;
        end else if (block_start) begin
            integral   <= '0;
            update_e10 <= 1'b0;
            update_e11 <= 1'b0;
        end else begin
            update_e10 <= loop_update;
            update_e11 <= update_e10;
            // The integral freezes with mu once lock is lost
            if (integrate) begin
                integral <= integral + INTEGRAL_BITS'(integral_step);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Edge 12: mu sum, range check at edge 13
    // ------------------------------------------------------------------------

    // mu_acc takes every sum, and a sum out of range is undone one edge later
    // from mu_last. This keeps the range check off the mu_acc inputs.
    logic signed [STEP_BITS:0]   mu_next;
    logic                        in_range;
    logic signed [MU_FRACTION:0] mu_last;
    logic                        range_fault;
    logic                        mu_update;

    assign mu_next   = (STEP_BITS + 1)'(mu_acc) + (STEP_BITS + 1)'(loop_step);
    assign in_range  = mu_next[STEP_BITS:MU_FRACTION]
                    == {(STEP_BITS + 1 - MU_FRACTION){mu_next[STEP_BITS]}};
    assign mu_update = update_e11 && !lock_lost && !range_fault;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mu_acc      <= '0;
            mu_last     <= '0;
            range_fault <= 1'b0;
            lock_lost   <= 1'b0;
        end else if (block_start) begin
            mu_acc      <= manual ? {manual_mu, 13'b0} : '0;
            range_fault <= 1'b0;
            lock_lost   <= 1'b0;
        end else if (range_fault) begin
            mu_acc      <= mu_last;
            range_fault <= 1'b0;
            lock_lost   <= 1'b1;
        end else if (mu_update) begin
            mu_acc      <= mu_next[MU_FRACTION:0];
            mu_last     <= mu_acc;
            range_fault <= !in_range;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A settle sample in the stream registers (edge 2) updates mu at
    // MU_WRITE_EDGE, counted from its port-B read launch.
    assert property (@(posedge clk) disable iff (!rst_n)
        !$past(strm_valid && stream_settle, MU_WRITE_EDGE - STREAM_EDGE - 1)
        || (valid_pipe[11] && settle_pipe[11]));

    assert property (@(posedge clk) MU_WRITE_EDGE <= LOOP_LIMIT_EDGES);

endmodule
