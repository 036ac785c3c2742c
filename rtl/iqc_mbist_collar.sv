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
  input  logic [WIDTH-1:0] read_data,

  output logic             fail
);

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

  // check follows the read by a cycle and is held here for one more, so
  // check_held is high in the cycle in which the read register beside the
  // macro shows the word read.
  logic check_held;
  logic expect_held;
  logic mismatch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_held  <= 1'b0;
      expect_held <= 1'b0;
    end else begin
      check_held  <= check;
      expect_held <= expect_one;
    end
  end

  assign mismatch = check_held && (expect_held ? !(&read_data) : |read_data);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      fail <= 1'b0;
    else if (clear)
      fail <= 1'b0;
    else if (mismatch)
      fail <= 1'b1;
  end

endmodule
