// ============================================================================
// iqc_tx_stats.sv    TX lag sums and absolute sums of a block
// ============================================================================

module iqc_tx_stats
    import iqc_align_pkg::*;
#(
    parameter int LAGS = 8
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        block_start,
    input  logic        stat_step,
    input  logic        stat_first,
    input  logic [1:0]  stat_lag,
    input  logic        stat_half,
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

    // Above this bit the sum word of a product is all ones for every operand,
    // because only the offset row reaches it. It is not registered.
    localparam int SUM_KEPT = 23;

    // With eight coarse passes or more, each lag takes two passes and one
    // multiplier pair (half 0 the ii and qq terms, half 1 the qi and iq
    // terms). With fewer passes both pairs run in one pass.
    localparam int PASSES   = (64 + LAGS - 1) / LAGS;
    localparam int UNITS    = PASSES >= 8 ? 1 : 2;
    localparam int WORDS    = 2 * UNITS;
    localparam int CHAIN    = 16;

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
    // Product rows, edge 3
    // ------------------------------------------------------------------------

    // Sum and carry words of a b, ACC_BITS each
    function automatic logic [2*ACC_BITS-1:0] product_words(input logic signed [11:0] a,
                                                           input logic signed [11:0] b);
        row_set_t rows;
        // verilator lint_off UNUSEDSIGNAL
        row_t     sum;
        row_t     carry;
        // verilator lint_on UNUSEDSIGNAL
        rows = '0;
        for (int j = 0; j < 6; j++) begin
            rows[j] = booth_row(ROW_BITS'(a), 12, ROW_BITS'(b), j, 1'b0, 0);
        end
        rows[6]        = booth_offset(12, 12, 0) | booth_last(ROW_BITS'(b), 12, 1'b0, 0);
        {carry, sum}   = compress_rows(rows, 7);
        return {carry[ACC_BITS-1:0], sum[ACC_BITS-1:0]};
    endfunction

    // Unit u forms the terms of half u, or of stat_half when it is alone
    logic [UNITS-1:0][SUM_KEPT-1:0] first_sum_low;
    logic [UNITS-1:0][ACC_BITS-1:0] first_carry;
    logic [UNITS-1:0][SUM_KEPT-1:0] second_sum_low;
    logic [UNITS-1:0][ACC_BITS-1:0] second_carry;
    logic                step_3;
    logic                first_3;
    logic                part_clk;

    iqc_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (stat_step),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    for (genvar u = 0; u < UNITS; u++) begin : g_product
        logic                  half;
        logic signed [11:0]    first_a;
        logic signed [11:0]    second_a;
        // verilator lint_off UNUSEDSIGNAL
        logic [2*ACC_BITS-1:0] first_words;
        logic [2*ACC_BITS-1:0] second_words;
        // verilator lint_on UNUSEDSIGNAL

        assign half         = UNITS == 1 ? stat_half : u == 1;
        assign first_a      = half ? a_q : a_i;
        assign second_a     = half ? a_i : a_q;
        assign first_words  = product_words(first_a, b_i);
        assign second_words = product_words(second_a, b_q);

        // half 0: ii and qq, half 1: qi and iq
        always_ff @(posedge part_clk) begin
            first_carry[u]    <= first_words[ACC_BITS +: ACC_BITS];
            first_sum_low[u]  <= first_words[SUM_KEPT-1:0];
            second_carry[u]   <= second_words[ACC_BITS +: ACC_BITS];
            second_sum_low[u] <= second_words[SUM_KEPT-1:0];
        end
    end

    always_ff @(posedge part_clk) begin
        first_3 <= stat_first;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_3 <= 1'b0;
        end else begin
            step_3 <= stat_step;
        end
    end

    // ------------------------------------------------------------------------
    // Lag sums, edge 4
    // ------------------------------------------------------------------------

    // base + (s1 + c1) + sign (s2 + c2), with -(s + c) = ~s + ~c + 2
    function automatic logic [ACC_BITS-1:0] accumulate(input logic [ACC_BITS-1:0] base,
                                                       input logic [ACC_BITS-1:0] sum_1,
                                                       input logic [ACC_BITS-1:0] carry_1,
                                                       input logic [ACC_BITS-1:0] sum_2,
                                                       input logic [ACC_BITS-1:0] carry_2,
                                                       input logic negate);
        row_set_t            rows;
        logic [ACC_BITS-1:0] sum_2_signed;
        logic [ACC_BITS-1:0] carry_2_signed;
        // verilator lint_off UNUSEDSIGNAL
        row_t                sum;
        row_t                carry;
        // verilator lint_on UNUSEDSIGNAL
        sum_2_signed   = negate ? ~sum_2 : sum_2;
        carry_2_signed = negate ? ~carry_2 : carry_2;
        rows         = '0;
        rows[0]      = ROW_BITS'(base);
        rows[1]      = ROW_BITS'(sum_1);
        rows[2]      = ROW_BITS'(carry_1);
        rows[3]      = ROW_BITS'(sum_2_signed);
        rows[4]      = ROW_BITS'(carry_2_signed);
        rows[5]      = ROW_BITS'({negate, 1'b0});
        {carry, sum} = compress_rows(rows, negate ? 6 : 5);
        return sum[ACC_BITS-1:0] + carry[ACC_BITS-1:0];
    endfunction

    // Word 4 k + 2 h + w of the chain is lag k, half h, with w = 0 for
    // first + second (Re R_k, Im P_k) and w = 1 for first - second (Re P_k,
    // Im R_k). The top WORDS places accumulate the current pass, and every
    // pass start moves the chain down by WORDS, so after the last TX
    // statistics pass each word stands in its own place without a write
    // mux. Im R_0 ends in word 3, which is not read.
    logic [WORDS-1:0][ACC_BITS-1:0]         working;
    logic [CHAIN-WORDS-1:0][ACC_BITS-1:0]   stored;
    logic [CHAIN-1:0][ACC_BITS-1:0]         chain;
    logic                sum_clk;
    logic                shift_clk;

    iqc_clock_gate u_sum_gate (
        .clk         (clk),
        .enable      (step_3),
        .test_enable (scan_en),
        .gated_clk   (sum_clk)
    );

    iqc_clock_gate u_shift_gate (
        .clk         (clk),
        .enable      (step_3 & first_3),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    assign chain = {working, stored};

    for (genvar u = 0; u < UNITS; u++) begin : g_sum
        localparam int PLUS  = 2 * u;
        localparam int MINUS = PLUS + 1;

        logic [ACC_BITS-1:0] plus_base;
        logic [ACC_BITS-1:0] minus_base;
        logic [ACC_BITS-1:0] first_sum;
        logic [ACC_BITS-1:0] second_sum;

        assign first_sum  = {{(ACC_BITS - SUM_KEPT){1'b1}}, first_sum_low[u]};
        assign second_sum = {{(ACC_BITS - SUM_KEPT){1'b1}}, second_sum_low[u]};

        // The first sample of a pass loads instead of adding
        assign plus_base  = first_3 ? '0 : working[PLUS];
        assign minus_base = first_3 ? '0 : working[MINUS];

        always_ff @(posedge sum_clk) begin
            working[PLUS]  <= accumulate(plus_base, first_sum, first_carry[u],
                                         second_sum, second_carry[u], 1'b0);
            working[MINUS] <= accumulate(minus_base, first_sum, first_carry[u],
                                         second_sum, second_carry[u], 1'b1);
        end
    end

    always_ff @(posedge shift_clk) begin
        stored <= chain[CHAIN-1:WORDS];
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
            5'd0:    sum_data = word(chain[0]);
            5'd1:    sum_data = word(chain[4]);
            5'd2:    sum_data = word(chain[7]);
            5'd3:    sum_data = word(chain[8]);
            5'd4:    sum_data = word(chain[11]);
            5'd5:    sum_data = word(chain[12]);
            5'd6:    sum_data = word(chain[15]);
            5'd7:    sum_data = word(chain[1]);
            5'd8:    sum_data = word(chain[2]);
            5'd9:    sum_data = word(chain[5]);
            5'd10:   sum_data = word(chain[6]);
            5'd11:   sum_data = word(chain[9]);
            5'd12:   sum_data = word(chain[10]);
            5'd13:   sum_data = word(chain[13]);
            5'd14:   sum_data = word(chain[14]);
            default: sum_data = '0;
        endcase
    end

endmodule
