// ============================================================================
// sg13g2_slgcp_1.sv    Behavioural clock gate for the unit benches
// ============================================================================

module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable_latch;

  always_latch
    if (!CLK)
      enable_latch = GATE || SCE;

  assign GCLK = CLK && enable_latch;

endmodule
