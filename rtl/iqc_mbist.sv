// ============================================================================
// iqc_mbist.sv    March C- controller for the 14 macros
// ============================================================================

module iqc_mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_write,
  input  logic        start_pin,

  output logic        engine_hold,
  output logic        capture_hold,
  output logic        loader_hold,
  output logic        access_hold,
  input  logic        engine_idle,
  input  logic        capture_held,
  input  logic        loader_idle,
  input  logic        solve_idle,

  output logic        bist_clk,
  output logic        bist_en,
  output logic        clear,
  output logic        write_a,
  output logic        write_b,
  output logic        read,
  output logic [7:0]  addr,
  output logic        data,
  output logic        check,
  output logic        expect_one,
  input  logic [13:0] fail,

  output logic        start_pending,
  output logic        running,
  output logic        done,
  output logic        any_fail,
  output logic [13:0] result,
  output logic        finished
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    QUIET,
    MARCH,
    DRAIN,
    CLOSE
  } state_t;

  // --------------------------------------------------------------------------
  // Start request
  // --------------------------------------------------------------------------

  logic   pin_last;
  logic   start;
  state_t state;
  logic   boundary;

  // pin_last follows the pin through a core reset, so only a rise while the
  // domain is out of reset starts BIST.
  always_ff @(posedge clk)
    pin_last <= start_pin;

  assign start    = start_write || (start_pin && !pin_last);
  assign boundary = engine_idle && capture_held && loader_idle && solve_idle;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  // Every enable of every macro stays low for three cycles on each side of a
  // BIST_EN edge. The datasheet asks for one. The rest covers the users'
  // registered request paths, the read compare pipeline and the broadcast
  // stage, which delays BIST_EN and the BIST strobes by a cycle but leaves the
  // users' holds as they are.
  logic [1:0] wait_count;
  logic [2:0] element;
  logic [7:0] address;
  logic       second;
  logic       last_op;
  logic       gate_enable;

  assign last_op = (element == 3'd5) && (address == 8'h00) && second;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      wait_count  <= '0;
      element     <= '0;
      address     <= '0;
      second      <= 1'b0;
      gate_enable  <= 1'b0;
      bist_en      <= 1'b0;
      capture_hold <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            capture_hold <= 1'b1;
            state        <= HOLD;
          end
        end

        HOLD: begin
          wait_count <= '0;
          if (boundary) begin
            gate_enable <= 1'b1;
            state       <= QUIET;
          end
        end

        QUIET: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2)
            bist_en <= 1'b1;
          if (wait_count == 2'd3) begin
            element    <= '0;
            address    <= '0;
            second     <= 1'b0;
            wait_count <= '0;
            state      <= MARCH;
          end
        end

        // Element 0 writes every word once. Elements 1 to 5 read and then
        // write each word, ascending in 1 and 2 and descending in 3 to 5, so
        // element 3 starts where element 2 ended.
        MARCH: begin
          if (element == 3'd0) begin
            address <= address + 8'd1;
            if (address == 8'hFF)
              element <= 3'd1;
          end else begin
            second <= !second;
            if (second && element < 3'd3) begin
              if (address == 8'hFF)
                element <= element + 3'd1;
              if (address != 8'hFF || element == 3'd1)
                address <= address + 8'd1;
            end
            if (second && element >= 3'd3) begin
              if (address == 8'h00)
                element <= element + 3'd1;
              address <= address - 8'd1;
            end
          end
          if (last_op)
            state <= DRAIN;
        end

        DRAIN: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            bist_en    <= 1'b0;
            wait_count <= '0;
            state      <= CLOSE;
          end
        end

        CLOSE: begin
          wait_count <= wait_count + 2'd1;
          if (wait_count == 2'd2) begin
            gate_enable  <= 1'b0;
            capture_hold <= 1'b0;
            state        <= IDLE;
          end
        end

        default: begin
          capture_hold <= 1'b0;
          state        <= IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // March operations
  // --------------------------------------------------------------------------

  logic march;
  logic read_op;
  logic write_op;
  logic via_b;
  logic read_one;

  assign march    = (state == MARCH);
  assign read_op  = march && (element != 3'd0) && !second;
  assign write_op = march && ((element == 3'd0) || second);
  assign via_b    = (element == 3'd2) || (element == 3'd4) || (element == 3'd5);
  assign read_one = (element == 3'd2) || (element == 3'd4);

  logic expect_op;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_a    <= 1'b0;
      write_b    <= 1'b0;
      read       <= 1'b0;
      addr       <= '0;
      data       <= 1'b0;
      expect_op  <= 1'b0;
      check      <= 1'b0;
      expect_one <= 1'b0;
    end else begin
      write_a    <= write_op && !via_b;
      write_b    <= write_op && via_b;
      read       <= read_op;
      addr       <= address;
      data       <= (element == 3'd1) || (element == 3'd3);
      expect_op  <= read_one;
      check      <= read;
      expect_one <= expect_op;
    end
  end

  // --------------------------------------------------------------------------
  // Holds and results
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done     <= 1'b0;
      result   <= '0;
      finished <= 1'b0;
    end else begin
      finished <= 1'b0;
      if (state == HOLD && boundary) begin
        done   <= 1'b0;
        result <= '0;
      end
      // The last compare sets its fail flag in the first CLOSE cycle, behind
      // the broadcast stage and the read register at the macro.
      if (state == CLOSE && wait_count == 2'd2) begin
        done     <= 1'b1;
        result   <= fail;
        finished <= 1'b1;
      end
    end
  end

  assign clear         = (state == HOLD);
  assign start_pending = (state == HOLD);
  assign running       = (state != IDLE) && (state != HOLD);
  assign any_fail      = |result;

  // capture_hold crosses to the converter, so it has its own flip-flop that
  // follows state != IDLE. The other holds stay in the core and are decoded.
  assign engine_hold = (state != IDLE);
  assign loader_hold = (state != IDLE);
  assign access_hold = (state != IDLE);

  iqc_clock_gate u_bist_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gated_clk   (bist_clk)
  );

endmodule
