// ============================================================================
// stub_aligner.sv    Bench stand-in for the aligner
// ============================================================================

module iqc_aligner (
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

    // set by the testbench
    logic [15:0] mu_value   = 16'h0000;
    logic        lost_value = 1'b0;

    assign mu            = mu_value;
    assign lock_lost     = lost_value;
    assign pipe_busy     = 1'b0;
    assign interp_valid  = 1'b0;
    assign interp_pass_b = 1'b0;
    assign interp_y      = '0;

endmodule
