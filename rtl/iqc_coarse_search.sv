// ============================================================================
// iqc_coarse_search.sv    Coarse delay search over parallel lags
// ============================================================================

module iqc_coarse_search #(
    parameter int LAGS = 8
) (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       scan_en,

    input  logic       block_start,
    input  logic       lb_step,
    input  logic [7:0] lb_coarse,
    input  logic       tx_step,
    input  logic       tx_first,
    input  logic       tx_last,
    input  logic [7:0] tx_coarse,

    output logic       search_done,
    output logic [5:0] delay,
    output logic [1:0] quadrant
);

    localparam int PASSES    = (64 + LAGS - 1) / LAGS;
    localparam int ACC_BITS  = 19;
    localparam int BASE_BITS = 7;

    // ------------------------------------------------------------------------
    // Loopback window and TX sample
    // ------------------------------------------------------------------------

    // A nibble s stands for the odd level 2s + 1. It is kept as a sign and a
    // magnitude index m, with abs(2s + 1) = 2m + 1, so each product below is
    // a 4x4 unsigned multiply and a conditional negate.
    function automatic logic [7:0] recode(logic [7:0] pair);
        return {pair[7], pair[6:4] ^ {3{pair[7]}}, pair[3], pair[2:0] ^ {3{pair[3]}}};
    endfunction

    // Entry j holds yq(n + base + j) when x(n) sits in tx_hold.
    logic [LAGS-1:0][7:0] window;
    logic [7:0]           tx_hold;
    logic                 step_3;
    logic                 first_3;
    logic                 last_3;

    always_ff @(posedge clk) begin
        if (lb_step) begin
            window <= {recode(lb_coarse), window[LAGS-1:1]};
        end
        if (tx_step) begin
            tx_hold <= recode(tx_coarse);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_3  <= 1'b0;
            first_3 <= 1'b0;
            last_3  <= 1'b0;
        end else begin
            step_3  <= tx_step;
            first_3 <= tx_step & tx_first;
            last_3  <= tx_step & tx_last;
        end
    end

    // ------------------------------------------------------------------------
    // Products
    // ------------------------------------------------------------------------

    // (2m + 1)(2k + 1) = 4 m k + 2 (m + k) + 1, which maps smaller than the
    // 4x4 multiply with its constant low bits
    function automatic logic [7:0] level_product(logic [2:0] m, logic [2:0] k);
        logic [5:0] product;
        logic [3:0] sum;
        product = {3'b000, m} * {3'b000, k};
        sum     = {1'b0, m} + {1'b0, k};
        return {product, 2'b00} + {3'b000, sum, 1'b1};
    endfunction

    // sum of two signed products, each given as magnitude and sign
    function automatic logic [9:0] signed_sum(logic [7:0] a, logic a_neg,
                                              logic [7:0] b, logic b_neg);
        return ({2'b00, a} ^ {10{a_neg}}) + ({2'b00, b} ^ {10{b_neg}})
               + {9'd0, a_neg} + {9'd0, b_neg};
    endfunction

    logic                  product_clk;
    logic [LAGS-1:0][9:0]  product_re;
    logic [LAGS-1:0][9:0]  product_im;
    logic                  step_4;
    logic                  first_4;
    logic                  last_4;

    iqc_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (step_3),
        .test_enable (scan_en),
        .gated_clk   (product_clk)
    );

    for (genvar j = 0; j < LAGS; j++) begin : g_product
        logic [7:0] y;
        logic [7:0] ii;
        logic [7:0] qq;
        logic [7:0] qi;
        logic [7:0] iq;

        assign y  = window[j];
        assign ii = level_product(tx_hold[2:0], y[2:0]);
        assign qq = level_product(tx_hold[6:4], y[6:4]);
        assign qi = level_product(tx_hold[6:4], y[2:0]);
        assign iq = level_product(tx_hold[2:0], y[6:4]);

        // x conj(y): Re = ii + qq, Im = qi - iq
        always_ff @(posedge product_clk) begin
            product_re[j] <= signed_sum(ii, tx_hold[3] ^ y[3], qq, tx_hold[7] ^ y[7]);
            product_im[j] <= signed_sum(qi, tx_hold[7] ^ y[3], iq, ~(tx_hold[3] ^ y[7]));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            step_4  <= 1'b0;
            first_4 <= 1'b0;
            last_4  <= 1'b0;
        end else begin
            step_4  <= step_3;
            first_4 <= first_3;
            last_4  <= last_3;
        end
    end

    // ------------------------------------------------------------------------
    // Lag accumulators
    // ------------------------------------------------------------------------

    logic                          acc_clk;
    logic [LAGS-1:0][ACC_BITS-1:0] acc_re;
    logic [LAGS-1:0][ACC_BITS-1:0] acc_im;
    logic                          pass_end;

    iqc_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (step_4),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    for (genvar j = 0; j < LAGS; j++) begin : g_acc
        logic [ACC_BITS-1:0] base_re;
        logic [ACC_BITS-1:0] base_im;

        assign base_re = first_4 ? '0 : acc_re[j];
        assign base_im = first_4 ? '0 : acc_im[j];

        always_ff @(posedge acc_clk) begin
            acc_re[j] <= base_re + {{(ACC_BITS-10){product_re[j][9]}}, product_re[j]};
            acc_im[j] <= base_im + {{(ACC_BITS-10){product_im[j][9]}}, product_im[j]};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pass_end <= 1'b0;
        end else begin
            pass_end <= last_4;
        end
    end

    // ------------------------------------------------------------------------
    // Peak scan
    // ------------------------------------------------------------------------

    // The scan reads one lag a cycle for LAGS cycles after pass_end. The next
    // pass must not load its first sum before then, which the reader's gap
    // between passes guarantees.
    localparam int INDEX_BITS = (LAGS > 8) ? 4 : 3;

    logic                  scan_active;
    logic [INDEX_BITS-1:0] scan_index;
    logic [BASE_BITS-1:0]  pass_base;
    logic [3:0]            pass_count;

    logic [ACC_BITS-1:0]   pick_re;
    logic [ACC_BITS-1:0]   pick_im;
    logic [5:0]            pick_lag;
    logic                  pick_valid;
    logic                  pick_end;

    logic [ACC_BITS-1:0]   metric;
    logic [1:0]            metric_quadrant;
    logic [5:0]            metric_lag;
    logic                  metric_valid;
    logic                  metric_end;

    logic [ACC_BITS-1:0]   best_metric;
    logic                  best_valid;

    logic [BASE_BITS-1:0]  scan_lag;
    logic                  scan_last;

    assign scan_lag  = pass_base + BASE_BITS'(scan_index);
    assign scan_last = (scan_index == INDEX_BITS'(LAGS - 1));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_active <= 1'b0;
            scan_index  <= '0;
            pick_valid  <= 1'b0;
            pick_end    <= 1'b0;
        end else begin
            if (pass_end) begin
                scan_active <= 1'b1;
            end else if (scan_last) begin
                scan_active <= 1'b0;
            end

            if (scan_active) begin
                scan_index <= scan_last ? '0 : scan_index + 1'b1;
            end

            pick_valid <= scan_active & (scan_lag <= BASE_BITS'(63));
            pick_end   <= scan_active & scan_last;
        end
    end

    always_ff @(posedge clk) begin
        if (scan_active) begin
            pick_re  <= acc_re[scan_index];
            pick_im  <= acc_im[scan_index];
            pick_lag <= scan_lag[5:0];
        end
    end

    // metric abs(Re) + abs(Im) and the quadrant of the sum
    logic [ACC_BITS-1:0] abs_re;
    logic [ACC_BITS-1:0] abs_im;
    logic                neg_re;
    logic                neg_im;

    assign neg_re = pick_re[ACC_BITS-1];
    assign neg_im = pick_im[ACC_BITS-1];
    assign abs_re = neg_re ? -pick_re : pick_re;
    assign abs_im = neg_im ? -pick_im : pick_im;

    always_ff @(posedge clk) begin
        metric          <= abs_re + abs_im;
        metric_lag      <= pick_lag;
        metric_quadrant <= {neg_im, neg_re ^ neg_im};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            metric_valid <= 1'b0;
            metric_end   <= 1'b0;
        end else begin
            metric_valid <= pick_valid;
            metric_end   <= pick_end;
        end
    end

    // strict compare in rising lag order, so the lowest lag wins a tie
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_metric <= '0;
            best_valid  <= 1'b0;
            delay       <= '0;
            quadrant    <= '0;
            pass_base   <= '0;
            pass_count  <= '0;
            search_done <= 1'b0;
        end else if (block_start) begin
            best_metric <= '0;
            best_valid  <= 1'b0;
            delay       <= '0;
            quadrant    <= '0;
            pass_base   <= '0;
            pass_count  <= '0;
            search_done <= 1'b0;
        end else begin
            if (metric_valid && (!best_valid || metric > best_metric)) begin
                best_metric <= metric;
                best_valid  <= 1'b1;
                delay       <= metric_lag;
                quadrant    <= metric_quadrant;
            end
            if (metric_end) begin
                pass_base  <= pass_base + BASE_BITS'(LAGS);
                pass_count <= pass_count + 1'b1;
                if (pass_count == 4'(PASSES - 1)) begin
                    search_done <= 1'b1;
                end
            end
        end
    end

endmodule
