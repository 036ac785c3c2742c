// ============================================================================
// iqc_reset_sync.sv    Reset synchronizer with test bypass
// ============================================================================

module iqc_reset_sync (
  input  logic clk,
  input  logic rst_pin_n,
  input  logic test_mode,
  output logic rst_n,
  output logic running
);

  logic meta;
  logic held;

  // Assertion is sampled as well as release, so the pin has no asynchronous
  // path to the domain's registers. SRAM enables and addresses then never
  // change inside a macro's hold window when the pin falls.
  always_ff @(posedge clk) begin
    meta <= rst_pin_n;
    held <= meta;
  end

  assign rst_n = test_mode ? rst_pin_n : held;

  // The flag to the other domain drops with the pin and rises with the
  // domain's own release. It is then correct even where this domain's clock
  // is stopped in reset, as in memory BIST mode.
  assign running = rst_pin_n && rst_n;

endmodule
