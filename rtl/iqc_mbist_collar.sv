// ============================================================================
// iqc_mbist_collar.sv    BIST port drive and compare at one macro
// ============================================================================

module iqc_mbist_collar #(
  parameter int WIDTH    = 32,
  parameter bit TWO_PORT = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             clear,
  input  logic             write_a,
  input  logic             write_b,
  input  logic             read,
  input  logic             data,
  input  logic             check,
  input  logic             expect_one,

  output logic             a_bist_men,
  output logic             a_bist_wen,
  output logic             b_bist_men,
  output logic             b_bist_wen,
  output logic [WIDTH-1:0] bist_din,
  input  logic [WIDTH-1:0] dout,

  output logic             fail
);

  localparam int NIBBLES = WIDTH / 4;

  // --------------------------------------------------------------------------
  // Port drive
  // --------------------------------------------------------------------------

  // A single-port macro takes every operation on its A port. A two-port
  // macro writes on either port and reads on port B.
  if (TWO_PORT) begin : g_two_port
    assign a_bist_men = write_a;
    assign a_bist_wen = 1'b1;
    assign b_bist_men = write_b || read;
    assign b_bist_wen = write_b;
  end else begin : g_one_port
    assign a_bist_men = write_a || write_b || read;
    assign a_bist_wen = write_a || write_b;
    assign b_bist_men = 1'b0;
    assign b_bist_wen = 1'b0;
  end

  assign bist_din = {WIDTH{data}};

  // --------------------------------------------------------------------------
  // Compare
  // --------------------------------------------------------------------------

  // The read data leaves the macro too late for a compare in the same cycle.
  // Each nibble is reduced by one gate to all-ones and all-zeros flags, which
  // are registered with the compare controls, and the sticky flag is set from
  // them a cycle later. Half the flip-flops of a full read register suffice.
  logic [NIBBLES-1:0] all_ones;
  logic [NIBBLES-1:0] all_zeros;
  logic               check_held;
  logic               expect_held;

  always_ff @(posedge clk) begin
    for (int n = 0; n < NIBBLES; n++) begin
      all_ones[n]  <= &dout[4*n +: 4];
      all_zeros[n] <= ~|dout[4*n +: 4];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_held  <= 1'b0;
      expect_held <= 1'b0;
    end else begin
      check_held  <= check;
      expect_held <= expect_one;
    end
  end

  logic mismatch;

  assign mismatch = check_held && (expect_held ? !(&all_ones) : !(&all_zeros));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (clear)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
