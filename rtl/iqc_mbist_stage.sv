// ============================================================================
// iqc_mbist_stage.sv    BIST broadcast register at one macro channel
// ============================================================================

module iqc_mbist_stage (
  input  logic       clk,
  input  logic       rst_n,

  input  logic       bist_en,
  input  logic       clear,
  input  logic       write_a,
  input  logic       write_b,
  input  logic       read,
  input  logic [7:0] addr,
  input  logic       data,
  input  logic       check,
  input  logic       expect_one,

  output logic       stage_bist_en,
  output logic       stage_clear,
  output logic       stage_write_a,
  output logic       stage_write_b,
  output logic       stage_read,
  output logic [7:0] stage_addr,
  output logic       stage_data,
  output logic       stage_check,
  output logic       stage_expect_one
);

  // BIST_EN is delayed with the strobes, so the quiet cycles around its edges
  // are the same at the macro as at the controller.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_bist_en    <= 1'b0;
      stage_clear      <= 1'b0;
      stage_write_a    <= 1'b0;
      stage_write_b    <= 1'b0;
      stage_read       <= 1'b0;
      stage_addr       <= '0;
      stage_data       <= 1'b0;
      stage_check      <= 1'b0;
      stage_expect_one <= 1'b0;
    end else begin
      stage_bist_en    <= bist_en;
      stage_clear      <= clear;
      stage_write_a    <= write_a;
      stage_write_b    <= write_b;
      stage_read       <= read;
      stage_addr       <= addr;
      stage_data       <= data;
      stage_check      <= check;
      stage_expect_one <= expect_one;
    end
  end

endmodule
