// ============================================================================
// iqc_precorrector.sv    Widely linear pre-corrector for one chain
// ============================================================================

module iqc_precorrector (
  input  logic         clk,
  input  logic         rst_n,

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
  input  logic         load_expected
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
  // Input and transport
  // --------------------------------------------------------------------------

  logic [31:0] in_sample;
  logic        in_valid;
  logic [31:0] xt_sample;
  logic        xt_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      xt_valid <= 1'b0;
    end else begin
      in_valid <= accept;
      xt_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (accept)
      in_sample <= {bb_q, bb_i};
    if (in_valid)
      xt_sample <= in_sample;
  end

  assign tx_sample = in_sample;
  assign tx_valid  = in_valid;

  // --------------------------------------------------------------------------
  // Pending and active sets
  // --------------------------------------------------------------------------

  // The set switches at the edge that fetches w0 for a sample. That sample
  // finishes on the old set, whose older taps were already summed, and the
  // next sample's older taps are fetched from the new set.
  logic         pend_valid;
  logic [159:0] pend_set;
  logic [7:0]   pend_version;
  logic [3:0]   pend_state;
  logic [159:0] active_set;
  logic         switch_run;
  logic         switch_idle;
  logic         busy;
  logic [6:0]   wait_count;

  assign switch_run  = xt_valid && pend_valid;
  assign switch_idle = (mode == WAIT) && pend_valid && !busy && (wait_count <= LOAD_LAST);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pend_valid     <= 1'b0;
      pend_set       <= '0;
      pend_version   <= '0;
      pend_state     <= '0;
      active_set     <= '0;
      active_version <= '0;
      active_state   <= '0;
    end else begin
      if (switch_run || switch_idle) begin
        active_set     <= pend_set;
        active_version <= pend_version;
        active_state   <= pend_state;
        pend_valid     <= 1'b0;
      end
      if (load) begin
        pend_set     <= load_set;
        pend_version <= load_version;
        pend_state   <= load_state;
        pend_valid   <= 1'b1;
      end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      older          <= '0;
      hist1          <= '0;
      hist2          <= '0;
      hist3          <= '0;
    end else begin
      older <= {older[1:0], xt_valid || switch_idle};
      if (xt_valid) begin
        hist1 <= xt_sample;
        hist2 <= hist1;
        hist3 <= hist2;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Multiplier operands
  // --------------------------------------------------------------------------

  logic [31:0] op_w;
  logic [31:0] op_x;
  logic        op_main;
  logic        op_older;
  logic        op_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_main  <= 1'b0;
      op_older <= 1'b0;
      op_first <= 1'b0;
    end else begin
      op_main  <= xt_valid;
      op_older <= |older;
      op_first <= older[0];
    end
  end

  always_ff @(posedge clk) begin
    case (1'b1)
      xt_valid: begin
        op_w <= active_set[31:0];
        op_x <= xt_sample;
      end
      older[0]: begin
        op_w <= active_set[63:32];
        op_x <= hist1;
      end
      older[1]: begin
        op_w <= active_set[95:64];
        op_x <= hist2;
      end
      older[2]: begin
        op_w <= active_set[127:96];
        op_x <= hist3;
      end
      default: begin
        op_w <= op_w;
        op_x <= op_x;
      end
    endcase
  end

  // --------------------------------------------------------------------------
  // Complex product, two stages
  // --------------------------------------------------------------------------

  // w conj(x) = (wr xr + wi xi) + j (wi xr - wr xi). The sample is split on
  // its byte boundary, so the first stage sums two 16 x 9 products for each
  // half and the second stage joins the halves.
  logic signed [15:0] w_re;
  logic signed [15:0] w_im;
  logic signed [15:0] x_re;
  logic signed [15:0] x_im;
  logic signed [8:0]  x_re_lo;
  logic signed [8:0]  x_im_lo;
  logic signed [7:0]  x_re_hi;
  logic signed [7:0]  x_im_hi;

  assign w_re    = op_w[15:0];
  assign w_im    = op_w[31:16];
  assign x_re    = op_x[15:0];
  assign x_im    = op_x[31:16];
  assign x_re_lo = {1'b0, x_re[7:0]};
  assign x_im_lo = {1'b0, x_im[7:0]};
  assign x_re_hi = x_re[15:8];
  assign x_im_hi = x_im[15:8];

  logic signed [25:0] re_lo;
  logic signed [24:0] re_hi;
  logic signed [25:0] im_lo;
  logic signed [24:0] im_hi;
  logic               s1_main;
  logic               s1_older;
  logic               s1_first;

  always_ff @(posedge clk) begin
    re_lo <= w_re * x_re_lo + w_im * x_im_lo;
    re_hi <= w_re * x_re_hi + w_im * x_im_hi;
    im_lo <= w_im * x_re_lo - w_re * x_im_lo;
    im_hi <= w_im * x_re_hi - w_re * x_im_hi;
  end

  logic signed [33:0] prod_re;
  logic signed [33:0] prod_im;
  logic               s2_main;
  logic               s2_older;
  logic               s2_first;

  always_ff @(posedge clk) begin
    prod_re <= (34'(re_hi) <<< 8) + 34'(re_lo);
    prod_im <= (34'(im_hi) <<< 8) + 34'(im_lo);
  end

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
  // Partial sum of the older taps and DC
  // --------------------------------------------------------------------------

  logic signed [35:0] partial_re;
  logic signed [35:0] partial_im;
  logic signed [15:0] d_re;
  logic signed [15:0] d_im;

  assign d_re = active_set[143:128];
  assign d_im = active_set[159:144];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partial_re <= '0;
      partial_im <= '0;
    end else if (s2_older) begin
      if (s2_first) begin
        partial_re <= (36'(d_re) <<< 15) + 36'(prod_re);
        partial_im <= (36'(d_im) <<< 15) + 36'(prod_im);
      end else begin
        partial_re <= partial_re + 36'(prod_re);
        partial_im <= partial_im + 36'(prod_im);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Sum, round and saturate
  // --------------------------------------------------------------------------

  logic signed [15:0] h_re;
  logic signed [15:0] h_im;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] sum_re;
  logic signed [35:0] sum_im;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [19:0] acc_re;
  logic signed [19:0] acc_im;
  logic               acc_valid;

  assign h_re   = hist1[15:0];
  assign h_im   = hist1[31:16];
  assign sum_re = (36'(h_re) <<< 15) + 36'(prod_re) + partial_re;
  assign sum_im = (36'(h_im) <<< 15) + 36'(prod_im) + partial_im;

  // Bits below 2^16 only feed the carry into the kept bits.
  always_ff @(posedge clk) begin
    if (s2_main) begin
      acc_re <= sum_re[35:16];
      acc_im <= sum_im[35:16];
    end
  end

  // floor((acc + 2^16) / 2^17) is the upper bits plus the bit below them.
  logic signed [18:0] scaled_re;
  logic signed [18:0] scaled_im;
  logic        [13:0] sat_re;
  logic        [13:0] sat_im;

  assign scaled_re = acc_re[19:1] + 19'(acc_re[0]);
  assign scaled_im = acc_im[19:1] + 19'(acc_im[0]);

  always_comb begin
    if (scaled_re > 19'sd8191)
      sat_re = 14'h1FFF;
    else if (scaled_re < -19'sd8192)
      sat_re = 14'h2000;
    else
      sat_re = scaled_re[13:0];

    if (scaled_im > 19'sd8191)
      sat_im = 14'h1FFF;
    else if (scaled_im < -19'sd8192)
      sat_im = 14'h2000;
    else
      sat_im = scaled_im[13:0];
  end

  logic [27:0] rounded;
  logic        rounded_valid;
  logic [27:0] out_t;
  logic        out_t_valid;

  always_ff @(posedge clk) begin
    if (acc_valid)
      rounded <= {sat_im, sat_re};
    if (rounded_valid)
      out_t <= rounded;
  end

  // --------------------------------------------------------------------------
  // Output register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_valid     <= 1'b0;
      rounded_valid <= 1'b0;
      out_t_valid   <= 1'b0;
      dac_valid     <= 1'b0;
      dac_i         <= '0;
      dac_q         <= '0;
    end else begin
      acc_valid     <= s2_main;
      rounded_valid <= acc_valid;
      out_t_valid   <= rounded_valid;
      dac_valid     <= out_t_valid;
      if (out_t_valid) begin
        dac_i <= out_t[13:0];
        dac_q <= out_t[27:14];
      end
    end
  end

endmodule
