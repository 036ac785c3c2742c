// ============================================================================
// iqc_sram_coef.sv    Coefficient macro wrapper, 256 x 32
// ============================================================================

module iqc_sram_coef (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        men,
  input  logic        wen,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] read_data,

  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] dout;

  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (men && !wen),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_men && !bist_wen),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // A_DOUT drives this register alone, because the read access leaves no room
  // for a wire or a gate after it. Read data is used only in the cycle after
  // the read, so the register loads in every cycle.
  always_ff @(posedge clk)
    read_data <= dout;

  // --------------------------------------------------------------------------
  // BIST enable rule
  // --------------------------------------------------------------------------

  logic any_men;

  assign any_men = men || bist_men;

  // Assertion gate
  // From a random or all-ones start the enables hold any value for the two
  // edges before the reset synchronizer asserts, so the checks wait for the
  // pattern that only reset loads. The register has no other load.
  localparam logic [15:0] RESET_MARK = 16'hA5C3;

  logic [15:0] reset_mark;
  logic        checks_off;

  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reset_mark <= RESET_MARK;
    else
      reset_mark <= reset_mark;

  assign checks_off = !rst_n || reset_mark != RESET_MARK;

  assert property (@(posedge clk) disable iff (checks_off)
    !((bist_en != $past(bist_en)) && (any_men || $past(any_men))));

  assert property (@(posedge clk) disable iff (checks_off)
    !(($past(bist_en) != $past(bist_en, 2)) && any_men));

endmodule
