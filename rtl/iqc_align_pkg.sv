// ============================================================================
// iqc_align_pkg.sv    Timing loop settings, constants and product rows
// ============================================================================

package iqc_align_pkg;

    // ------------------------------------------------------------------------
    // ALIGN_CFG0 to 3 after reset
    // ------------------------------------------------------------------------

    // Word i in bits [32 i + 31 : 32 i]
    localparam logic [127:0] ALIGN_CFG_RESET = {
        32'h0000_0000,      // ALIGN_CFG3  manual mu off
        32'h0000_0096,      // ALIGN_CFG2  150 samples of acquisition gains
        32'h0010_0016,      // ALIGN_CFG1  ki bases, tracking 16, acquisition 22
        32'h0022_0024       // ALIGN_CFG0  kp bases, tracking 34, acquisition 36
    };

    // ------------------------------------------------------------------------
    // Stream phases
    // ------------------------------------------------------------------------

    localparam logic [1:0] PHASE_SETTLE  = 2'd0;
    localparam logic [1:0] PHASE_STATS_A = 2'd1;
    localparam logic [1:0] PHASE_STATS_B = 2'd2;

    // ------------------------------------------------------------------------
    // Loop timing, in core edges from the port-B read launch
    // ------------------------------------------------------------------------

    localparam int STREAM_EDGE      = 2;
    localparam int MU_WRITE_EDGE    = 12;
    localparam int LOOP_LIMIT_EDGES = 14;
    localparam int INTERP_EDGE      = 10;

    // ------------------------------------------------------------------------
    // Phase reference and CORDIC
    // ------------------------------------------------------------------------

    localparam int REF_BITS    = 22;
    localparam int VECTOR_BITS = 24;
    localparam int ROTATE_BITS = 14;

    localparam logic signed [REF_BITS-1:0] REF_SEED = 22'sd256;

    typedef struct packed {
        logic signed [VECTOR_BITS-1:0] re;
        logic signed [VECTOR_BITS-1:0] im;
    } vector_t;

    typedef struct packed {
        logic signed [ROTATE_BITS-1:0] i;
        logic signed [ROTATE_BITS-1:0] q;
    } turned_t;

    // ------------------------------------------------------------------------
    // Fixed-point widths
    // ------------------------------------------------------------------------

    localparam int MU_FRACTION   = 28;
    localparam int TERM_BITS     = 30;
    localparam int INTEGRAL_BITS = 32;
    localparam int STEP_BITS     = 33;

    // ------------------------------------------------------------------------
    // Product rows
    // ------------------------------------------------------------------------

    // Products are built as radix-4 Booth rows and reduced to a sum and a
    // carry word by rows of full adders, written as plain logic. Left to
    // itself the flow maps every multiplier row to a prefix adder, which
    // costs about 40% more cells. All arithmetic is modulo 2^ROW_BITS, and
    // bits above the width a caller keeps are removed by synthesis.
    localparam int ROW_BITS  = 48;
    localparam int ROW_COUNT = 32;

    typedef logic [ROW_BITS-1:0]                row_t;
    typedef logic [ROW_COUNT-1:0][ROW_BITS-1:0] row_set_t;

    // Sign of Booth digit j of b, of the negated digit with negate set
    function automatic logic booth_negative(input row_t b, input int j, input logic negate);
        logic below;
        logic low;
        logic high;
        below = j == 0 ? 1'b0 : b[2 * j - 1];
        low   = b[2 * j];
        high  = b[2 * j + 1];
        return negate ? (!high && (low || below)) : (high && !(low && below));
    endfunction

    // Row j of a b with a a_bits wide and signed, placed at bit 2 j + shift.
    // The row sign is inverted so that no sign extension is needed, and
    // booth_offset() returns the constant that this leaves. The +1 of a
    // negative row j - 1 sits in the two free bits below row j.
    function automatic row_t booth_row(input row_t a, input int a_bits, input row_t b,
                                       input int j, input logic negate, input int shift);
        logic below;
        logic low;
        logic high;
        logic single;
        logic double;
        logic negative;
        row_t row;
        below    = j == 0 ? 1'b0 : b[2 * j - 1];
        low      = b[2 * j];
        high     = b[2 * j + 1];
        single   = low ^ below;
        double   = (high && !low && !below) || (!high && low && below);
        negative = booth_negative(b, j, negate);
        row      = '0;
        for (int i = 0; i <= a_bits; i++) begin
            row[i] = ((single && a[i < a_bits ? i : a_bits - 1])
                   || (double && i > 0 && a[i > 0 ? i - 1 : 0])) ^ negative;
        end
        row[a_bits] = !row[a_bits];
        row         = row << (2 * j + shift);
        if (j > 0) begin
            row[2 * j - 2 + shift] = booth_negative(b, j - 1, negate);
        end
        return row;
    endfunction

    // Constant left by the inverted row signs of one b_bits-bit multiplier
    function automatic row_t booth_offset(input int a_bits, input int b_bits, input int shift);
        row_t offset;
        offset = '0;
        for (int j = 0; j < b_bits / 2; j++) begin
            offset = offset - (row_t'(1) << (a_bits + 2 * j + shift));
        end
        return offset;
    endfunction

    // +1 of the top row of a product, for the constant row
    function automatic row_t booth_last(input row_t b, input int b_bits, input logic negate,
                                        input int shift);
        return row_t'(booth_negative(b, b_bits / 2 - 1, negate)) << (b_bits - 2 + shift);
    endfunction

    // Wallace reduction of the first count rows to {carry, sum}
    function automatic logic [2*ROW_BITS-1:0] compress_rows(input row_set_t rows, input int count);
        row_set_t level;
        int       remaining;
        int       next;
        row_t     x;
        row_t     y;
        row_t     z;
        level     = rows;
        remaining = count;
        for (int stage = 0; stage < 10; stage++) begin
            if (remaining > 2) begin
                next = 0;
                for (int i = 0; i < ROW_COUNT; i += 3) begin
                    if (i + 2 < remaining) begin
                        x                 = level[i];
                        y                 = level[i + 1];
                        z                 = level[i + 2];
                        level[next]       = x ^ y ^ z;
                        level[next + 1]   = ((x & y) | (x & z) | (y & z)) << 1;
                        next             += 2;
                    end else if (i < remaining) begin
                        level[next]  = level[i];
                        next        += 1;
                        if (i + 1 < remaining) begin
                            level[next]  = level[i + 1];
                            next        += 1;
                        end
                    end
                end
                remaining = next;
            end
        end
        return {remaining > 1 ? level[1] : row_t'(0), level[0]};
    endfunction

endpackage
