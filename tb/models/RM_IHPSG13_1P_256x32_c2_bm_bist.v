// ============================================================================
// RM_IHPSG13_1P_256x32_c2_bm_bist.v    Behavioural single-port 256x32 SRAM
// ============================================================================

`timescale 1ns/1ps

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  localparam int          WIDTH       = 32;
  localparam logic [7:0]  FAULT_ADDR  = 8'hA5;
  localparam int          FAULT_BIT   = 5;

  logic [WIDTH-1:0] memory [0:255];
  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] stuck_mask;

  assign A_DOUT = read_data;

  // ------------------------------------------------------------------------
  // Power-up contents and fault selection
  // ------------------------------------------------------------------------
  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  initial begin
    string fault_list;
    string fault_name;
    int    start;
    stuck_mask = '0;
    start      = 0;
    if ($value$plusargs("mbist_fault=%s", fault_list))
      for (int i = 0; i <= fault_list.len(); i++)
        if (i == fault_list.len() || fault_list[i] == ",") begin
          fault_name = fault_list.substr(start, i - 1);
          if (contains($sformatf("%m"), {"u_sram_", fault_name, "."}))
            stuck_mask[FAULT_BIT] = 1'b1;
          start = i + 1;
        end
    for (int i = 0; i < 256; i++)
      memory[i] = WIDTH'({$urandom, $urandom});
    memory[FAULT_ADDR] = memory[FAULT_ADDR] | stuck_mask;
    read_data = WIDTH'({$urandom, $urandom});
  end

  // ------------------------------------------------------------------------
  // Access
  // ------------------------------------------------------------------------
  // The stuck bit is applied on every store, so a march element reads it
  // back as 1 whatever was written.
  task automatic access(input logic write, input logic read, input logic [7:0] addr,
                        input logic [WIDTH-1:0] data, input logic [WIDTH-1:0] mask);
    logic [WIDTH-1:0] stored;
    stored = (memory[addr] & ~mask) | (data & mask);
    if (addr == FAULT_ADDR)
      stored = stored | stuck_mask;
    if (write) begin
      memory[addr] = stored;
      if (read)
        read_data <= stored;
    end else if (read) begin
      read_data <= memory[addr];
    end
  endtask

  always @(posedge A_CLK)
    if (!A_BIST_EN && A_MEN)
      access(A_WEN, A_REN, A_ADDR, A_DIN, A_BM);

  always @(posedge A_BIST_CLK)
    if (A_BIST_EN && A_BIST_MEN)
      access(A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM);

endmodule
