// ============================================================================
// iqc_precorrector.sv    Widely linear pre-corrector for one chain
// ============================================================================

module iqc_precorrector (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [15:0]  bb_i,
  input  logic [15:0]  bb_q,
  input  logic         bb_valid,

  output logic [13:0]  dac_i,
  output logic [13:0]  dac_q,
  output logic         dac_valid,

  output logic [31:0]  tx_sample,
  output logic         tx_valid,
  output logic [3:0]   active_state,
  output logic [7:0]   active_version,
  output logic         early_toggle,

  input  logic         load,
  input  logic [159:0] load_set,
  input  logic [7:0]   load_version,
  input  logic [3:0]   load_state,
  input  logic         load_expected,
  output logic         load_taken
);

  localparam logic [6:0] WAIT_LIMIT = 7'd127;
  localparam logic [6:0] LOAD_LAST  = 7'd120;

  typedef enum logic [1:0] {
    START,
    WAIT,
    RUN
  } mode_t;

  // --------------------------------------------------------------------------
  // Sample acceptance
  // --------------------------------------------------------------------------

  mode_t      mode;
  logic       running;
  logic [2:0] since;
  logic       accept;
  logic       early;

  // A chain that expects no load runs from the first edge after reset.
  assign running = (mode == RUN) || ((mode == START) && !load_expected);
  assign accept  = bb_valid && running && (since == 3'd4);
  assign early   = bb_valid && running && (since != 3'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      since        <= 3'd4;
      early_toggle <= 1'b0;
    end else begin
      if (accept)
        since <= 3'd1;
      else if (since != 3'd4)
        since <= since + 3'd1;
      if (early)
        early_toggle <= !early_toggle;
    end
  end

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  // The sample waits in in_sample for three cycles and is fetched for its
  // main tap at the fourth edge, the last one before the next sample can
  // arrive. The wait leaves room to recompute the older taps after a set is
  // taken while the chain is idle.
  logic [31:0] in_sample;
  logic        in_valid;
  logic [2:0]  delay;
  logic        fetch;
  logic        in_flight;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      delay    <= '0;
    end else begin
      in_valid <= accept;
      delay    <= {delay[1:0], in_valid};
    end
  end

  logic sample_clk;

  iqc_clock_gate u_sample_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    in_sample <= {bb_q, bb_i};
  end

  assign fetch     = delay[2];
  assign in_flight = in_valid || (|delay);
  assign tx_sample = in_sample;
  assign tx_valid  = in_valid;

  // --------------------------------------------------------------------------
  // Active set
  // --------------------------------------------------------------------------

  // The offered set is held by the coefficient manager until load_taken, so
  // it is copied straight into the active set. With a sample at its main
  // fetch, that sample finishes on the old set and the older taps of the next
  // one are fetched from the new set. An idle chain takes the set at once
  // and recomputes the older taps.
  logic [159:0] active_set;
  logic         switch_run;
  logic         switch_idle;
  logic         busy;
  logic [6:0]   wait_count;

  assign switch_run  = load && fetch;
  assign switch_idle = load && !in_flight && !busy && (mode != START)
                    && ((mode == RUN) || (wait_count <= LOAD_LAST));
  assign load_taken  = switch_run || switch_idle;

  logic set_clk;

  iqc_clock_gate u_set_gate (
    .clk         (clk),
    .enable      (load_taken),
    .test_enable (scan_en),
    .gated_clk   (set_clk)
  );

  always_ff @(posedge set_clk or negedge rst_n) begin
    if (!rst_n) begin
      active_set     <= '0;
      active_version <= '0;
      active_state   <= '0;
    end else begin
      active_set     <= load_set;
      active_version <= load_version;
      active_state   <= load_state;
    end
  end

  // --------------------------------------------------------------------------
  // Start-up after a converter reset
  // --------------------------------------------------------------------------

  // A chain with a valid state waits for its load and for the older taps of
  // the new set. It gives up after 128 cycles and runs the zero set.
  logic applied;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode       <= START;
      wait_count <= '0;
      applied    <= 1'b0;
    end else begin
      case (mode)
        START: begin
          if (load_expected)
            mode <= WAIT;
          else
            mode <= RUN;
        end

        WAIT: begin
          if (wait_count != WAIT_LIMIT)
            wait_count <= wait_count + 7'd1;
          if (switch_idle)
            applied <= 1'b1;
          if (!busy && !switch_idle && (applied || wait_count == WAIT_LIMIT))
            mode <= RUN;
        end

        default: mode <= RUN;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Tap schedule
  // --------------------------------------------------------------------------

  logic [2:0]  older;
  logic [31:0] hist1;
  logic [31:0] hist2;
  logic [31:0] hist3;

  logic history_clk;

  iqc_clock_gate u_history_gate (
    .clk         (clk),
    .enable      (fetch),
    .test_enable (scan_en),
    .gated_clk   (history_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      older <= '0;
    else
      older <= {older[1:0], fetch || switch_idle};
  end

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      hist1 <= '0;
      hist2 <= '0;
      hist3 <= '0;
    end else begin
      hist1 <= in_sample;
      hist2 <= hist1;
      hist3 <= hist2;
    end
  end

  // --------------------------------------------------------------------------
  // Operands and pre-adders
  // --------------------------------------------------------------------------

  // w conj(x) = (a + jb)(c - je) takes three products:
  //   k1 = c (a + b),  k2 = a (c + e),  k3 = b (c - e)
  //   re = k1 - k3,    im = k1 - k2
  logic signed [15:0] tap_a;
  logic signed [15:0] tap_b;
  logic signed [15:0] tap_c;
  logic signed [15:0] tap_e;

  always_comb begin
    case (1'b1)
      older[0]: {tap_b, tap_a, tap_e, tap_c} = {active_set[63:32], hist1};
      older[1]: {tap_b, tap_a, tap_e, tap_c} = {active_set[95:64], hist2};
      older[2]: {tap_b, tap_a, tap_e, tap_c} = {active_set[127:96], hist3};
      default:  {tap_b, tap_a, tap_e, tap_c} = {active_set[31:0], in_sample};
    endcase
  end

  logic signed [15:0] op_a;
  logic signed [15:0] op_b;
  logic signed [15:0] op_c;
  logic signed [16:0] op_a_plus_b;
  logic signed [16:0] op_c_plus_e;
  logic signed [16:0] op_c_minus_e;
  logic               op_main;
  logic               op_older;
  logic               op_first;

  always_ff @(posedge clk) begin
    op_a         <= tap_a;
    op_b         <= tap_b;
    op_c         <= tap_c;
    op_a_plus_b  <= 17'(tap_a) + 17'(tap_b);
    op_c_plus_e  <= 17'(tap_c) + 17'(tap_e);
    op_c_minus_e <= 17'(tap_c) - 17'(tap_e);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_main  <= 1'b0;
      op_older <= 1'b0;
      op_first <= 1'b0;
    end else begin
      op_main  <= fetch;
      op_older <= |older;
      op_first <= older[0];
    end
  end

  // --------------------------------------------------------------------------
  // Complex product, two stages
  // --------------------------------------------------------------------------

  // The x-side operands are split on their byte boundary to keep the first
  // stage short. The first stage forms the six half products, the second
  // joins them into re and im.
  logic signed [8:0] c_lo;
  logic signed [7:0] c_hi;
  logic signed [8:0] c_plus_e_lo;
  logic signed [8:0] c_plus_e_hi;
  logic signed [8:0] c_minus_e_lo;
  logic signed [8:0] c_minus_e_hi;

  assign c_lo         = {1'b0, op_c[7:0]};
  assign c_hi         = op_c[15:8];
  assign c_plus_e_lo  = {1'b0, op_c_plus_e[7:0]};
  assign c_plus_e_hi  = op_c_plus_e[16:8];
  assign c_minus_e_lo = {1'b0, op_c_minus_e[7:0]};
  assign c_minus_e_hi = op_c_minus_e[16:8];

  logic signed [24:0] k1_lo;
  logic signed [24:0] k1_hi;
  logic signed [24:0] k2_lo;
  logic signed [24:0] k2_hi;
  logic signed [24:0] k3_lo;
  logic signed [24:0] k3_hi;

  always_ff @(posedge clk) begin
    k1_lo <= 25'(op_a_plus_b * c_lo);
    k1_hi <= 25'(op_a_plus_b * c_hi);
    k2_lo <= 25'(op_a * c_plus_e_lo);
    k2_hi <= 25'(op_a * c_plus_e_hi);
    k3_lo <= 25'(op_b * c_minus_e_lo);
    k3_hi <= 25'(op_b * c_minus_e_hi);
  end

  logic signed [32:0] prod_re;
  logic signed [32:0] prod_im;

  always_ff @(posedge clk) begin
    prod_re <= (33'(k1_hi) <<< 8) + 33'(k1_lo) - (33'(k3_hi) <<< 8) - 33'(k3_lo);
    prod_im <= (33'(k1_hi) <<< 8) + 33'(k1_lo) - (33'(k2_hi) <<< 8) - 33'(k2_lo);
  end

  logic s1_main;
  logic s1_older;
  logic s1_first;
  logic s2_main;
  logic s2_older;
  logic s2_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_main  <= 1'b0;
      s1_older <= 1'b0;
      s1_first <= 1'b0;
      s2_main  <= 1'b0;
      s2_older <= 1'b0;
      s2_first <= 1'b0;
    end else begin
      s1_main  <= op_main;
      s1_older <= op_older;
      s1_first <= op_first;
      s2_main  <= s1_main;
      s2_older <= s1_older;
      s2_first <= s1_first;
    end
  end

  assign busy = |older || op_older || s1_older || s2_older;

  // --------------------------------------------------------------------------
  // Partial sum, final sum and rounding
  // --------------------------------------------------------------------------

  // One adder serves every product. For the first older tap it starts the
  // partial sum at 2^15 d, for the others it adds to the partial sum, and for
  // the main tap it adds 2^15 x(n) and the rounding constant 2^16 to give the
  // rounded total. The total is below 10 x 2^30 in magnitude.
  logic signed [33:0] partial_re;
  logic signed [33:0] partial_im;
  logic signed [34:0] start_re;
  logic signed [34:0] start_im;
  logic signed [34:0] main_re;
  logic signed [34:0] main_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [34:0] sum_re;
  logic signed [34:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */

  always_comb begin
    if (s2_first) begin
      start_re = 35'(signed'(active_set[143:128])) <<< 15;
      start_im = 35'(signed'(active_set[159:144])) <<< 15;
    end else begin
      start_re = 35'(partial_re);
      start_im = 35'(partial_im);
    end

    if (s2_main) begin
      main_re = 35'(signed'(hist1[15:0])) <<< 15;
      main_im = 35'(signed'(hist1[31:16])) <<< 15;
    end else begin
      main_re = '0;
      main_im = '0;
    end
  end

  assign sum_re = start_re + 35'(prod_re) + main_re + (35'(s2_main) <<< 16);
  assign sum_im = start_im + 35'(prod_im) + main_im + (35'(s2_main) <<< 16);

  logic partial_clk;

  iqc_clock_gate u_partial_gate (
    .clk         (clk),
    .enable      (s2_older),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
    end else begin
      partial_re <= sum_re[33:0];
      partial_im <= sum_im[33:0];
    end
  end

  logic signed [17:0] scaled_re;
  logic signed [17:0] scaled_im;
  logic        [13:0] sat_re;
  logic        [13:0] sat_im;

  assign scaled_re = sum_re[34:17];
  assign scaled_im = sum_im[34:17];

  always_comb begin
    if (scaled_re > 18'sd8191)
      sat_re = 14'h1FFF;
    else if (scaled_re < -18'sd8192)
      sat_re = 14'h2000;
    else
      sat_re = scaled_re[13:0];

    if (scaled_im > 18'sd8191)
      sat_im = 14'h1FFF;
    else if (scaled_im < -18'sd8192)
      sat_im = 14'h2000;
    else
      sat_im = scaled_im[13:0];
  end

  // --------------------------------------------------------------------------
  // Output registers
  // --------------------------------------------------------------------------

  // The result waits one cycle in result_re and result_im, so the output
  // comes exactly eight edges after the accepting edge.
  logic [13:0] result_re;
  logic [13:0] result_im;
  logic        result_valid;

  logic result_clk;
  logic output_clk;

  iqc_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (s2_main),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  iqc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (result_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge result_clk) begin
    result_re <= sat_re;
    result_im <= sat_im;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      dac_valid    <= 1'b0;
    end else begin
      result_valid <= s2_main;
      dac_valid    <= result_valid;
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_i <= '0;
      dac_q <= '0;
    end else begin
      dac_i <= result_re;
      dac_q <= result_im;
    end
  end

endmodule
