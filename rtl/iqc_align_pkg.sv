// ============================================================================
// iqc_align_pkg.sv    Timing loop settings and pipeline constants
// ============================================================================

package iqc_align_pkg;

    // ------------------------------------------------------------------------
    // ALIGN_CFG0 to 3 after reset
    // ------------------------------------------------------------------------

    localparam logic [3:0][31:0] ALIGN_CFG_RESET = {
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
    // Fixed-point widths
    // ------------------------------------------------------------------------

    localparam int MU_FRACTION   = 28;
    localparam int TERM_BITS     = 30;
    localparam int INTEGRAL_BITS = 32;
    localparam int STEP_BITS     = 33;

endpackage
