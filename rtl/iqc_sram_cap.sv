// ============================================================================
// iqc_sram_cap.sv    Capture macro wrapper, two-port 256 x 32
// ============================================================================

module iqc_sram_cap (
  input  logic        clk_a,
  input  logic        rst_a_n,
  input  logic        a_men,
  input  logic [7:0]  a_addr,
  input  logic [31:0] a_din,

  input  logic        clk_b,
  input  logic        rst_b_n,
  input  logic        b_men,
  input  logic [7:0]  b_addr,
  output logic [31:0] read_data,

  input  logic        bist_clk,
  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din
);

  logic [31:0] b_dout;

  // Port A read data is left open because its Liberty arc is timed from
  // A_CLK only. BIST reads go through port B.
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk_a),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (bist_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (a_bist_men),
    .A_BIST_WEN  (a_bist_wen),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk_b),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       (32'h0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (bist_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (b_bist_men),
    .B_BIST_WEN  (b_bist_wen),
    .B_BIST_REN  (b_bist_men && !b_bist_wen),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  (bist_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // --------------------------------------------------------------------------
  // Read register
  // --------------------------------------------------------------------------

  // B_DOUT drives this register alone, because the read access leaves no room
  // for a wire or a gate after it. The capture reader and the BIST collar both
  // take the register. A macro output holds its last read, so the register
  // loads in every cycle.
  always_ff @(posedge clk_b)
    read_data <= b_dout;

  // --------------------------------------------------------------------------
  // BIST enable rule
  // --------------------------------------------------------------------------

  // Port A strobes come from the converter domain. They are checked on the
  // core clock, where BIST_EN changes, and are at rest while BIST is held.
  // They count only once the converter domain has been reset. In the mbist
  // mode its clock never runs, so it keeps its power-up state, and a strobe
  // left high there writes nothing.
  localparam logic [15:0] RESET_MARK = 16'hA5C3;

  logic [15:0] a_reset_mark;
  logic        a_counted;
  logic        any_men;

  always_ff @(posedge clk_a or negedge rst_a_n)
    if (!rst_a_n)
      a_reset_mark <= RESET_MARK;
    else
      a_reset_mark <= a_reset_mark;

  assign a_counted = a_men && (a_reset_mark == RESET_MARK);
  assign any_men   = a_counted || b_men || a_bist_men || b_bist_men;

  // Assertion gate
  // From a random or all-ones start the enables hold any value for the two
  // edges before the reset synchronizer asserts, so the checks wait for the
  // pattern that only reset loads. The marks have no other load.
  logic [15:0] reset_mark;
  logic        checks_off;

  always_ff @(posedge clk_b or negedge rst_b_n)
    if (!rst_b_n)
      reset_mark <= RESET_MARK;
    else
      reset_mark <= reset_mark;

  assign checks_off = !rst_b_n || reset_mark != RESET_MARK;

  assert property (@(posedge clk_b) disable iff (checks_off)
    !((bist_en != $past(bist_en)) && (any_men || $past(any_men))));

  assert property (@(posedge clk_b) disable iff (checks_off)
    !(($past(bist_en) != $past(bist_en, 2)) && any_men));

endmodule
