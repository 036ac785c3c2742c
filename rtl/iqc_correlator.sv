// ============================================================================
// iqc_correlator.sv    Loopback sums of the two statistics passes
// ============================================================================

module iqc_correlator
    import iqc_align_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        strm_valid,
    input  logic [1:0]  strm_phase,
    input  logic        strm_first,
    input  logic [23:0] strm_x,
    input  logic [71:0] strm_xd,

    input  logic        pipe_busy,
    input  logic        interp_valid,
    input  logic        interp_pass_b,
    input  logic [23:0] interp_y,

    input  logic [4:0]  corr_sum_sel,
    output logic [47:0] corr_sum_data
);

    localparam int LINE_DEPTH = INTERP_EDGE - STREAM_EDGE;
    localparam int ACC_BITS   = 34;
    localparam int DC_BITS    = 21;
    localparam int COUNT_BITS = 10;

    // ------------------------------------------------------------------------
    // Clock gate
    // ------------------------------------------------------------------------

    logic products_valid;
    logic products_pass_b;
    logic sums_valid;
    logic sums_pass_b;
    logic datapath_enable;
    logic datapath_clk;

    assign datapath_enable = strm_valid || pipe_busy || interp_valid || products_valid
                           || sums_valid;

    iqc_clock_gate u_datapath_gate (
        .clk         (clk),
        .enable      (datapath_enable),
        .test_enable (scan_en),
        .gated_clk   (datapath_clk)
    );

    // ------------------------------------------------------------------------
    // TX delay line, edges 3 to 10
    // ------------------------------------------------------------------------

    // Pass A correlates with x(n) and x(n-1), pass B with x(n-2) and x(n-3).
    // The pair is delayed to meet the interpolant of the same sample.
    logic [47:0] x_pair;
    logic [47:0] x_line [LINE_DEPTH];

    assign x_pair = strm_phase == PHASE_STATS_B ? strm_xd[71:24] : {strm_xd[23:0], strm_x};

    always_ff @(posedge datapath_clk) begin
        x_line[0] <= x_pair;
        for (int i = 1; i < LINE_DEPTH; i++) begin
            x_line[i] <= x_line[i - 1];
        end
    end

    // ------------------------------------------------------------------------
    // Edge 11: partial products of both complex multipliers
    // ------------------------------------------------------------------------

    logic signed [11:0] y_i;
    logic signed [11:0] y_q;
    logic signed [11:0] x_i;
    logic signed [11:0] x_q;

    assign y_i = interp_y[11:0];
    assign y_q = interp_y[23:12];
    assign x_i = x_line[LINE_DEPTH - 1][11:0];
    assign x_q = x_line[LINE_DEPTH - 1][23:12];

    // Index: multiplier, then product ii, qq, iq, qi
    logic signed [17:0] partial_high [2][4];
    logic signed [18:0] partial_low  [2][4];

    for (genvar m = 0; m < 2; m++) begin : g_multiplier

        logic [23:0]        x;
        logic signed [5:0]  x_i_high;
        logic signed [6:0]  x_i_low;
        logic signed [5:0]  x_q_high;
        logic signed [6:0]  x_q_low;

        assign x        = x_line[LINE_DEPTH - 1][24 * m +: 24];
        assign x_i_high = x[11:6];
        assign x_i_low  = {1'b0, x[5:0]};
        assign x_q_high = x[23:18];
        assign x_q_low  = {1'b0, x[17:12]};

        // Each 12x12 product is split on the six low bits of x and finished
        // in the next stage.
        always_ff @(posedge datapath_clk) begin
            if (interp_valid) begin
                partial_high[m][0] <= 18'(y_i) * 18'(x_i_high);
                partial_low[m][0]  <= 19'(y_i) * 19'(x_i_low);
                partial_high[m][1] <= 18'(y_q) * 18'(x_q_high);
                partial_low[m][1]  <= 19'(y_q) * 19'(x_q_low);
                partial_high[m][2] <= 18'(y_i) * 18'(x_q_high);
                partial_low[m][2]  <= 19'(y_i) * 19'(x_q_low);
                partial_high[m][3] <= 18'(y_q) * 18'(x_i_high);
                partial_low[m][3]  <= 19'(y_q) * 19'(x_i_low);
            end
        end

    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            products_valid  <= 1'b0;
            products_pass_b <= 1'b0;
        end else begin
            products_valid  <= interp_valid;
            products_pass_b <= interp_pass_b;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 12: complex products
    // ------------------------------------------------------------------------

    function automatic logic signed [24:0] product(input logic signed [17:0] high,
                                                   input logic signed [18:0] low);
        product = (25'(high) <<< 6) + 25'(low);
    endfunction

    logic signed [24:0] ii [2];
    logic signed [24:0] qq [2];
    logic signed [24:0] iq [2];
    logic signed [24:0] qi [2];

    for (genvar m = 0; m < 2; m++) begin : g_product
        assign ii[m] = product(partial_high[m][0], partial_low[m][0]);
        assign qq[m] = product(partial_high[m][1], partial_low[m][1]);
        assign iq[m] = product(partial_high[m][2], partial_low[m][2]);
        assign qi[m] = product(partial_high[m][3], partial_low[m][3]);
    end

    // y x for both multipliers, y conj(x) for the first
    logic signed [25:0] image_re [2];
    logic signed [25:0] image_im [2];
    logic signed [25:0] gain_re;
    logic signed [25:0] gain_im;

    always_ff @(posedge datapath_clk) begin
        if (products_valid) begin
            for (int m = 0; m < 2; m++) begin
                image_re[m] <= 26'(ii[m]) - 26'(qq[m]);
                image_im[m] <= 26'(iq[m]) + 26'(qi[m]);
            end
            gain_re <= 26'(ii[0]) + 26'(qq[0]);
            gain_im <= 26'(qi[0]) - 26'(iq[0]);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sums_valid  <= 1'b0;
            sums_pass_b <= 1'b0;
        end else begin
            sums_valid  <= products_valid;
            sums_pass_b <= products_pass_b;
        end
    end

    // ------------------------------------------------------------------------
    // Edge 13: accumulators
    // ------------------------------------------------------------------------

    logic block_start;

    assign block_start = strm_valid && strm_first && strm_phase == PHASE_SETTLE;

    // Index: lag k = 0 to 3, then re and im
    logic signed [ACC_BITS-1:0]   image_sum [4][2];
    logic signed [ACC_BITS-1:0]   gain_sum [2];
    logic signed [DC_BITS-1:0]    dc_x [2];
    logic signed [DC_BITS-1:0]    dc_y [2];
    logic [COUNT_BITS-1:0]        count;

    // Lags 0 and 2 share one adder pair, lags 1 and 3 the other
    logic signed [ACC_BITS-1:0] even_next [2];
    logic signed [ACC_BITS-1:0] odd_next [2];

    for (genvar r = 0; r < 2; r++) begin : g_part
        assign even_next[r] = (sums_pass_b ? image_sum[2][r] : image_sum[0][r])
                            + ACC_BITS'(r == 0 ? image_re[0] : image_im[0]);
        assign odd_next[r]  = (sums_pass_b ? image_sum[3][r] : image_sum[1][r])
                            + ACC_BITS'(r == 0 ? image_re[1] : image_im[1]);
    end

    logic interp_pass_a;

    assign interp_pass_a = interp_valid && !interp_pass_b;

    always_ff @(posedge datapath_clk) begin
        if (block_start) begin
            for (int r = 0; r < 2; r++) begin
                for (int k = 0; k < 4; k++) begin
                    image_sum[k][r] <= '0;
                end
                gain_sum[r] <= '0;
                dc_x[r]     <= '0;
                dc_y[r]     <= '0;
            end
            count <= '0;
        end else begin
            if (interp_pass_a) begin
                dc_x[0] <= dc_x[0] + DC_BITS'(x_i);
                dc_x[1] <= dc_x[1] + DC_BITS'(x_q);
                dc_y[0] <= dc_y[0] + DC_BITS'(y_i);
                dc_y[1] <= dc_y[1] + DC_BITS'(y_q);
                count   <= count + COUNT_BITS'(1);
            end
            if (sums_valid && !sums_pass_b) begin
                image_sum[0] <= even_next;
                image_sum[1] <= odd_next;
                gain_sum[0]  <= gain_sum[0] + ACC_BITS'(gain_re);
                gain_sum[1]  <= gain_sum[1] + ACC_BITS'(gain_im);
            end
            if (sums_valid && sums_pass_b) begin
                image_sum[2] <= even_next;
                image_sum[3] <= odd_next;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Sum words 15 to 29
    // ------------------------------------------------------------------------

    always_comb begin
        case (corr_sum_sel)
            5'd15:   corr_sum_data = 48'(image_sum[0][0]);
            5'd16:   corr_sum_data = 48'(image_sum[0][1]);
            5'd17:   corr_sum_data = 48'(image_sum[1][0]);
            5'd18:   corr_sum_data = 48'(image_sum[1][1]);
            5'd19:   corr_sum_data = 48'(image_sum[2][0]);
            5'd20:   corr_sum_data = 48'(image_sum[2][1]);
            5'd21:   corr_sum_data = 48'(image_sum[3][0]);
            5'd22:   corr_sum_data = 48'(image_sum[3][1]);
            5'd23:   corr_sum_data = 48'(gain_sum[0]);
            5'd24:   corr_sum_data = 48'(gain_sum[1]);
            5'd25:   corr_sum_data = 48'(dc_x[0]);
            5'd26:   corr_sum_data = 48'(dc_x[1]);
            5'd27:   corr_sum_data = 48'(dc_y[0]);
            5'd28:   corr_sum_data = 48'(dc_y[1]);
            5'd29:   corr_sum_data = 48'(count);
            default: corr_sum_data = '0;
        endcase
    end

endmodule
