// ============================================================================
// tb_sync.sv    Synchronizers, reset synchronizer and clock gate
// ============================================================================

`timescale 1ns / 1ps

module tb_sync;

  logic       clk = 1'b0;
  logic       rst_pin_n = 1'b0;
  logic       test_mode = 1'b0;
  logic       rst_n;
  logic       running;
  logic [2:0] d = '0;
  logic [2:0] q;
  logic       enable = 1'b0;
  logic       test_enable = 1'b0;
  logic       gated_clk;

  iqc_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_pin_n (rst_pin_n),
    .test_mode (test_mode),
    .rst_n     (rst_n),
    .running   (running)
  );

  iqc_sync #(.WIDTH(3), .RESET_VALUE(3'b101)) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (d),
    .q     (q)
  );

  iqc_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  always #5 clk = !clk;

  int errors = 0;
  int gated_edges = 0;

  task automatic expect_true(input bit condition, input string message);
    if (!condition) begin
      $display("ERROR %0t: %s", $time, message);
      errors++;
    end
  endtask

  always @(posedge gated_clk)
    gated_edges++;

  initial begin
    repeat (4) @(negedge clk);
    expect_true(!rst_n && q == 3'b101, "reset value");

    // Release and assertion both take two edges
    rst_pin_n = 1'b1;
    @(negedge clk);
    expect_true(!rst_n, "released after one edge");
    @(negedge clk);
    expect_true(rst_n && running, "not released after two edges");
    d = 3'b010;
    @(negedge clk);
    expect_true(q == 3'b101, "data through in one edge");
    @(negedge clk);
    expect_true(q == 3'b010, "data not through in two edges");
    rst_pin_n = 1'b0;
    #1;
    expect_true(rst_n, "asynchronous assertion");
    expect_true(!running, "flag did not drop with the pin");
    @(negedge clk);
    expect_true(rst_n, "asserted after one edge");
    @(negedge clk);
    expect_true(!rst_n && q == 3'b101, "not asserted after two edges");

    // Test mode passes the pin straight through
    test_mode = 1'b1;
    #1;
    expect_true(!rst_n, "bypass low");
    rst_pin_n = 1'b1;
    #1;
    expect_true(rst_n, "bypass high");
    test_mode = 1'b0;
    repeat (2) @(negedge clk);

    // Clock gate
    gated_edges = 0;
    repeat (5) @(negedge clk);
    expect_true(gated_edges == 0, "gate open while disabled");
    enable = 1'b1;
    repeat (5) @(negedge clk);
    enable = 1'b0;
    repeat (5) @(negedge clk);
    expect_true(gated_edges == 5, $sformatf("gated edges %0d", gated_edges));
    test_enable = 1'b1;
    repeat (3) @(negedge clk);
    expect_true(gated_edges == 8, "test enable");

    $display("sync: %0d errors", errors);
    if (errors == 0)
      $display("PASS tb_sync");
    else
      $display("FAIL tb_sync");
    $finish;
  end

endmodule
