// ============================================================================
// iqc_tx_stats.sv    TX lag sums and absolute sums of a block
// ============================================================================

module iqc_tx_stats (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        block_start,
    input  logic        stat_step,
    input  logic        stat_first,
    input  logic [1:0]  stat_lag,
    input  logic        abs_tx_step,
    input  logic        abs_lb_step,
    input  logic [23:0] x_now,
    input  logic [71:0] x_hist,
    input  logic [23:0] y_new,

    input  logic [4:0]  sum_sel,
    output logic [47:0] sum_data,
    output logic [31:0] tx_absum,
    output logic [31:0] lb_absum
);

    localparam int ACC_BITS = 33;
    localparam int ABS_BITS = 21;

    // ------------------------------------------------------------------------
    // Operands
    // ------------------------------------------------------------------------

    logic [23:0] lagged;

    always_comb begin
        case (stat_lag)
            2'd0:    lagged = x_now;
            2'd1:    lagged = x_hist[23:0];
            2'd2:    lagged = x_hist[47:24];
            default: lagged = x_hist[71:48];
        endcase
    end

    logic signed [11:0] a_i;
    logic signed [11:0] a_q;
    logic signed [11:0] b_i;
    logic signed [11:0] b_q;

    assign a_i = x_now[11:0];
    assign a_q = x_now[23:12];
    assign b_i = lagged[11:0];
    assign b_q = lagged[23:12];

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // Each 12x12 product is split on the six low bits of its second operand
    // and finished in the next stage, so no stage holds a whole multiply.
    logic signed [6:0]  b_i_low;
    logic signed [6:0]  b_q_low;
    logic signed [5:0]  b_i_high;
    logic signed [5:0]  b_q_high;

    assign b_i_low  = {1'b0, b_i[5:0]};
    assign b_q_low  = {1'b0, b_q[5:0]};
    assign b_i_high = b_i[11:6];
    assign b_q_high = b_q[11:6];

    logic signed [17:0] ii_low;
    logic signed [17:0] ii_high;
    logic signed [17:0] qq_low;
    logic signed [17:0] qq_high;
    logic signed [17:0] iq_low;
    logic signed [17:0] iq_high;
    logic signed [17:0] qi_low;
    logic signed [17:0] qi_high;
    logic               step_3;
    logic               first_3;
    logic               part_clk;

    iqc_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (stat_step),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    always_ff @(posedge part_clk) begin
        ii_low  <= a_i * b_i_low;
        ii_high <= a_i * b_i_high;
        qq_low  <= a_q * b_q_low;
        qq_high <= a_q * b_q_high;
        iq_low  <= a_i * b_q_low;
        iq_high <= a_i * b_q_high;
        qi_low  <= a_q * b_i_low;
        qi_high <= a_q * b_i_high;
        first_3 <= stat_first;
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    function automatic logic [23:0] join_product(logic [17:0] high, logic [17:0] low);
        return {high, 6'b0} + {{6{low[17]}}, low};
    endfunction

    logic [23:0] ii;
    logic [23:0] qq;
    logic [23:0] iq;
    logic [23:0] qi;
    logic        step_4;
    logic        first_4;
    logic        product_clk;

    iqc_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (step_3),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    always_ff @(posedge product_clk) begin
        ii      <= join_product(ii_high, ii_low);
        qq      <= join_product(qq_high, qq_low);
        iq      <= join_product(iq_high, iq_low);
        qi      <= join_product(qi_high, qi_low);
        first_4 <= first_3;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_3 <= 1'b0;
            step_4 <= 1'b0;
        end else begin
            step_3 <= stat_step;
            step_4 <= step_3;
        end
    end

    // ------------------------------------------------------------------------
    // Lag sums
    // ------------------------------------------------------------------------

    function automatic logic [24:0] add(logic [23:0] a, logic [23:0] b);
        return {a[23], a} + {b[23], b};
    endfunction

    function automatic logic [24:0] subtract(logic [23:0] a, logic [23:0] b);
        return {a[23], a} - {b[23], b};
    endfunction

    function automatic logic [ACC_BITS-1:0] widen(logic [24:0] value);
        return {{(ACC_BITS-25){value[24]}}, value};
    endfunction

    // R_k = sum x(n) conj(x(n-k)), P_k = sum x(n) x(n-k)
    typedef struct packed {
        logic [ACC_BITS-1:0] r_re;
        logic [ACC_BITS-1:0] r_im;
        logic [ACC_BITS-1:0] p_re;
        logic [ACC_BITS-1:0] p_im;
    } lag_sums_t;

    lag_sums_t terms;
    lag_sums_t working;

    assign terms.r_re = widen(add(ii, qq));
    assign terms.r_im = widen(subtract(qi, iq));
    assign terms.p_re = widen(subtract(ii, qq));
    assign terms.p_im = widen(add(iq, qi));

    logic sum_clk;

    iqc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (step_4),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (first_4) begin
            working <= terms;
        end else begin
            working.r_re <= working.r_re + terms.r_re;
            working.r_im <= working.r_im + terms.r_im;
            working.p_re <= working.p_re + terms.p_re;
            working.p_im <= working.p_im + terms.p_im;
        end
    end

    // The finished sums of a pass move down one place when the next pass
    // starts, so after pass 3 they stand in lag order without a write mux.
    // R_0 is real, and its imaginary part falls off the end.
    lag_sums_t                lag_2;
    lag_sums_t                lag_1;
    logic [ACC_BITS-1:0]      lag_0_r_re;
    logic [ACC_BITS-1:0]      lag_0_p_re;
    logic [ACC_BITS-1:0]      lag_0_p_im;
    logic                     shift_clk;

    iqc_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (step_4 & first_4),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk) begin
        lag_2      <= working;
        lag_1      <= lag_2;
        lag_0_r_re <= lag_1.r_re;
        lag_0_p_re <= lag_1.p_re;
        lag_0_p_im <= lag_1.p_im;
    end

    // ------------------------------------------------------------------------
    // Absolute sums
    // ------------------------------------------------------------------------

    function automatic logic [12:0] magnitude(logic [23:0] sample);
        logic [11:0] mag_i;
        logic [11:0] mag_q;
        mag_i = sample[11]  ? -sample[11:0]  : sample[11:0];
        mag_q = sample[23] ? -sample[23:12] : sample[23:12];
        // -2048 gives 12'h800, which reads correctly as unsigned 2048
        return {1'b0, mag_i} + {1'b0, mag_q};
    endfunction

    logic [ABS_BITS-1:0] tx_abs;
    logic [ABS_BITS-1:0] lb_abs;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tx_abs <= '0;
            lb_abs <= '0;
        end else if (block_start) begin
            tx_abs <= '0;
            lb_abs <= '0;
        end else begin
            if (abs_tx_step) begin
                tx_abs <= tx_abs + ABS_BITS'(magnitude(x_now));
            end
            if (abs_lb_step) begin
                lb_abs <= lb_abs + ABS_BITS'(magnitude(y_new));
            end
        end
    end

    assign tx_absum = 32'(tx_abs);
    assign lb_absum = 32'(lb_abs);

    // ------------------------------------------------------------------------
    // Sum words 0 to 14
    // ------------------------------------------------------------------------

    function automatic logic [47:0] word(logic [ACC_BITS-1:0] value);
        return {{(48-ACC_BITS){value[ACC_BITS-1]}}, value};
    endfunction

    always_comb begin
        case (sum_sel)
            5'd0:    sum_data = word(lag_0_r_re);
            5'd1:    sum_data = word(lag_1.r_re);
            5'd2:    sum_data = word(lag_1.r_im);
            5'd3:    sum_data = word(lag_2.r_re);
            5'd4:    sum_data = word(lag_2.r_im);
            5'd5:    sum_data = word(working.r_re);
            5'd6:    sum_data = word(working.r_im);
            5'd7:    sum_data = word(lag_0_p_re);
            5'd8:    sum_data = word(lag_0_p_im);
            5'd9:    sum_data = word(lag_1.p_re);
            5'd10:   sum_data = word(lag_1.p_im);
            5'd11:   sum_data = word(lag_2.p_re);
            5'd12:   sum_data = word(lag_2.p_im);
            5'd13:   sum_data = word(working.p_re);
            5'd14:   sum_data = word(working.p_im);
            default: sum_data = '0;
        endcase
    end

endmodule
