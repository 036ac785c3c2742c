// ============================================================================
// hakeon_iqc_tb.sv    Self-checking top-level testbench of hakeon_iqc
// ============================================================================

`timescale 1ns/1ps

module hakeon_iqc_tb;

  // ==========================================================================
  // Register map and packet codes
  // ==========================================================================
  localparam logic [15:0] REG_ID          = 16'h000;
  localparam logic [15:0] REG_CAP         = 16'h001;
  localparam logic [15:0] REG_CTRL        = 16'h002;
  localparam logic [15:0] REG_STATE0      = 16'h003;
  localparam logic [15:0] REG_STATUS      = 16'h005;
  localparam logic [15:0] REG_ERRORS      = 16'h006;
  localparam logic [15:0] REG_EVT_MASK    = 16'h007;
  localparam logic [15:0] REG_BIST        = 16'h008;
  localparam logic [15:0] REG_BIST_RESULT = 16'h009;
  localparam logic [15:0] REG_BLOCKS      = 16'h00A;
  localparam logic [15:0] REG_EVT_DROPPED = 16'h00B;
  localparam logic [15:0] REG_LAST_RESULT = 16'h00C;
  localparam logic [15:0] REG_ALIGN_CFG0  = 16'h010;
  localparam logic [15:0] REG_SOLVE_CFG4  = 16'h018;
  localparam logic [15:0] COEF_BASE       = 16'h1000;
  localparam logic [15:0] STAT_BASE       = 16'h2000;

  localparam logic [31:0] ID_VALUE        = 32'h4951_4301;
  localparam logic [15:0] SIGNATURE       = 16'hC0EF;

  localparam logic [3:0]  OP_WRITE        = 4'd1;
  localparam logic [3:0]  OP_READ         = 4'd2;
  localparam logic [3:0]  OP_EVENT        = 4'd14;
  localparam logic [3:0]  OP_REJECT       = 4'd15;

  localparam logic [3:0]  EVT_BLOCK       = 4'd1;
  localparam logic [3:0]  EVT_BIST        = 4'd2;
  localparam logic [3:0]  EVT_EARLY       = 4'd3;

  localparam logic [7:0]  ST_DONE         = 8'd0;
  localparam logic [7:0]  ST_UNMAPPED     = 8'd1;
  localparam logic [7:0]  ST_LENGTH       = 8'd2;
  localparam logic [7:0]  ST_OP           = 8'd3;

  localparam logic [3:0]  CTRL_ENGINE     = 4'b0001;
  localparam logic [3:0]  CTRL_CAPTURE    = 4'b0010;
  localparam logic [3:0]  CTRL_ALTERNATE  = 4'b0100;
  localparam logic [3:0]  CTRL_CHAIN1     = 4'b1000;

  localparam int          ACC_NONE        = 0;
  localparam int          ACC_RO          = 1;
  localparam int          ACC_RW          = 2;
  localparam int          ACC_W1C         = 3;

  localparam int          RING            = 1024;
  localparam int          LOOKAHEAD       = 8;
  localparam int          CONV_RESET_MIN  = 32;
  localparam int          LOAD_WAIT_MAX   = 128;
  localparam int          STALL_LIMIT     = 1500;
  localparam int          BIST_CYCLES_MAX = 40000;
  localparam int          EVENT_QUEUE     = 8;
  localparam int          MERGE_MAX       = 592;
  localparam int          SOLVE_MIN       = 1693;
  localparam int          SOLVE_MAX       = 1766;
  localparam int          SET_HOLD        = 2048;
  localparam int          LOAD_ALLOWANCE  = 200;
  localparam real         DRIVE_SKEW      = 1.0;
  localparam int          TRIAL_DELAY     = 20;
  localparam int          TRIAL_LEVEL     = 30000;
  localparam int          TRIALS_MAX      = 3;
  localparam int          DAC_LATENCY     = 8;

  localparam int          GEN_MULTI       = 0;
  localparam int          GEN_CW          = 1;
  localparam int          GEN_ZERO        = 2;
  localparam int          GEN_VECTOR      = 3;
  localparam int          GEN_GAUSS       = 4;

  typedef logic [4:0][31:0] coef_set_t;

  typedef struct packed {
    logic [3:0][31:0] x;
    logic [27:0]      dac;
    logic [31:0]      index;
    logic [63:0]      cycle;
  } dac_record_t;

  // ==========================================================================
  // Ports of the design
  // ==========================================================================
  logic        clk_core;
  logic        rst_core_n;
  logic        clk_conv;
  logic        rst_conv_n;
  logic [15:0] bb0_i;
  logic [15:0] bb0_q;
  logic        bb0_valid;
  logic [15:0] bb1_i;
  logic [15:0] bb1_q;
  logic        bb1_valid;
  logic [13:0] dac0_i;
  logic [13:0] dac0_q;
  logic        dac0_valid;
  logic [13:0] dac1_i;
  logic [13:0] dac1_q;
  logic        dac1_valid;
  logic [11:0] orx_i;
  logic [11:0] orx_q;
  logic        orx_valid;
  logic        orx_sel;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_last;
  logic        cmd_ready;
  logic        rsp_valid;
  logic [31:0] rsp_data;
  logic        rsp_last;
  logic        rsp_ready;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        mbist_start;
  logic        mbist_done;
  logic        mbist_fail;

  hakeon_iqc dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .clk_conv    (clk_conv),
    .rst_conv_n  (rst_conv_n),
    .bb0_i       (bb0_i),
    .bb0_q       (bb0_q),
    .bb0_valid   (bb0_valid),
    .bb1_i       (bb1_i),
    .bb1_q       (bb1_q),
    .bb1_valid   (bb1_valid),
    .dac0_i      (dac0_i),
    .dac0_q      (dac0_q),
    .dac0_valid  (dac0_valid),
    .dac1_i      (dac1_i),
    .dac1_q      (dac1_q),
    .dac1_valid  (dac1_valid),
    .orx_i       (orx_i),
    .orx_q       (orx_q),
    .orx_valid   (orx_valid),
    .orx_sel     (orx_sel),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_last    (cmd_last),
    .cmd_ready   (cmd_ready),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_last    (rsp_last),
    .rsp_ready   (rsp_ready),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .mbist_start (mbist_start),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  // ==========================================================================
  // Run control
  // ==========================================================================
  string       test_name;
  int unsigned seed;
  int unsigned rng_state;
  int          error_count;
  int          test_error_count;

  function automatic int unsigned random32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic real random_real();
    return real'(random32() % 1000000) / 1000000.0;
  endfunction

  task automatic fail(input string message);
    error_count++;
    test_error_count++;
    if (test_error_count <= 40)
      $display("%t ERROR [%s] %s", $realtime, test_name, message);
    if (test_error_count == 40)
      $display("%t further errors of test %s not printed", $realtime, test_name);
  endtask

  task automatic info(input string message);
    $display("%t %s", $realtime, message);
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real     core_period_ns;
  real     conv_period_ns;
  bit      conv_clock_on;
  int      clock_serial = 0;
  realtime clock_epoch  = 0.0;

  initial begin
    core_period_ns = 7.2727;
    conv_period_ns = 8.1380;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    clk_core = 1'b0;
    clk_conv = 1'b0;
    conv_clock_on = 1'b1;
  end

  // A new clock_serial stops both clocks low at their next half period, and
  // at clock_epoch they start again with the phases they have at time zero.
  // The next test of a run then sees the clocks of a fresh run.
  initial begin
    int serial;
    forever begin
      serial   = clock_serial;
      clk_core = 1'b0;
      #(core_period_ns / 2.0);
      while (serial == clock_serial) begin
        #(core_period_ns / 2.0);
        if (serial != clock_serial)
          break;
        clk_core = ~clk_core;
      end
      clk_core = 1'b0;
      if (clock_epoch > $realtime)
        #(clock_epoch - $realtime);
    end
  end

  // The converter clock starts at an odd offset so the two clocks drift
  // through every phase relation during a run.
  initial begin
    int serial;
    forever begin
      serial = clock_serial;
      #(1.713);
      while (serial == clock_serial) begin
        #(conv_period_ns / 2.0);
        if (serial != clock_serial)
          break;
        if (conv_clock_on)
          clk_conv = ~clk_conv;
        else
          clk_conv = 1'b0;
      end
      clk_conv = 1'b0;
      if (clock_epoch > $realtime)
        #(clock_epoch - $realtime);
    end
  end

  longint core_cycle;
  longint conv_cycle;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // ==========================================================================
  // Reset tracking
  // ==========================================================================
  // Each domain enters reset on the second edge after its pin falls and
  // leaves it on the second edge after the pin rises. Outputs are judged one
  // edge later still, since the monitors sample before the edge.
  logic [2:0] core_pin_history;
  logic [2:0] conv_pin_history;
  logic       core_in_reset;
  bit         monitor_on;
  logic       conv_in_reset;

  always @(posedge clk_core)
    core_pin_history <= {core_pin_history[1:0], rst_core_n};

  int orx_toggles;

  always @(orx_sel)
    orx_toggles++;

  assign core_in_reset = !(core_pin_history[0] && core_pin_history[1]);
  assign conv_in_reset = !(conv_pin_history[0] && conv_pin_history[1]);

  // ==========================================================================
  // Transmitter and loopback model
  // ==========================================================================
  real tone_freq  [2][8];
  real tone_phase [2][8];
  real tone_amp   [2][8];
  int  tone_count [2];
  int  gen_mode   [2];
  real gen_rms    [2];

  real image_i    [4];
  real image_q    [4];
  real leak_i;
  real leak_q;
  real loop_gain;
  real loop_phase_deg;
  int  loop_delay;
  real loop_fraction;
  real interp_tap [8];
  bit  loop_zero;
  bit  loop_vector;
  bit  loop_turn;
  real loop_noise;

  // Converter edge at which each sample sent is accepted
  longint      accept_edge [2][RING];
  int          sent_last   [2];

  logic [31:0] vector_tx [1024];
  logic [31:0] vector_lb [512];
  int          vector_base;
  int          vector_length;
  int          gen_stop  [2];

  logic [31:0] x_gen      [2][RING];
  int          gen_count  [2];
  int          gen_ahead  [2];
  logic [27:0] z_out      [2][RING];
  int          z_tag      [2][RING];

  coef_set_t   cur_set    [2];
  coef_set_t   pend_set   [2][$];
  bit          relaxed    [2];

  function automatic logic signed [15:0] lo16(input logic [31:0] word);
    return $signed(word[15:0]);
  endfunction

  function automatic logic signed [15:0] hi16(input logic [31:0] word);
    return $signed(word[31:16]);
  endfunction

  function automatic logic [31:0] pack_iq(input int i_value, input int q_value);
    return {q_value[15:0], i_value[15:0]};
  endfunction

  // Pre-corrector reference: x[0] is x(n), x[k] is x(n-k)
  function automatic logic [27:0] precorrect(input logic [3:0][31:0] x, input coef_set_t set);
    longint acc_i;
    longint acc_q;
    longint out_i;
    longint out_q;
    acc_i = longint'(lo16(x[0])) * 32768 + longint'(lo16(set[4])) * 32768;
    acc_q = longint'(hi16(x[0])) * 32768 + longint'(hi16(set[4])) * 32768;
    for (int k = 0; k < 4; k++) begin
      acc_i += longint'(lo16(set[k])) * longint'(lo16(x[k])) + longint'(hi16(set[k])) * longint'(hi16(x[k]));
      acc_q += longint'(hi16(set[k])) * longint'(lo16(x[k])) - longint'(lo16(set[k])) * longint'(hi16(x[k]));
    end
    out_i = (acc_i + 65536) >>> 17;
    out_q = (acc_q + 65536) >>> 17;
    if (out_i > 8191)  out_i = 8191;
    if (out_i < -8192) out_i = -8192;
    if (out_q > 8191)  out_q = 8191;
    if (out_q < -8192) out_q = -8192;
    return {out_q[13:0], out_i[13:0]};
  endfunction

  function automatic real dac_i_real(input logic [27:0] dac);
    return real'($signed(dac[13:0]));
  endfunction

  function automatic real dac_q_real(input logic [27:0] dac);
    return real'($signed(dac[27:14]));
  endfunction

  task automatic set_generator(input int chain, input int mode, input int tones, input real rms);
    gen_mode[chain]   = mode;
    gen_rms[chain]    = rms;
    tone_count[chain] = (mode == GEN_CW) ? 1 : tones;
    for (int t = 0; t < 8; t++) begin
      tone_freq[chain][t]  = (random_real() - 0.5) * 0.36;
      tone_phase[chain][t] = random_real() * 6.283185307;
      tone_amp[chain][t]   = rms * (0.6 + 0.8 * random_real()) / $sqrt(real'(tone_count[chain]));
    end
    if (mode == GEN_CW)
      tone_amp[chain][0] = rms;
  endtask

  // Band-limited Gaussian TX as in the reference model's baseband record,
  // one new periodic record for every GAUSS_LENGTH samples
  localparam int  GAUSS_LENGTH = 2048;
  localparam real GAUSS_BAND   = 0.6;

  real         gauss_cos    [GAUSS_LENGTH];
  real         gauss_sin    [GAUSS_LENGTH];
  real         gauss_line_i [GAUSS_LENGTH];
  real         gauss_line_q [GAUSS_LENGTH];
  real         gauss_i      [GAUSS_LENGTH];
  real         gauss_q      [GAUSS_LENGTH];
  logic [31:0] gauss_record [2][GAUSS_LENGTH];
  int          gauss_number [2];

  function automatic real gaussian();
    real u1;
    real u2;
    u1 = (real'(random32() % 1000000) + 0.5) / 1000000.0;
    u2 = real'(random32() % 1000000) / 1000000.0;
    return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307 * u2);
  endfunction

  function automatic void build_gauss(input int chain);
    int  half;
    int  turn;
    real power;
    real scale;
    int  value_i;
    int  value_q;
    half = int'($floor(GAUSS_BAND / 2.0 * real'(GAUSS_LENGTH)));
    for (int n = 0; n < GAUSS_LENGTH; n++) begin
      gauss_cos[n] = $cos(6.283185307179586 * real'(n) / real'(GAUSS_LENGTH));
      gauss_sin[n] = $sin(6.283185307179586 * real'(n) / real'(GAUSS_LENGTH));
    end
    for (int k = 0; k <= 2 * half; k++) begin
      gauss_line_i[k] = gaussian();
      gauss_line_q[k] = gaussian();
    end

    // Inverse DFT over lines -half to half
    power = 0.0;
    for (int n = 0; n < GAUSS_LENGTH; n++) begin
      gauss_i[n] = 0.0;
      gauss_q[n] = 0.0;
      turn = (GAUSS_LENGTH - (half * n) % GAUSS_LENGTH) % GAUSS_LENGTH;
      for (int k = 0; k <= 2 * half; k++) begin
        gauss_i[n] += gauss_line_i[k] * gauss_cos[turn] - gauss_line_q[k] * gauss_sin[turn];
        gauss_q[n] += gauss_line_i[k] * gauss_sin[turn] + gauss_line_q[k] * gauss_cos[turn];
        turn += n;
        if (turn >= GAUSS_LENGTH)
          turn -= GAUSS_LENGTH;
      end
      power += gauss_i[n] * gauss_i[n] + gauss_q[n] * gauss_q[n];
    end

    scale = gen_rms[chain] * $sqrt(2.0) / $sqrt(power / real'(GAUSS_LENGTH) + 1.0e-30);
    for (int n = 0; n < GAUSS_LENGTH; n++) begin
      value_i = $rtoi(scale * gauss_i[n] + (gauss_i[n] >= 0.0 ? 0.5 : -0.5));
      value_q = $rtoi(scale * gauss_q[n] + (gauss_q[n] >= 0.0 ? 0.5 : -0.5));
      if (value_i > 32767)  value_i = 32767;
      if (value_i < -32768) value_i = -32768;
      if (value_q > 32767)  value_q = 32767;
      if (value_q < -32768) value_q = -32768;
      gauss_record[chain][n] = pack_iq(value_i, value_q);
    end
  endfunction

  function automatic logic [31:0] next_sample(input int chain, input int index);
    real sum_i;
    real sum_q;
    int  value_i;
    int  value_q;
    sum_i = 0.0;
    sum_q = 0.0;
    if (gen_mode[chain] == GEN_VECTOR)
      return (index >= vector_base && index < vector_base + vector_length) ? vector_tx[index - vector_base] : 32'h0;
    if (gen_mode[chain] == GEN_GAUSS) begin
      if (gauss_number[chain] != index / GAUSS_LENGTH) begin
        gauss_number[chain] = index / GAUSS_LENGTH;
        build_gauss(chain);
      end
      return gauss_record[chain][index % GAUSS_LENGTH];
    end
    if (gen_mode[chain] != GEN_ZERO)
      for (int t = 0; t < tone_count[chain]; t++) begin
        sum_i += tone_amp[chain][t] * $cos(tone_phase[chain][t]);
        sum_q += tone_amp[chain][t] * $sin(tone_phase[chain][t]);
        tone_phase[chain][t] += 6.283185307 * tone_freq[chain][t];
        if (tone_phase[chain][t] > 6.283185307)
          tone_phase[chain][t] -= 6.283185307;
      end
    value_i = $rtoi(sum_i + (sum_i >= 0.0 ? 0.5 : -0.5));
    value_q = $rtoi(sum_q + (sum_q >= 0.0 ? 0.5 : -0.5));
    if (value_i > 32767)  value_i = 32767;
    if (value_i < -32768) value_i = -32768;
    if (value_q > 32767)  value_q = 32767;
    if (value_q < -32768) value_q = -32768;
    return pack_iq(value_i, value_q);
  endfunction

  task automatic fill_lookahead(input int chain);
    while (gen_ahead[chain] < gen_count[chain] + LOOKAHEAD) begin
      x_gen[chain][gen_ahead[chain] % RING] = next_sample(chain, gen_ahead[chain]);
      gen_ahead[chain]++;
    end
  endtask

  task automatic set_loopback(input int delay, input real fraction, input real gain, input real phase_deg);
    real position;
    real window;
    real sum;
    loop_delay     = delay;
    loop_fraction  = fraction;
    loop_gain      = gain;
    loop_phase_deg = phase_deg;
    sum = 0.0;
    for (int t = 0; t < 8; t++) begin
      position = real'(t - 3) - fraction;
      window   = 0.54 + 0.46 * $cos(3.141592654 * position / 4.5);
      if (position > -1.0e-9 && position < 1.0e-9)
        interp_tap[t] = 1.0;
      else
        interp_tap[t] = window * $sin(3.141592654 * position) / (3.141592654 * position);
      sum += interp_tap[t];
    end
    for (int t = 0; t < 8; t++)
      interp_tap[t] = interp_tap[t] / sum;
  endtask

  task automatic set_impairment(input int strength);
    real scale;
    scale = real'(strength);
    image_i[0] =  0.040 * scale;  image_q[0] =  0.025 * scale;
    image_i[1] = -0.012 * scale;  image_q[1] =  0.008 * scale;
    image_i[2] =  0.004 * scale;  image_q[2] = -0.006 * scale;
    image_i[3] = -0.002 * scale;  image_q[3] =  0.002 * scale;
    leak_i     =  55.0 * scale;
    leak_q     = -35.0 * scale;
  endtask

  // DAC word of sample index of a chain, as driven or as predicted
  function automatic logic [27:0] dac_word(input int chain, input int index);
    logic [3:0][31:0] x;
    if (index < 0)
      return '0;
    if (z_tag[chain][index % RING] == index)
      return z_out[chain][index % RING];
    for (int k = 0; k < 4; k++)
      x[k] = (index - k >= 0) ? x_gen[chain][(index - k) % RING] : 32'h0;
    return precorrect(x, cur_set[chain]);
  endfunction

  // s = z + sum v_k conj(z(n-k)) + c
  function automatic void tx_output(input int chain, input int index, output real s_i, output real s_q);
    logic [27:0] word;
    real z_i;
    real z_q;
    word = dac_word(chain, index);
    s_i = dac_i_real(word) + leak_i;
    s_q = dac_q_real(word) + leak_q;
    for (int k = 0; k < 4; k++) begin
      word = dac_word(chain, index - k);
      z_i = dac_i_real(word);
      z_q = dac_q_real(word);
      s_i += image_i[k] * z_i + image_q[k] * z_q;
      s_q += image_q[k] * z_i - image_i[k] * z_q;
    end
  endfunction

  function automatic int quantize12(input real value);
    int result;
    result = $rtoi(value + (value >= 0.0 ? 0.5 : -0.5));
    if (result > 2047)  result = 2047;
    if (result < -2048) result = -2048;
    return result;
  endfunction

  // Last sample whose DAC output was high at least delay samples before the
  // given converter cycle. A loopback sample driven in that cycle returns it.
  function automatic int dac_source(input int chain, input longint cycle, input int delay);
    int index;
    index = sent_last[chain];
    while (index >= 0 && index > sent_last[chain] - RING + 16 &&
           accept_edge[chain][index % RING] + DAC_LATENCY + 4 * delay > cycle)
      index--;
    return index;
  endfunction

  // Loopback sample driven at the given converter edge
  function automatic logic [23:0] loopback_word(input int chain, input longint cycle);
    real acc_i;
    real acc_q;
    real s_i;
    real s_q;
    real g_i;
    real g_q;
    real noise_i;
    real noise_q;
    int  y_i;
    int  y_q;
    int  source;
    int  position;
    source = dac_source(chain, cycle, loop_delay);
    acc_i = 0.0;
    acc_q = 0.0;
    for (int t = 0; t < 8; t++) begin
      tx_output(chain, source - (t - 3), s_i, s_q);
      acc_i += interp_tap[t] * s_i;
      acc_q += interp_tap[t] * s_q;
    end
    noise_i = 0.0;
    noise_q = 0.0;
    if (loop_noise > 0.0) begin
      noise_i = loop_noise * gaussian();
      noise_q = loop_noise * gaussian();
    end
    g_i = loop_gain * $cos(loop_phase_deg * 3.141592654 / 180.0);
    g_q = loop_gain * $sin(loop_phase_deg * 3.141592654 / 180.0);
    y_i = quantize12(g_i * acc_i - g_q * acc_q + noise_i);
    y_q = quantize12(g_i * acc_q + g_q * acc_i + noise_q);
    if (loop_zero)
      return '0;

    // Recorded loopback sample n goes out with the DAC output of case sample n
    position = dac_source(chain, cycle, 0) - vector_base;
    if (loop_vector && loop_turn) begin
      if (position < 0 || position >= 512)
        return '0;
      y_q = -int'($signed(vector_lb[position][11:0]));
      if (y_q > 2047)
        y_q = 2047;
      return {y_q[11:0], vector_lb[position][27:16]};
    end
    if (loop_vector)
      return (position >= 0 && position < 512) ? {vector_lb[position][27:16], vector_lb[position][11:0]} : '0;
    return {y_q[11:0], y_i[11:0]};
  endfunction

  // ==========================================================================
  // Baseband and loopback drivers
  // ==========================================================================
  bit  bb_enable    [2];
  bit  early_request[2];
  bit  orx_enable;
  int  bb_phase;
  int  drive_index  [2];
  bit  early_pending[2];
  logic [2:0] errors_model;
  logic [2:0] evt_mask_model;

  // BIST end trial. Chain 0 drives a constant up to the first converter edge
  // at which mbist_done is seen high and zero after it, and the loopback
  // holds a single spike TRIAL_DELAY samples after the DAC output of the last
  // constant sample.
  // Only a block whose first sample is that last constant sample can then
  // show D = TRIAL_DELAY. The hold crosses through two converter flip-flops
  // and the writer takes a sample in the cycle after it is accepted, so a
  // block that starts after BIST ends begins at the second edge or later.
  // The BIST length is measured at the pins in the first trial. Later
  // trials place one constant sample at the first converter edge after the
  // predicted end, with no sample in the three edges before it. The chain
  // returns to the common cadence before the trial ends.
  bit      trial_on;
  bit      trial_stop;
  bit      trial_armed;
  bit      trial_valid;
  int      trial_gap;
  int      trial_ahead;
  int      trial_edges;
  int      trial_last;
  longint  trial_last_cycle;
  longint  trial_done_cycle;
  realtime bist_start_time;
  realtime bist_length;

  always @(negedge mbist_done)
    bist_start_time = $realtime;

  always @(posedge mbist_done)
    if (trial_on && trial_armed)
      bist_length = $realtime - bist_start_time;

  task automatic drive_chain(input int chain, input bit valid, input logic [31:0] sample, input int index);
    if (chain == 0) begin
      bb0_valid <= valid;
      bb0_i     <= sample[15:0];
      bb0_q     <= sample[31:16];
    end else begin
      bb1_valid <= valid;
      bb1_i     <= sample[15:0];
      bb1_q     <= sample[31:16];
    end
    drive_index[chain] <= index;
    if (valid && index >= 0) begin
      accept_edge[chain][index % RING] = conv_cycle + 1;
      sent_last[chain] = index;
    end
  endtask

  always @(posedge clk_conv) begin
    logic [23:0] loopback;
    logic [31:0] sample;
    bb_phase <= (bb_phase + 1) % 4;
    trial_valid = 1'b0;
    if (trial_on) begin
      if (!mbist_done) begin
        trial_armed = 1'b1;
      end else if (trial_armed) begin
        if (trial_edges == 0)
          trial_done_cycle = conv_cycle;
        trial_edges++;
      end
      trial_gap++;
      trial_ahead = 0;
      if (trial_armed && trial_edges == 0 && bist_length > 0.0)
        trial_ahead = int'($floor((bist_start_time + bist_length - $realtime) / conv_period_ns)) + 1;
      if ((trial_ahead == 1 || (trial_gap >= 4 && (trial_ahead < 1 || trial_ahead > 4))) &&
          (!trial_stop || bb_phase == 0)) begin
        trial_valid = 1'b1;
        trial_gap   = 0;
      end
    end
    for (int c = 0; c < 2; c++) begin
      if (c == 0 && trial_on) begin
        if (trial_valid) begin
          sample = (trial_edges == 0) ? pack_iq(TRIAL_LEVEL, TRIAL_LEVEL) : 32'h0;
          if (trial_edges == 0) begin
            trial_last       = gen_count[0];
            trial_last_cycle = conv_cycle + 1;
          end
          x_gen[0][gen_count[0] % RING] = sample;
          drive_chain(0, 1'b1, sample, gen_count[0]);
          gen_count[0]++;
        end else begin
          drive_chain(0, 1'b0, 32'h0, -2);
        end
      end else if (bb_enable[c] && bb_phase == 0 && gen_count[c] < gen_stop[c]) begin
        fill_lookahead(c);
        drive_chain(c, 1'b1, x_gen[c][gen_count[c] % RING], gen_count[c]);
        gen_count[c]++;
      end else if (early_request[c] && bb_phase == 2) begin
        drive_chain(c, 1'b1, pack_iq(random_range(-9000, 9000), random_range(-9000, 9000)), -1);
        early_request[c] = 1'b0;
      end else begin
        drive_chain(c, 1'b0, 32'h0, -2);
      end
    end
    if (trial_on) begin
      loopback = (trial_edges > 0 && trial_last >= 0 && dac_source(0, conv_cycle, TRIAL_DELAY) == trial_last) ?
                 {12'h7FF, 12'h7FF} : '0;
      orx_valid <= trial_valid;
      orx_i     <= loopback[11:0];
      orx_q     <= loopback[23:12];
      if (trial_valid && trial_stop) begin
        trial_on   = 1'b0;
        trial_stop = 1'b0;
      end
    end else if (orx_enable && bb_phase == 0) begin
      loopback = loopback_word(int'(orx_sel), conv_cycle);
      orx_valid <= 1'b1;
      orx_i     <= loopback[11:0];
      orx_q     <= loopback[23:12];
    end else begin
      orx_valid <= 1'b0;
    end
  end

  // ==========================================================================
  // DAC monitor and pre-corrector checker
  // ==========================================================================
  bit          in_valid_hist [2][16];
  int          in_index_hist [2][16];
  logic [31:0] in_data_hist  [2][16];
  logic [31:0] accepted_x    [2][3];
  longint      last_accept   [2];
  longint      expect_from   [2];
  longint      hold_from     [2];
  logic [27:0] last_dac      [2];
  dac_record_t check_queue   [2][$];
  int          outputs_seen  [2];
  int          outputs_checked[2];
  int          adoptions     [2];
  int          latency_errors;

  real         verified_z_i  [2][4];
  real         verified_z_q  [2][4];
  real         sum_e_i       [2];
  real         sum_e_q       [2];
  real         sum_e2        [2];
  real         sum_x2        [2];
  int          window_count  [2];
  real         image_db_hist [2][$];
  real         dc_db_hist    [2][$];
  bit          window_open   [2];

  // In exact mode a sample off the active set is counted and dropped at
  // once, and no pending set is tried
  bit          exact_sets    [2];
  int          exact_misses  [2];
  int          exact_position[2];
  dac_record_t exact_first   [2];

  function automatic bit same_set(input coef_set_t a, input coef_set_t b);
    return a == b;
  endfunction

  task automatic restart_window(input int chain);
    sum_e_i[chain] = 0.0;
    sum_e_q[chain] = 0.0;
    sum_e2[chain]  = 0.0;
    sum_x2[chain]  = 0.0;
    window_count[chain] = 0;
    window_open[chain]  = 1'b1;
  endtask

  // Image and DC of the transmitter output against the ideal x/4
  task automatic measure(input int chain, input dac_record_t record);
    real s_i;
    real s_q;
    real e_i;
    real e_q;
    real mean_i;
    real mean_q;
    real power;
    for (int k = 3; k > 0; k--) begin
      verified_z_i[chain][k] = verified_z_i[chain][k-1];
      verified_z_q[chain][k] = verified_z_q[chain][k-1];
    end
    verified_z_i[chain][0] = dac_i_real(record.dac);
    verified_z_q[chain][0] = dac_q_real(record.dac);
    s_i = verified_z_i[chain][0] + leak_i;
    s_q = verified_z_q[chain][0] + leak_q;
    for (int k = 0; k < 4; k++) begin
      s_i += image_i[k] * verified_z_i[chain][k] + image_q[k] * verified_z_q[chain][k];
      s_q += image_q[k] * verified_z_i[chain][k] - image_i[k] * verified_z_q[chain][k];
    end
    e_i = s_i - real'(lo16(record.x[0])) / 4.0;
    e_q = s_q - real'(hi16(record.x[0])) / 4.0;
    sum_e_i[chain] += e_i;
    sum_e_q[chain] += e_q;
    sum_e2[chain]  += e_i * e_i + e_q * e_q;
    sum_x2[chain]  += (real'(lo16(record.x[0])) ** 2 + real'(hi16(record.x[0])) ** 2) / 16.0;
    window_count[chain]++;
    if (window_count[chain] == 512 && window_open[chain]) begin
      mean_i = sum_e_i[chain] / 512.0;
      mean_q = sum_e_q[chain] / 512.0;
      power  = sum_x2[chain] / 512.0;
      if (power > 1.0) begin
        image_db_hist[chain].push_back(10.0 * $log10((sum_e2[chain] / 512.0 - mean_i * mean_i - mean_q * mean_q) / power + 1.0e-12));
        dc_db_hist[chain].push_back(10.0 * $log10((mean_i * mean_i + mean_q * mean_q) / power + 1.0e-12));
      end
      window_open[chain] = 1'b0;
    end
  endtask

  task automatic check_outputs(input int chain);
    dac_record_t record;
    int          found;
    while (check_queue[chain].size() > 0) begin
      record = check_queue[chain][0];
      if (precorrect(record.x, cur_set[chain]) == record.dac) begin
        void'(check_queue[chain].pop_front());
        outputs_checked[chain]++;
        measure(chain, record);
        continue;
      end
      if (exact_sets[chain]) begin
        if (exact_misses[chain] == 0) begin
          exact_first[chain]    = record;
          exact_position[chain] = outputs_checked[chain];
        end
        exact_misses[chain]++;
        void'(check_queue[chain].pop_front());
        continue;
      end
      found = -1;
      for (int p = 0; p < pend_set[chain].size(); p++)
        if (found < 0 && precorrect(record.x, pend_set[chain][p]) == record.dac)
          found = p;
      if (found >= 0) begin
        cur_set[chain] = pend_set[chain][found];
        for (int p = 0; p <= found; p++)
          void'(pend_set[chain].pop_front());
        info($sformatf("chain %0d runs set %h from sample %0d", chain, cur_set[chain], record.index));
        adoptions[chain]++;
        restart_window(chain);
        continue;
      end
      if (relaxed[chain]) begin
        void'(check_queue[chain].pop_front());
        continue;
      end
      if (conv_cycle - longint'(record.cycle) > STALL_LIMIT) begin
        for (int state = 0; state < 16; state++)
          if (precorrect(record.x, entry_set(chain, state)) == record.dac)
            info($sformatf("chain %0d sample %0d matches the set of state %0d", chain, record.index, state));
        fail($sformatf("chain %0d sample %0d: DAC %h matches neither the active set %h nor %0d pending sets (expected %h)",
                       chain, record.index, record.dac, cur_set[chain], pend_set[chain].size(),
                       precorrect(record.x, cur_set[chain])));
        void'(check_queue[chain].pop_front());
        continue;
      end
      break;
    end
  endtask

  always @(posedge clk_conv) begin
    bit          valid_now;
    logic [27:0] dac_now;
    int          slot;
    int          accept_slot;
    dac_record_t record;
    conv_pin_history <= {conv_pin_history[1:0], rst_conv_n};
    conv_cycle       <= conv_cycle + 1;
    for (int c = 0; c < 2 && monitor_on; c++) begin
      valid_now = (c == 0) ? dac0_valid : dac1_valid;
      dac_now   = (c == 0) ? {dac0_q, dac0_i} : {dac1_q, dac1_i};
      slot      = int'(conv_cycle % 16);
      in_valid_hist[c][slot] = (c == 0) ? bb0_valid : bb1_valid;
      in_index_hist[c][slot] = drive_index[c];
      in_data_hist[c][slot]  = (c == 0) ? {bb0_q, bb0_i} : {bb1_q, bb1_i};

      if (conv_in_reset) begin
        accepted_x[c][0] = '0;
        accepted_x[c][1] = '0;
        accepted_x[c][2] = '0;
        last_dac[c]      = '0;
        last_accept[c]   = -100;
        if (conv_pin_history == 3'b000 && (valid_now || dac_now != '0))
          fail($sformatf("chain %0d: DAC not zero and low in converter reset", c));
      end else if (conv_cycle >= 12) begin
        accept_slot = int'((conv_cycle - 9) % 16);
        if (valid_now) begin
          outputs_seen[c]++;
          if (!in_valid_hist[c][accept_slot]) begin
            latency_errors++;
            for (int latency = 5; latency <= 12; latency++)
              if (in_valid_hist[c][int'((conv_cycle - 1 - latency) % 16)])
                fail($sformatf("chain %0d: DAC valid %0d cycles after an accepted sample, not 8", c, latency));
            if (latency_errors < 3)
              fail($sformatf("chain %0d: DAC valid with no sample accepted 8 cycles before", c));
          end else if (in_index_hist[c][accept_slot] == -1) begin
            fail($sformatf("chain %0d: early valid was accepted", c));
          end
          if (latency_errors > 10)
            fail("DAC latency wrong on more than ten samples");
          if (in_valid_hist[c][accept_slot]) begin
            record.x     = {accepted_x[c][2], accepted_x[c][1], accepted_x[c][0], in_data_hist[c][accept_slot]};
            record.dac   = dac_now;
            record.index = in_index_hist[c][accept_slot];
            record.cycle = conv_cycle;
            check_queue[c].push_back(record);
            accepted_x[c][2] = accepted_x[c][1];
            accepted_x[c][1] = accepted_x[c][0];
            accepted_x[c][0] = in_data_hist[c][accept_slot];
            last_accept[c]   = conv_cycle - 9;
            if (in_index_hist[c][accept_slot] >= 0) begin
              z_out[c][in_index_hist[c][accept_slot] % RING] = dac_now;
              z_tag[c][in_index_hist[c][accept_slot] % RING] = in_index_hist[c][accept_slot];
            end
          end
          last_dac[c] = dac_now;
        end else begin
          if (in_valid_hist[c][accept_slot] && conv_cycle - 9 - last_accept[c] >= 4 &&
              conv_cycle - 9 >= expect_from[c]) begin
            if (in_index_hist[c][accept_slot] != -1)
              fail($sformatf("chain %0d: sample %0d accepted at cycle %0d gave no DAC output",
                             c, in_index_hist[c][accept_slot], conv_cycle - 9));
          end
          if (conv_cycle >= hold_from[c] && dac_now != last_dac[c])
            fail($sformatf("chain %0d: DAC output changed without valid (%h to %h)", c, last_dac[c], dac_now));
        end
      end
      check_outputs(c);
    end
  end

  // ==========================================================================
  // Command link driver
  // ==========================================================================
  bit          link_lock;
  bit          link_aborted;
  logic [3:0]  next_tag;
  int          cmd_gap_max;
  logic [31:0] rsp_build   [$];
  logic [31:0] rsp_packet  [$];
  int          rsp_count;
  int          evt_count;
  logic [31:0] block_events[$];
  longint      block_cycles[$];
  logic [31:0] bist_events [$];
  bit          in_response;
  bit          awaiting_response;
  bit          rsp_hold_off;
  int          rsp_ready_random;
  bit          prev_rsp_valid;
  bit          prev_rsp_ready;
  logic [31:0] prev_rsp_data;
  bit          prev_rsp_last;
  bit          state_valid_model[2];
  int          state_model  [2];
  logic [31:0] table_model  [2][16][16];
  bit          table_known  [2][16];
  bit          allow_block_events;
  bit          early_unchecked;
  int          early_events [2];

  task automatic lock_link();
    while (link_lock)
      @(posedge clk_core);
    link_lock = 1'b1;
  endtask

  task automatic unlock_link();
    link_lock = 1'b0;
  endtask

  // Words are offered in turn; cmd_last is set on the word at last_at
  // Inputs change a fixed skew after the clock edge, because a nonblocking
  // assignment from a task is executed as blocking by the simulator.
  task automatic send_words(input logic [31:0] words[$], input int last_at);
    @(posedge clk_core);
    for (int w = 0; w < words.size(); w++) begin
      if (cmd_gap_max > 0)
        repeat (random_range(0, cmd_gap_max)) begin
          #(DRIVE_SKEW);
          cmd_valid = 1'b0;
          @(posedge clk_core);
        end
      #(DRIVE_SKEW);
      cmd_valid = 1'b1;
      cmd_data  = words[w];
      cmd_last  = (w == last_at);
      @(posedge clk_core);
      while (!cmd_ready && rst_core_n)
        @(posedge clk_core);
      if (!rst_core_n)
        break;
    end
    #(DRIVE_SKEW);
    cmd_valid = 1'b0;
    cmd_last  = 1'b0;
  endtask

  function automatic logic [31:0] header(input logic [3:0] op, input logic [3:0] tag, input int count,
                                         input logic [15:0] addr);
    return {op, tag, count[7:0], addr};
  endfunction

  task automatic wait_response(input int prior, input int limit, output bit ok);
    int waited;
    waited = 0;
    ok = 1'b1;
    while (rsp_count == prior) begin
      @(posedge clk_core);
      waited++;
      if (!rst_core_n || core_in_reset) begin
        link_aborted = 1'b1;
        return;
      end
      if (waited > limit) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  // One packet and its response. A single server process drives the link,
  // so the handshake code is compiled once and not at every call site.
  logic [31:0] request_words [$];
  int          request_last;
  logic [3:0]  request_op;
  logic [7:0]  request_status;
  int          request_data;
  logic [31:0] reply_words   [$];
  int          request_serial;
  int          reply_serial;

  task automatic transact(input logic [31:0] words[$], input int last_at, input logic [3:0] exp_op,
                          input logic [7:0] exp_status, input int exp_data, output logic [31:0] data[$]);
    int serial;
    lock_link();
    request_words  = words;
    request_last   = last_at;
    request_op     = exp_op;
    request_status = exp_status;
    request_data   = exp_data;
    request_serial++;
    serial = request_serial;
    while (reply_serial != serial)
      @(posedge clk_core);
    data = reply_words;
    unlock_link();
  endtask

  initial begin
    int          prior;
    bit          ok;
    logic [31:0] expected;
    forever begin
      @(posedge clk_core);
      if (request_serial != reply_serial) begin
        prior = rsp_count;
        link_aborted = 1'b0;
        send_words(request_words, request_last);
        wait_response(prior, 200000, ok);
        reply_words.delete();
        if (link_aborted) begin
          info($sformatf("packet %h cut by core reset", request_words[0]));
        end else if (!ok) begin
          fail($sformatf("no response to header %h", request_words[0]));
        end else begin
          expected = {request_op, request_words[0][27:24], request_status, request_words[0][15:0]};
          if (rsp_packet.size() == 0 || rsp_packet[0] != expected)
            fail($sformatf("response header %h, expected %h (command %h)",
                           rsp_packet.size() ? rsp_packet[0] : 32'hx, expected, request_words[0]));
          if (rsp_packet.size() != request_data + 1)
            fail($sformatf("response to %h has %0d data words, expected %0d", request_words[0],
                           rsp_packet.size() - 1, request_data));
          for (int w = 1; w < rsp_packet.size(); w++)
            reply_words.push_back(rsp_packet[w]);
        end
        reply_serial = request_serial;
      end
    end
  end

  function automatic int reg_access(input logic [15:0] addr);
    if (addr <= 16'h001)                  return ACC_RO;
    if (addr >= 16'h002 && addr <= 16'h004) return ACC_RW;
    if (addr == 16'h005)                  return ACC_RO;
    if (addr == 16'h006)                  return ACC_W1C;
    if (addr == 16'h007 || addr == 16'h008) return ACC_RW;
    if (addr >= 16'h009 && addr <= 16'h00C) return ACC_RO;
    if (addr >= 16'h010 && addr <= 16'h01B) return ACC_RW;
    if (addr >= 16'h1000 && addr <= 16'h11FF) return ACC_RW;
    if (addr >= 16'h2000 && addr <= 16'h27FF) return ACC_RW;
    return ACC_NONE;
  endfunction

  task automatic note_write(input logic [15:0] addr, input logic [31:0] value);
    int chain;
    int state;
    int word;
    if (addr == REG_ERRORS)
      errors_model = errors_model & ~value[2:0];
    if (addr == REG_EVT_MASK)
      evt_mask_model = value[2:0];
    if (addr >= COEF_BASE && addr <= 16'h11FF) begin
      chain = int'(addr[8]);
      state = int'(addr[7:4]);
      word  = int'(addr[3:0]);
      table_model[chain][state][word] = value;
    end
  endtask

  task automatic cmd_write(input logic [15:0] addr, input logic [31:0] values[$]);
    logic [31:0] words[$];
    logic [31:0] data[$];
    logic [7:0]  status;
    status = ST_DONE;
    words.push_back(header(OP_WRITE, next_tag, values.size() - 1, addr));
    next_tag++;
    foreach (values[w]) begin
      words.push_back(values[w]);
      if (reg_access(addr + 16'(w)) == ACC_NONE || reg_access(addr + 16'(w)) == ACC_RO)
        status = ST_UNMAPPED;
    end
    transact(words, words.size() - 1, OP_WRITE, status, 0, data);
    foreach (values[w])
      note_write(addr + 16'(w), values[w]);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] value);
    logic [31:0] values[$];
    values.push_back(value);
    cmd_write(addr, values);
  endtask

  task automatic cmd_read(input logic [15:0] addr, input int count, output logic [31:0] data[$]);
    logic [31:0] words[$];
    logic [7:0]  status;
    status = ST_DONE;
    for (int w = 0; w < count; w++)
      if (reg_access(addr + 16'(w)) == ACC_NONE)
        status = ST_UNMAPPED;
    words.push_back(header(OP_READ, next_tag, count - 1, addr));
    next_tag++;
    transact(words, 0, OP_READ, status, count, data);
    for (int w = 0; w < count && w < data.size(); w++)
      if (reg_access(addr + 16'(w)) == ACC_NONE && data[w] != 32'h0)
        fail($sformatf("unmapped address %h reads %h", addr + 16'(w), data[w]));
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] value);
    logic [31:0] data[$];
    cmd_read(addr, 1, data);
    value = (data.size() > 0) ? data[0] : 32'h0;
  endtask

  task automatic expect_reg(input logic [15:0] addr, input logic [31:0] mask, input logic [31:0] expected,
                            input string what);
    logic [31:0] value;
    read_reg(addr, value);
    if ((value & mask) != (expected & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, addr, value, expected, mask));
  endtask

  // ==========================================================================
  // Return link monitor
  // ==========================================================================
  always @(posedge clk_core) begin
    if (rsp_hold_off)
      rsp_ready <= 1'b0;
    else if (rsp_ready_random > 0)
      rsp_ready <= (random_range(0, 99) >= rsp_ready_random);
    else
      rsp_ready <= 1'b1;
  end

  always @(posedge clk_core) begin
    if (!monitor_on) begin
      in_response       = 1'b0;
      awaiting_response = 1'b0;
    end else if (core_in_reset) begin
      in_response       = 1'b0;
      awaiting_response = 1'b0;
      rsp_build.delete();
      if (core_pin_history == 3'b000 && cmd_ready)
        fail("cmd_ready high in core reset");
      if (core_pin_history == 3'b000 && rsp_valid)
        fail("rsp_valid high in core reset");
    end else begin
      if (prev_rsp_valid && !prev_rsp_ready &&
          (!rsp_valid || rsp_data != prev_rsp_data || rsp_last != prev_rsp_last))
        fail($sformatf("return word %h changed before it was accepted", prev_rsp_data));
      if (cmd_valid && cmd_ready && awaiting_response)
        fail("command word accepted while a response was waiting");
      if (cmd_valid && cmd_ready && cmd_last)
        awaiting_response = 1'b1;
      if (rsp_valid && rsp_ready) begin
        if (!in_response && rsp_data[31:28] == OP_EVENT) begin
          if (!rsp_last)
            fail($sformatf("event word %h without rsp_last", rsp_data));
          evt_count++;
          if (rsp_data[27:24] == EVT_BLOCK) begin
            info($sformatf("block event %h: chain %0d state %0d result %0d version %0d D %0d", rsp_data,
                           rsp_data[23], rsp_data[22:19], rsp_data[18:16], rsp_data[15:8], rsp_data[5:0]));
            if (rsp_data[7:6] != 2'b00)
              fail($sformatf("block event %h has bits 7:6 set", rsp_data));
            block_events.push_back(rsp_data);
            block_cycles.push_back(core_cycle);
            if (!allow_block_events) begin
              fail($sformatf("block event %h while no block may be filed", rsp_data));
            end
          end else if (rsp_data[27:24] == EVT_BIST) begin
            if (rsp_data[23:15] != 9'h0 || rsp_data[14] != |rsp_data[13:0])
              fail($sformatf("BIST event %h: bits 23:15 not zero or bit 14 not the OR of the fail bits",
                             rsp_data));
            bist_events.push_back(rsp_data);
          end else if (rsp_data[27:24] == EVT_EARLY) begin
            if (rsp_data[23:1] != 23'h0)
              fail($sformatf("early valid event %h has bits above the chain set", rsp_data));
            if (!early_pending[rsp_data[0]] && !early_unchecked)
              fail($sformatf("early valid event %h not expected", rsp_data));
            early_pending[rsp_data[0]] = 1'b0;
            early_events[rsp_data[0]]++;
          end else begin
            fail($sformatf("event word %h has an unknown code", rsp_data));
          end
        end else begin
          if (!in_response)
            rsp_build.delete();
          rsp_build.push_back(rsp_data);
          in_response = 1'b1;
          if (rsp_last) begin
            rsp_packet = rsp_build;
            rsp_count++;
            in_response = 1'b0;
            if (!awaiting_response)
              fail($sformatf("response %h without a command", rsp_build[0]));
            awaiting_response = 1'b0;
          end
        end
      end
    end
    prev_rsp_valid <= rsp_valid && !core_in_reset;
    prev_rsp_ready <= rsp_ready;
    prev_rsp_data  <= rsp_data;
    prev_rsp_last  <= rsp_last;
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================
  function automatic coef_set_t zero_set();
    return '0;
  endfunction

  function automatic coef_set_t entry_set(input int chain, input int state);
    coef_set_t set;
    if (table_model[chain][state][15][31:16] != SIGNATURE)
      return '0;
    for (int w = 0; w < 5; w++)
      set[w] = table_model[chain][state][w];
    return set;
  endfunction

  function automatic coef_set_t random_set(input int scale);
    coef_set_t set;
    for (int k = 0; k < 4; k++)
      set[k] = pack_iq(random_range(-scale, scale) >>> k, random_range(-scale, scale) >>> k);
    set[4] = pack_iq(random_range(-400, 400), random_range(-400, 400));
    return set;
  endfunction

  task automatic expect_load(input int chain, input coef_set_t set);
    if (!same_set(cur_set[chain], set) || pend_set[chain].size() > 0)
      pend_set[chain].push_back(set);
  endtask

  task automatic write_entry(input int chain, input int state, input coef_set_t set, input logic [7:0] version);
    logic [31:0] values[$];
    for (int w = 0; w < 5; w++)
      values.push_back(set[w]);
    cmd_write(COEF_BASE + 16'(256 * chain + 16 * state), values);
    write_reg(COEF_BASE + 16'(256 * chain + 16 * state + 15), {SIGNATURE, 8'h00, version});
    table_known[chain][state] = 1'b1;
    if (state_valid_model[chain] && state_model[chain] == state)
      expect_load(chain, set);
  endtask

  task automatic write_state(input int chain, input int state);
    write_reg(REG_STATE0 + 16'(chain), 32'(state));
    state_model[chain]       = state;
    state_valid_model[chain] = 1'b1;
    expect_load(chain, entry_set(chain, state));
  endtask

  // Waits until the checker runs the given set with nothing pending
  task automatic expect_active(input int chain, input coef_set_t set, input int limit, input string what);
    int waited;
    waited = 0;
    while ((!same_set(cur_set[chain], set) || pend_set[chain].size() > 0 || check_queue[chain].size() > 4)
           && waited < limit) begin
      @(posedge clk_conv);
      waited++;
    end
    if (!same_set(cur_set[chain], set))
      fail($sformatf("%s: chain %0d runs %h, expected %h", what, chain, cur_set[chain], set));
    if (pend_set[chain].size() > 0)
      fail($sformatf("%s: chain %0d has not run %0d expected sets after %0d cycles", what, chain,
                     pend_set[chain].size(), limit));
  endtask

  task automatic wait_core(input int cycles);
    repeat (cycles) @(posedge clk_core);
  endtask

  task automatic wait_conv(input int cycles);
    repeat (cycles) @(posedge clk_conv);
  endtask

  task automatic wait_cmd_ready(input int limit);
    int waited;
    waited = 0;
    while (!(cmd_ready === 1'b1) && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (waited >= limit)
      fail("cmd_ready did not rise after reset");
  endtask

  task automatic clear_models_core_reset();
    state_valid_model[0] = 1'b0;
    state_valid_model[1] = 1'b0;
    errors_model   = 3'b000;
    evt_mask_model = 3'b111;
    early_pending[0] = 1'b0;
    early_pending[1] = 1'b0;
    link_lock = 1'b0;
    cmd_valid = 1'b0;
    cmd_last  = 1'b0;
  endtask

  task automatic conv_reset_checker(input longint end_cycle);
    for (int c = 0; c < 2; c++) begin
      pend_set[c].delete();
      check_queue[c].delete();
      if (state_valid_model[c]) begin
        cur_set[c]     = entry_set(c, state_model[c]);
        expect_from[c] = end_cycle + LOAD_WAIT_MAX + 8;
      end else begin
        cur_set[c]     = zero_set();
        expect_from[c] = end_cycle;
      end
      hold_from[c] = end_cycle + 4;
      restart_window(c);
    end
  endtask

  // Pins are changed just after a clock edge of their own domain
  task automatic pulse_conv_reset(input int cycles);
    longint end_cycle;
    @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b0;
    expect_from[0] = 64'h7fff_ffff_ffff_ffff;
    expect_from[1] = 64'h7fff_ffff_ffff_ffff;
    hold_from[0]   = 64'h7fff_ffff_ffff_ffff;
    hold_from[1]   = 64'h7fff_ffff_ffff_ffff;
    repeat (cycles) @(posedge clk_conv);
    while (bb_phase != 2)
      @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b1;
    end_cycle = conv_cycle + 3;
    conv_reset_checker(end_cycle);
  endtask

  task automatic pulse_core_reset(input real length_ns);
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b0;
    #(length_ns);
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b1;
    clear_models_core_reset();
  endtask

  task automatic pulse_both_resets();
    real length_ns;
    length_ns = real'(CONV_RESET_MIN) * conv_period_ns + 0.1;
    rst_core_n = 1'b0;
    rst_conv_n = 1'b0;
    expect_from[0] = 64'h7fff_ffff_ffff_ffff;
    expect_from[1] = 64'h7fff_ffff_ffff_ffff;
    hold_from[0]   = 64'h7fff_ffff_ffff_ffff;
    hold_from[1]   = 64'h7fff_ffff_ffff_ffff;
    #(length_ns);
    rst_core_n = 1'b1;
    rst_conv_n = 1'b1;
    clear_models_core_reset();
    @(posedge clk_conv);
    conv_reset_checker(conv_cycle + 3);
  endtask

  task automatic wait_block_events(input int target, input int limit, input string what);
    int waited;
    waited = 0;
    while (block_events.size() < target && waited < limit) begin
      @(posedge clk_core);
      waited++;
    end
    if (block_events.size() < target)
      fail($sformatf("%s: %0d block events after %0d cycles, expected %0d", what, block_events.size(), limit, target));
  endtask

  // A start is the edge that accepts a data word writing 1 to BIST bit 0, or
  // the first edge that sees mbist_start high. Its length runs to the first
  // edge that sees mbist_done rise after it.
  bit          start_pin_seen;
  bit          done_seen;
  bit          cmd_in_packet;
  logic [31:0] cmd_header;
  int          cmd_word;
  bit          bist_timing;
  longint      bist_start_cycle;
  string       bist_source;
  int          bist_lengths[$];
  string       bist_sources[$];
  int          bist_reported;

  task automatic note_bist_start(input string source);
    if (bist_timing)
      return;
    bist_timing      = 1'b1;
    bist_start_cycle = core_cycle;
    bist_source      = source;
  endtask

  always @(posedge clk_core) begin
    if (!monitor_on || core_in_reset) begin
      if (bist_timing)
        info($sformatf("BIST started by %s at core cycle %0d stopped by core reset", bist_source, bist_start_cycle));
      bist_timing   = 1'b0;
      cmd_in_packet = 1'b0;
    end else begin
      if (cmd_valid && cmd_ready) begin
        if (!cmd_in_packet) begin
          cmd_header = cmd_data;
          cmd_word   = 0;
        end else begin
          if (cmd_header[31:28] == OP_WRITE && cmd_header[15:0] + 16'(cmd_word) == REG_BIST && cmd_data[0])
            note_bist_start("command");
          cmd_word++;
        end
        cmd_in_packet = !cmd_last;
      end
      if (mbist_start === 1'b1 && !start_pin_seen)
        note_bist_start("mbist_start");
      if (mbist_done === 1'b1 && !done_seen && bist_timing) begin
        bist_lengths.push_back(int'(core_cycle - bist_start_cycle));
        bist_sources.push_back(bist_source);
        bist_timing = 1'b0;
        if (core_cycle - bist_start_cycle >= BIST_CYCLES_MAX)
          fail($sformatf("BIST started by %s took %0d core cycles, limit %0d", bist_source,
                         core_cycle - bist_start_cycle, BIST_CYCLES_MAX));
      end
    end
    start_pin_seen = (mbist_start === 1'b1);
    done_seen      = (mbist_done === 1'b1);
  end

  // Polls STATUS until the BIST event. Once capture is seen stopped while
  // BIST runs, it must stay stopped until BIST ends, and it must be seen
  // stopped at some point of every BIST.
  task automatic watch_bist(input int prior, input string what, output int waited);
    logic [31:0] status;
    bit          held;
    longint      start;
    held  = 1'b0;
    start = core_cycle;
    while (bist_events.size() == prior && core_cycle - start < 3 * BIST_CYCLES_MAX) begin
      read_reg(REG_STATUS, status);
      if (bist_events.size() != prior)
        break;
      if (status[1] && !status[7])
        held = 1'b1;
      if (status[1] && status[7] && held)
        fail($sformatf("%s: capture running again before BIST ended, STATUS %h", what, status));
      wait_core(8);
    end
    waited = int'(core_cycle - start);
    if (bist_events.size() != prior && !held)
      fail($sformatf("%s: STATUS never showed capture stopped while BIST ran", what));
  endtask

  task automatic run_bist_command(input logic [13:0] expected_fail, input string what = "BIST from command");
    int          prior;
    int          waited;
    logic [31:0] event_word;
    prior = bist_events.size();
    write_reg(REG_BIST, 32'h1);
    watch_bist(prior, what, waited);
    if (bist_events.size() == prior) begin
      fail($sformatf("%s: no BIST event", what));
      return;
    end
    event_word = bist_events[bist_events.size() - 1];
    report_bist_length(what);
    check_bist_result(event_word, expected_fail, what);
  endtask

  // Each BIST event needs a start timed to mbist_done since the last report
  task automatic report_bist_length(input string what);
    int waited;
    waited = 0;
    while (bist_timing && waited < 64) begin
      @(posedge clk_core);
      waited++;
    end
    if (bist_lengths.size() <= bist_reported) begin
      fail($sformatf("%s: BIST event without a start timed to mbist_done", what));
      return;
    end
    bist_reported = bist_lengths.size();
    info($sformatf("%s: start by %s, mbist_done %0d core cycles later", what, bist_sources[bist_reported - 1],
                   bist_lengths[bist_reported - 1]));
  endtask

  function automatic string macro_list(input logic [13:0] bits);
    string names[14];
    string text;
    names = '{"TX0L", "TX0H", "TX1L", "TX1H", "LB0L", "LB0H", "LB1L", "LB1H",
              "STAT0", "STAT1", "STAT2", "STAT3", "COEF0", "COEF1"};
    text = "";
    for (int m = 0; m < 14; m++)
      if (bits[m])
        text = (text == "") ? names[m] : {text, " ", names[m]};
    return (text == "") ? "none" : text;
  endfunction

  task automatic check_bist_result(input logic [31:0] event_word, input logic [13:0] expected_fail,
                                   input string what = "BIST");
    logic [31:0] value;
    if (event_word[23:0] != {9'h0, (expected_fail != 0), expected_fail})
      fail($sformatf("%s: BIST event %h, expected fail bits %h", what, event_word, expected_fail));
    if (mbist_done !== 1'b1)
      fail($sformatf("%s: mbist_done low after BIST", what));
    if (mbist_fail !== (expected_fail != 0))
      fail($sformatf("%s: mbist_fail is %b", what, mbist_fail));
    read_reg(REG_BIST_RESULT, value);
    info($sformatf("%s: BIST_RESULT %h, failed macros %s", what, value, macro_list(value[13:0])));
    if ((value & 32'h0003_3FFF) != {14'h0, (expected_fail != 0), 1'b1, 2'b00, expected_fail})
      fail($sformatf("%s: BIST_RESULT %h, expected failed macros %s", what, value, macro_list(expected_fail)));
    expect_reg(REG_STATUS, 32'h0000_000E, {28'h0, (expected_fail != 0), 1'b1, 1'b0, 1'b0}, "STATUS after BIST");
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 16; s++) begin
        for (int w = 0; w < 16; w++)
          table_model[c][s][w] = 32'h0;
        table_known[c][s] = 1'b1;
      end
  endtask

  // Reads the 16 words of an entry in one packet
  task automatic read_entry(input int chain, input int state, output logic [31:0] words[$]);
    cmd_read(COEF_BASE + 16'(256 * chain + 16 * state), 16, words);
  endtask

  // ==========================================================================
  // Set follower
  // ==========================================================================
  // Every set the engine writes is read back, checked against the entry as
  // last known and handed to the DAC checker when it is the chain's state.
  bit  follow_sets;
  int  follow_index;

  task automatic follow_block_event(input logic [31:0] event_word);
    int          chain;
    int          state;
    int          result;
    logic [7:0]  version;
    logic [31:0] words[$];
    logic [7:0]  old_version;
    coef_set_t   set;
    chain   = int'(event_word[23]);
    state   = int'(event_word[22:19]);
    result  = int'(event_word[18:16]);
    version = event_word[15:8];
    if (result > 5)
      fail($sformatf("block event %h has result %0d", event_word, result));
    if (!table_known[chain][state])
      return;
    old_version = table_model[chain][state][15][7:0];
    if (result != 0) begin
      if (result >= 3 && version != old_version)
        fail($sformatf("block event %h keeps version %0d, entry holds %0d", event_word, version, old_version));
      return;
    end
    if (version != old_version + 8'd1)
      fail($sformatf("block event %h writes version %0d after %0d", event_word, version, old_version));
    read_entry(chain, state, words);
    if (words.size() != 16)
      return;
    if (words[15] != {SIGNATURE, 8'h00, version})
      fail($sformatf("entry %0d/%0d valid word %h after block event %h", chain, state, words[15], event_word));
    for (int w = 0; w < 5; w++)
      if (words[5 + w] != table_model[chain][state][w] &&
          table_model[chain][state][15][31:16] == SIGNATURE)
        fail($sformatf("entry %0d/%0d word %0d %h does not hold the old set word %h",
                       chain, state, 5 + w, words[5 + w], table_model[chain][state][w]));
    for (int w = 0; w < 16; w++)
      table_model[chain][state][w] = words[w];
    for (int w = 0; w < 5; w++)
      set[w] = words[w];
    if (state_valid_model[chain] && state_model[chain] == state)
      expect_load(chain, set);
  endtask

  initial begin
    follow_index = 0;
    forever begin
      @(posedge clk_core);
      while (follow_sets && follow_index < block_events.size()) begin
        follow_block_event(block_events[follow_index]);
        follow_index++;
      end
      if (!follow_sets)
        follow_index = block_events.size();
    end
  end

  // ==========================================================================
  // Common start-up
  // ==========================================================================
  task automatic start_traffic(input int mode);
    for (int c = 0; c < 2; c++) begin
      set_generator(c, mode, 8, 6000.0);
      bb_enable[c] = 1'b1;
    end
    orx_enable = 1'b1;
  endtask

  // Every bench variable gets a value at the start of each test, because the
  // sign-off tool fills uninitialised variables at random and the test
  // before may have left any value.
  task automatic clear_bench_state();
    core_cycle         = 0;
    conv_cycle         = 0;
    bb_phase           = 0;
    core_pin_history   = 3'b111;
    conv_pin_history   = 3'b111;
    monitor_on         = 1'b0;
    test_error_count   = 0;
    link_lock          = 1'b0;
    link_aborted       = 1'b0;
    next_tag           = 4'h0;
    cmd_gap_max        = 0;
    rsp_count          = 0;
    evt_count          = 0;
    in_response        = 1'b0;
    awaiting_response  = 1'b0;
    rsp_hold_off       = 1'b0;
    rsp_ready_random   = 0;
    prev_rsp_valid     = 1'b0;
    prev_rsp_ready     = 1'b0;
    prev_rsp_data      = 32'h0;
    prev_rsp_last      = 1'b0;
    allow_block_events = 1'b0;
    early_unchecked    = 1'b0;
    follow_sets        = 1'b0;
    request_serial     = 0;
    reply_serial       = 0;
    orx_enable         = 1'b0;
    loop_zero          = 1'b0;
    loop_noise         = 0.0;
    loop_vector        = 1'b0;
    loop_turn          = 1'b0;
    vector_base        = 0;
    vector_length      = 0;
    latency_errors     = 0;
    orx_toggles        = 0;
    cut_armed          = 1'b0;
    trial_on           = 1'b0;
    trial_stop         = 1'b0;
    trial_armed        = 1'b0;
    trial_valid        = 1'b0;
    trial_gap          = 0;
    trial_ahead        = 0;
    bist_start_time    = 0.0;
    start_pin_seen     = 1'b0;
    done_seen          = 1'b0;
    cmd_in_packet      = 1'b0;
    cmd_header         = 32'h0;
    cmd_word           = 0;
    bist_timing        = 1'b0;
    bist_start_cycle   = 0;
    bist_source        = "";
    bist_reported      = 0;
    bist_length        = 0.0;
    trial_edges        = 0;
    trial_last         = -1;
    trial_last_cycle   = 0;
    trial_done_cycle   = 0;
    cut_offset         = 0;
    hold_agent_go      = 1'b0;
    hold_release_cycle = 0;
    coarse_passes      = 0;
    cap_lags           = 4;
    follow_index       = 0;
    block_events.delete();
    block_cycles.delete();
    bist_events.delete();
    bist_lengths.delete();
    bist_sources.delete();
    rsp_build.delete();
    for (int c = 0; c < 2; c++) begin
      pend_set[c].delete();
      check_queue[c].delete();
      image_db_hist[c].delete();
      dc_db_hist[c].delete();
      for (int s = 0; s < 16; s++)
        for (int w = 0; w < 16; w++)
          table_model[c][s][w] = 32'h0;
    end
    for (int c = 0; c < 2; c++) begin
      bb_enable[c]       = 1'b0;
      early_request[c]   = 1'b0;
      early_pending[c]   = 1'b0;
      early_events[c]    = 0;
      drive_index[c]     = -2;
      sent_last[c]       = -1;
      gauss_number[c]    = -1;
      gen_count[c]       = 0;
      gen_ahead[c]       = 0;
      gen_mode[c]        = GEN_MULTI;
      tone_count[c]      = 0;
      relaxed[c]         = 1'b0;
      exact_sets[c]      = 1'b0;
      exact_misses[c]    = 0;
      exact_position[c]  = 0;
      exact_first[c]     = '0;
      outputs_seen[c]    = 0;
      outputs_checked[c] = 0;
      adoptions[c]       = 0;
      last_dac[c]        = '0;
      state_model[c]     = 0;
      for (int k = 0; k < 3; k++)
        accepted_x[c][k] = 32'h0;
      for (int k = 0; k < 4; k++) begin
        verified_z_i[c][k] = 0.0;
        verified_z_q[c][k] = 0.0;
      end
      for (int slot = 0; slot < 16; slot++) begin
        in_valid_hist[c][slot] = 1'b0;
        in_index_hist[c][slot] = -2;
        in_data_hist[c][slot]  = 32'h0;
      end
      restart_window(c);
    end
  endtask

  task automatic power_up();
    rst_core_n  = 1'b1;
    rst_conv_n  = 1'b1;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'h00;
    mbist_start = 1'b0;
    cmd_valid   = 1'b0;
    cmd_data    = 32'h0;
    cmd_last    = 1'b0;
    rsp_ready   = 1'b1;
    bb0_valid   = 1'b0;
    bb1_valid   = 1'b0;
    orx_valid   = 1'b0;
    bb0_i = 16'h0; bb0_q = 16'h0; bb1_i = 16'h0; bb1_q = 16'h0;
    orx_i = 12'h0; orx_q = 12'h0;
    for (int c = 0; c < 2; c++) begin
      cur_set[c]     = zero_set();
      expect_from[c] = 64'h7fff_ffff_ffff_ffff;
      hold_from[c]   = 64'h7fff_ffff_ffff_ffff;
      last_accept[c] = -100;
      for (int i = 0; i < RING; i++) begin
        z_tag[c][i]       = -1;
        accept_edge[c][i] = 0;
      end
      for (int s = 0; s < 16; s++)
        table_known[c][s] = 1'b0;
      gen_stop[c] = 32'h7fff_ffff;
    end
    clear_models_core_reset();
    set_impairment(1);
    set_loopback(17, 0.3, 0.28, 35.0);

    // Both pins start high and fall after three converter edges, so that the
    // synchronized resets fall too. A synchronizer that starts at 0 gives no
    // falling edge, and in simulation the registers behind a stopped clock
    // gate then keep their random start.
    repeat (3) @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_core_n = 1'b0;
    rst_conv_n = 1'b0;
    repeat (CONV_RESET_MIN + 8) @(posedge clk_conv);
    monitor_on = 1'b1;
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b1;
    @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b1;
    conv_reset_checker(conv_cycle + 3);
    wait_cmd_ready(200);
  endtask

  task automatic check_identity();
    logic [31:0] value;
    int          lags;
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID");
    read_reg(REG_CAP, value);
    lags = int'(value[7:0]);
    if (lags < 4 || lags > 12 || int'(value[15:8]) != (64 + lags - 1) / lags || value[23:16] != 8'd14)
      fail($sformatf("CAP reads %h", value));
    coarse_passes = int'(value[15:8]);
    cap_lags      = lags;
    expect_reg(REG_CTRL, 32'hF, 32'h0, "CTRL after reset");
    expect_reg(REG_EVT_MASK, 32'h7, 32'h7, "EVT_MASK after reset");
    expect_reg(REG_ERRORS, 32'h7, 32'h0, "ERRORS after reset");
  endtask

  // BIST, then a set and a state for each chain
  task automatic bring_up(input bit random_sets);
    coef_set_t set;
    check_identity();
    run_bist_command(14'h0);
    for (int c = 0; c < 2; c++) begin
      set = random_sets ? random_set(600) : zero_set();
      write_entry(c, 3 + c, set, 8'd0);
      write_state(c, 3 + c);
    end
  endtask

  int coarse_passes;
  int cap_lags;

  // ==========================================================================
  // Convergence
  // ==========================================================================
  // With steady clear the image may rise between windows but never above the
  // first. The timing error of a tone signal (about half a sample, with D on
  // either side of the delay) leaves a floor near -40 dB that the image
  // wanders about.
  task automatic check_convergence(input int chain, input real required_db, input bit steady, input string what);
    int  count;
    real first_image;
    real first_dc;
    real last_image;
    real last_dc;
    count = image_db_hist[chain].size();
    if (count < 3) begin
      fail($sformatf("%s: chain %0d has %0d measured windows", what, chain, count));
      return;
    end
    first_image = image_db_hist[chain][0];
    first_dc    = dc_db_hist[chain][0];
    last_image  = image_db_hist[chain][count - 1];
    last_dc     = dc_db_hist[chain][count - 1];
    for (int k = 0; k < count; k++)
      info($sformatf("%s chain %0d window %0d image %6.1f dB DC %6.1f dB", what, chain, k,
                     image_db_hist[chain][k], dc_db_hist[chain][k]));
    for (int k = 1; k < count; k++) begin
      if (steady && image_db_hist[chain][k] > image_db_hist[chain][k - 1] + 1.5 && image_db_hist[chain][k] > -45.0)
        fail($sformatf("%s: chain %0d image rose from %.1f to %.1f dB", what, chain,
                       image_db_hist[chain][k - 1], image_db_hist[chain][k]));
      if (image_db_hist[chain][k] > first_image)
        fail($sformatf("%s: chain %0d image %.1f dB in window %0d is above the first window, %.1f dB", what, chain,
                       image_db_hist[chain][k], k, first_image));
    end
    if (last_image > first_image - required_db && last_image > -45.0)
      fail($sformatf("%s: chain %0d image only fell from %.1f to %.1f dB", what, chain, first_image, last_image));
    if (last_dc > first_dc - required_db && last_dc > -45.0)
      fail($sformatf("%s: chain %0d DC only fell from %.1f to %.1f dB", what, chain, first_dc, last_dc));
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  task automatic enable_engine(input logic [3:0] ctrl);
    write_reg(REG_CTRL, {28'h0, ctrl});
    allow_block_events = 1'b1;
  endtask

  // Take to blk_taken of one block, and the take of the next full bank
  function automatic int block_period_max();
    return coarse_passes * (452 + cap_lags) + cap_lags + 1389 + MERGE_MAX + 3;
  endfunction

  // One block of the observed chain at one sample in four converter cycles,
  // and the crossings on either side
  function automatic int capture_cycles_max();
    return int'(4.0 * 512.0 * conv_period_ns / core_period_ns) + 64;
  endfunction

  // A block already taken runs to its end after CTRL is cleared. STATUS
  // bit 0 stays high until its result is filed, so the wait covers its
  // solve and set write as well.
  task automatic stop_engine(input string what);
    logic [31:0] value;
    longint      start;
    write_reg(REG_CTRL, 32'h0);
    start = core_cycle;
    read_reg(REG_STATUS, value);
    while (value[0] && core_cycle - start < longint'(block_period_max() + SOLVE_MAX)) begin
      wait_core(50);
      read_reg(REG_STATUS, value);
    end
    if (value[0])
      fail($sformatf("%s: engine still busy %0d cycles after CTRL was cleared", what, core_cycle - start));
    wait_core(SOLVE_MAX + LOAD_ALLOWANCE);
  endtask

  // The bank of the block before the one in progress is released SET_HOLD
  // cycles after its blk_taken, and the next capture fills it from then on.
  // Its block event came after the solve, so the middle of that capture lies
  // a fixed time after the event. STATUS bit 7 stays high while capture is
  // enabled and does not mark a block.
  function automatic int capture_middle_after_event();
    return SET_HOLD - SOLVE_MIN + capture_cycles_max() / 2;
  endfunction

  task automatic wait_mid_capture(input string what);
    int          count;
    logic [31:0] value;
    count = block_events.size();
    if (count == 0 || core_cycle > block_cycles[count - 1] + longint'(capture_middle_after_event() / 2)) begin
      wait_block_events(count + 1, 2 * block_period_max(), what);
      count = block_events.size();
      if (count == 0)
        return;
    end
    while (core_cycle < block_cycles[count - 1] + longint'(capture_middle_after_event()))
      @(posedge clk_core);
    read_reg(REG_STATUS, value);
    if (!value[7])
      fail($sformatf("%s: STATUS %h shows no capture running", what, value));
  endtask

  function automatic int event_delay(input logic [31:0] event_word);
    return int'(event_word[5:0]);
  endfunction

  function automatic int event_result(input logic [31:0] event_word);
    return int'(event_word[18:16]);
  endfunction

  // Every loopback delay of the bench has a fraction, and the coarse peak may
  // fall on either integer next to it.
  task automatic expect_block(input int index, input int chain, input int result, input int delay, input string what);
    logic [31:0] event_word;
    if (index < 0 || index >= block_events.size()) begin
      fail($sformatf("%s: block event %0d never came", what, index));
      return;
    end
    event_word = block_events[index];
    if (chain >= 0 && int'(event_word[23]) != chain)
      fail($sformatf("%s: block event %h is for chain %0d, expected %0d", what, event_word, event_word[23], chain));
    if (result >= 0 && event_result(event_word) != result)
      fail($sformatf("%s: block event %h has result %0d, expected %0d", what, event_word, event_result(event_word), result));
    if (delay >= 0 && event_delay(event_word) != delay && event_delay(event_word) != delay + 1)
      fail($sformatf("%s: block event %h found D = %0d, expected %0d or %0d", what, event_word,
                     event_delay(event_word), delay, delay + 1));
  endtask

  // A block whose chain loads a new set during its capture is discarded with
  // result 1, which the closed loop does for about every other block, so
  // checks count only blocks that were processed.
  task automatic wait_processed(input int count, input int limit, input string what, output int index);
    int waited;
    int found;
    int cursor;
    waited = 0;
    found  = 0;
    cursor = block_events.size();
    index  = -1;
    while (found < count && waited < limit) begin
      @(posedge clk_core);
      waited++;
      while (cursor < block_events.size() && found < count) begin
        if (event_result(block_events[cursor]) != 1) begin
          found++;
          index = cursor;
        end
        cursor++;
      end
    end
    if (found < count) begin
      fail($sformatf("%s: %0d processed blocks after %0d cycles, expected %0d", what, found, limit, count));
      index = -1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Peak workload
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int     blocks;
    longint interval_list[$];
    int     intervals;
    int     last;
    logic [31:0] value;
    blocks = 10;
    void'($value$plusargs("blocks=%d", blocks));
    start_traffic(GEN_MULTI);
    bring_up(1'b0);
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE);
    wait_processed(blocks, blocks * 25000, "workload", last);
    for (int b = 0; b < block_events.size(); b++)
      if (event_result(block_events[b]) != 1)
        expect_block(b, -1, 0, loop_delay, "workload");
    if (orx_toggles < blocks)
      fail($sformatf("workload: orx_sel changed %0d times over %0d blocks with alternate set", orx_toggles, blocks));

    // Mean time between processed blocks, after the first two
    intervals = 0;
    for (int b = 0; b < block_cycles.size(); b++)
      if (event_result(block_events[b]) == 0) begin
        interval_list.push_back(block_cycles[b]);
        intervals++;
      end
    if (intervals >= 4) begin
      $display("FIGURE block_cycles %0d",
               int'((interval_list[intervals - 1] - interval_list[1]) / (intervals - 2)));
    end else begin
      fail("workload: too few blocks to measure");
    end
    $display("FIGURE coarse_passes %0d", coarse_passes);
    read_reg(REG_BLOCKS, value);
    if (int'(value[15:0]) < blocks)
      fail($sformatf("workload: BLOCKS reads %h after %0d written sets", value, blocks));
    expect_reg(REG_STATUS, 32'h0000_00B0, 32'h0000_00B0, "STATUS in workload");
    stop_engine("workload");
    follow_sets = 1'b0;
    for (int c = 0; c < 2; c++) begin
      expect_active(c, entry_set(c, 3 + c), 2000, "workload last set");
      check_convergence(c, 6.0, 1'b1, "workload");
    end
  endtask

  // --------------------------------------------------------------------------
  // Core reset alone
  // --------------------------------------------------------------------------
  task automatic test_reset_core();
    logic [31:0] words[$];
    logic [31:0] data[$];
    logic [31:0] value;
    int          prior;
    coef_set_t   set;
    start_traffic(GEN_MULTI);
    bring_up(1'b1);
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE);
    wait_block_events(2, 30000, "before core reset");

    // Cut a write packet after two data words, mid-capture
    follow_sets = 1'b0;
    words.push_back(header(OP_WRITE, 4'h5, 7, COEF_BASE + 16'h0F0));
    for (int w = 0; w < 8; w++)
      words.push_back(32'h1234_0000 + w);
    lock_link();
    send_words(words[0:2], -1);
    allow_block_events = 1'b0;
    prior = rsp_count;
    pulse_core_reset(real'(CONV_RESET_MIN) * conv_period_ns + 0.1);

    // Header offered before cmd_ready rises, so it goes in the first cycle
    words.delete();
    words.push_back(header(OP_READ, 4'h9, 0, REG_ID));
    transact(words, 0, OP_READ, ST_DONE, 1, data);
    if (data.size() != 1 || data[0] != ID_VALUE)
      fail("first read after core reset did not return ID");
    if (rsp_count != prior + 1)
      fail("the packet cut by the core reset was answered");
    check_identity();
    expect_reg(REG_STATUS, 32'h30, 32'h0, "state valid after core reset");
    expect_reg(REG_BLOCKS, 32'hFFFF_FFFF, 32'h0, "BLOCKS after core reset");
    expect_reg(REG_EVT_DROPPED, 32'hFFFF, 32'h0, "EVT_DROPPED after core reset");

    // Chains keep their sets; nothing is filed without a state
    for (int c = 0; c < 2; c++)
      expect_active(c, cur_set[c], 200, "sets across core reset");
    for (int c = 0; c < 2; c++)
      for (int s = 0; s < 16; s++)
        if (table_known[c][s]) begin
          read_entry(c, s, words);
          if (words[15][31:16] == SIGNATURE)
            for (int w = 0; w < 16; w++)
              table_model[c][s][w] = words[w];
        end
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE});
    prior = block_events.size();
    wait_core(16000);
    if (block_events.size() != prior)
      fail("block filed after core reset before any state was written");

    // States again, then blocks are filed and sets load
    allow_block_events = 1'b1;
    follow_sets = 1'b1;
    follow_index = block_events.size();
    for (int c = 0; c < 2; c++)
      write_state(c, 3 + c);
    for (int c = 0; c < 2; c++)
      expect_active(c, entry_set(c, 3 + c), 400, "load after core reset");
    wait_processed(2, 60000, "after core reset", prior);
    expect_block(prior, -1, 0, loop_delay, "after core reset");

    // BIST stopped by a core reset, then run again
    stop_engine("core reset");
    follow_sets = 1'b0;
    write_reg(REG_BIST, 32'h1);
    wait_core(200);
    expect_reg(REG_STATUS, 32'h2, 32'h2, "BIST running");
    pulse_core_reset(real'(CONV_RESET_MIN) * conv_period_ns + 0.1);
    wait_cmd_ready(200);
    expect_reg(REG_STATUS, 32'h2, 32'h0, "BIST stopped by core reset");
    run_bist_command(14'h0);
    set = zero_set();
    for (int c = 0; c < 2; c++) begin
      write_state(c, 3 + c);
      expect_active(c, set, 400, "pass-through after BIST");
    end
  endtask

  // --------------------------------------------------------------------------
  // Converter reset alone
  // --------------------------------------------------------------------------
  task automatic test_reset_conv();
    coef_set_t   set_a;
    int          prior;
    logic [31:0] value;
    start_traffic(GEN_MULTI);
    check_identity();
    run_bist_command(14'h0);
    set_a = random_set(700);
    write_entry(0, 6, set_a, 8'd4);
    write_state(0, 6);
    expect_active(0, set_a, 400, "chain 0 set");
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_block_events(1, 15000, "before converter reset");
    wait_conv(random_range(300, 1500));

    // Chain 1 has no valid state and resumes at once in pass-through
    pulse_conv_reset(CONV_RESET_MIN);
    wait_core(20);
    expect_reg(REG_STATUS, 32'h40, 32'h0, "converter reset flag after reset");
    expect_active(0, entry_set(0, 6), LOAD_WAIT_MAX + 64, "chain 0 set after converter reset");
    expect_active(1, zero_set(), 64, "chain 1 pass-through after converter reset");

    // Blocks keep coming after the lost capture
    wait_processed(2, 60000, "after converter reset", prior);
    expect_block(prior, 0, 0, loop_delay, "after converter reset");

    // Core idle: STATUS shows the converter reset while it is held
    @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b0;
    expect_from[0] = 64'h7fff_ffff_ffff_ffff;
    expect_from[1] = 64'h7fff_ffff_ffff_ffff;
    hold_from[0]   = 64'h7fff_ffff_ffff_ffff;
    hold_from[1]   = 64'h7fff_ffff_ffff_ffff;
    wait_conv(CONV_RESET_MIN);
    expect_reg(REG_STATUS, 32'h40, 32'h40, "converter reset flag in reset");
    while (bb_phase != 2)
      @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b1;
    conv_reset_checker(conv_cycle + 3);
    expect_active(0, entry_set(0, 6), LOAD_WAIT_MAX + 64, "chain 0 set after second converter reset");
    stop_engine("converter reset");
  endtask

  // --------------------------------------------------------------------------
  // Converter reset over a load
  // --------------------------------------------------------------------------
  // Chain 1 goes from state 5 (a set) or 9 (an invalid entry) to state 1,
  // alone or in one packet behind chain 0's move from state 7 to state 2.
  // The pin falls a swept number of core cycles after the edge that takes
  // the packet's last word, and state 13 is written while it is low. In the
  // third kind chain 0 also goes to state 14 in the reset, so that a load of
  // chain 0 cut by it would show too. A set read before the reset must not
  // reach the DAC after it, so the checker runs in exact mode over the first
  // outputs of both chains.
  localparam int CUT_LOAD_LAST    = 60;
  localparam int CUT_LOAD_OUTPUTS = 24;

  function automatic string set_owner(input int chain, input dac_record_t record);
    for (int state = 0; state < 16; state++)
      if (table_model[chain][state][15][31:16] == SIGNATURE &&
          precorrect(record.x, entry_set(chain, state)) == record.dac)
        return $sformatf("the set of state %0d", state);
    if (precorrect(record.x, zero_set()) == record.dac)
      return "the zero set";
    return "no set of its table";
  endfunction

  task automatic test_reset_conv_load();
    string       kinds[3];
    coef_set_t   cut_set;
    logic [31:0] values[$];
    int          old_state;
    int          prior;
    int          response_at;
    int          waited;
    int          resume_max;
    bit          seen_before;
    int          seen[3];
    int          unseen[3];
    int          wrong[3][2];
    int          base[2];
    int          count[2];
    int          resume[2];
    longint      first_output[2];
    longint      fall_cycle;
    longint      end_cycle;
    kinds = '{"single write", "packet of both chains", "packet, both states again in reset"};
    start_traffic(GEN_MULTI);
    check_identity();
    run_bist_command(14'h0);
    write_entry(0, 7, random_set(700), 8'd3);
    write_entry(0, 2, random_set(700), 8'd5);
    write_entry(1, 1, random_set(700), 8'd11);
    write_entry(1, 13, random_set(700), 8'd12);
    write_entry(1, 5, random_set(700), 8'd13);
    write_entry(0, 14, random_set(700), 8'd6);
    write_state(0, 7);
    cut_set    = entry_set(1, 1);
    resume_max = 0;

    for (int kind = 0; kind < 3; kind++) begin
      seen[kind]     = 0;
      unseen[kind]   = 0;
      wrong[kind][0] = 0;
      wrong[kind][1] = 0;
      for (int offset = 0; offset <= CUT_LOAD_LAST; offset++) begin
        old_state = (offset % 2 == 0) ? 5 : 9;

        // Start point
        if (state_model[0] != 7)
          write_state(0, 7);
        write_state(1, old_state);
        for (int c = 0; c < 2; c++)
          expect_active(c, entry_set(c, state_model[c]), 400,
                        $sformatf("start of %s, fall %0d", kinds[kind], offset));
        wait_conv(random_range(0, 3));

        // STATE1 = 1, and the pin falls offset core cycles after the last word
        prior       = rsp_count;
        response_at = -1;
        fork
          begin
            if (kind == 0) begin
              write_state(1, 1);
            end else begin
              values = {32'd2, 32'd1};
              cmd_write(REG_STATE0, values);
              for (int c = 0; c < 2; c++) begin
                state_model[c]       = int'(values[c]);
                state_valid_model[c] = 1'b1;
                expect_load(c, entry_set(c, state_model[c]));
              end
            end
          end
          begin
            do
              @(posedge clk_core);
            while (!(cmd_valid && cmd_ready && cmd_last));
            repeat (offset) @(posedge clk_core);
            #(DRIVE_SKEW);
            rst_conv_n = 1'b0;
            fall_cycle = conv_cycle;
            expect_from[0] = 64'h7fff_ffff_ffff_ffff;
            expect_from[1] = 64'h7fff_ffff_ffff_ffff;
            hold_from[0]   = 64'h7fff_ffff_ffff_ffff;
            hold_from[1]   = 64'h7fff_ffff_ffff_ffff;
          end
          begin
            do
              @(posedge clk_core);
            while (!(cmd_valid && cmd_ready && cmd_last));
            response_at = 0;
            while (rsp_count == prior) begin
              @(posedge clk_core);
              response_at++;
            end
          end
        join

        // New states once the converter domain is in reset
        while (conv_cycle - fall_cycle < 4)
          @(posedge clk_conv);
        write_state(1, 13);
        if (kind == 2)
          write_state(0, 14);
        while (conv_cycle - fall_cycle < CONV_RESET_MIN)
          @(posedge clk_conv);
        while (bb_phase != 2)
          @(posedge clk_conv);
        #(DRIVE_SKEW);
        rst_conv_n  = 1'b1;
        end_cycle   = conv_cycle + 3;
        seen_before = same_set(cur_set[1], cut_set);
        if (seen_before)
          seen[kind]++;
        else
          unseen[kind]++;
        conv_reset_checker(end_cycle);

        // First outputs after the reset
        for (int c = 0; c < 2; c++) begin
          exact_sets[c]   = 1'b1;
          exact_misses[c] = 0;
          base[c]         = outputs_checked[c];
          count[c]        = 0;
          first_output[c] = -1;
        end
        waited = 0;
        while ((count[0] < CUT_LOAD_OUTPUTS || count[1] < CUT_LOAD_OUTPUTS) &&
               waited < LOAD_WAIT_MAX + DAC_LATENCY + 4 * CUT_LOAD_OUTPUTS + 16) begin
          @(posedge clk_conv);
          waited++;
          for (int c = 0; c < 2; c++)
            if ((c == 0) ? dac0_valid : dac1_valid) begin
              if (count[c] == 0)
                first_output[c] = conv_cycle;
              count[c]++;
            end
        end
        wait_conv(2);
        exact_sets[0] = 1'b0;
        exact_sets[1] = 1'b0;

        // Resume time and set of every output
        for (int c = 0; c < 2; c++) begin
          resume[c] = (first_output[c] < 0) ? -1 : int'(first_output[c] - end_cycle);
          if (count[c] < CUT_LOAD_OUTPUTS)
            fail($sformatf("%s, fall %0d: chain %0d gave %0d outputs in %0d cycles after the converter reset",
                           kinds[kind], offset, c, count[c], waited));
          else if (resume[c] > LOAD_WAIT_MAX + DAC_LATENCY + 4)
            fail($sformatf("%s, fall %0d: chain %0d gave its first output %0d cycles after the converter reset",
                           kinds[kind], offset, c, resume[c]));
          if (resume[c] > resume_max)
            resume_max = resume[c];
          if (exact_misses[c] > 0) begin
            wrong[kind][c]++;
            fail({$sformatf("%s, fall %0d core cycles after the last word: ", kinds[kind], offset),
                  $sformatf("chain %0d output %0d after the converter reset is corrected with %s, ", c,
                            exact_position[c] - base[c] + 1, set_owner(c, exact_first[c])),
                  $sformatf("not with the set of state %0d (%0d of %0d outputs wrong)", state_model[c],
                            exact_misses[c], outputs_checked[c] - base[c] + exact_misses[c])});
          end
        end
        info({$sformatf("%s, fall %0d core cycles after the last word, response at %0d: ", kinds[kind], offset,
                        response_at),
              $sformatf("set of state 1 %s at the DAC before the reset, first outputs %0d and %0d cycles after it",
                        seen_before ? "seen" : "not seen", resume[0], resume[1])});
      end

      info($sformatf("%s: outputs off the state's set after %0d falls on chain 0 and %0d on chain 1, of %0d",
                     kinds[kind], wrong[kind][0], wrong[kind][1], CUT_LOAD_LAST + 1));
      if (seen[kind] == 0 || unseen[kind] == 0)
        fail($sformatf("%s: the set of state 1 was seen before the reset at %0d falls and not at %0d of them",
                       kinds[kind], seen[kind], unseen[kind]));
    end
    info($sformatf("converter reset over a load: first output at most %0d cycles after the reset", resume_max));
  endtask

  // --------------------------------------------------------------------------
  // Converter reset during the settling of the receiver path
  // --------------------------------------------------------------------------
  // After a converter reset the writer lets 64 accepted samples of the
  // observed chain pass before a block may start (design specification,
  // section 5.1.1). Chain 0 first runs long enough to settle, so the count
  // is idle whatever its power-up value. A converter reset starts a settling,
  // SETTLE_CUT samples go by with capture enabled, and a second converter
  // reset cuts that settling. From the second reset's end the first block
  // case is driven so that its first sample is the 65th accepted sample. The
  // block's event, mu and set must be the case's: a block that started at any
  // other sample holds other TX and loopback samples.
  localparam int SETTLE_CUT = 40;

  task automatic test_reset_conv_settle();
    logic [63:0] block_expect[39];
    logic [31:0] words[$];
    block_expect[0] = 64'hffff_ffff_ffff_ffff;
    $readmemh("tests/cases/first_block_tx.hex", vector_tx);
    $readmemh("tests/cases/first_block_lb.hex", vector_lb);
    $readmemh("tests/cases/first_block_expect.hex", block_expect);
    if (block_expect[0] === 64'hffff_ffff_ffff_ffff) begin
      fail("first block case not read");
      return;
    end
    check_identity();
    run_bist_command(14'h0);
    write_state(0, 0);
    wait_conv(300);

    // Zero samples until the case starts; the chain settles with capture off
    gen_mode[0]   = GEN_VECTOR;
    vector_base   = 32'h4000_0000;
    vector_length = 512;
    loop_vector   = 1'b1;
    orx_enable    = 1'b1;
    follow_sets   = 1'b0;
    gen_stop[0]   = gen_count[0] + 100;
    bb_enable[0]  = 1'b1;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    wait_conv(16);
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_conv(64);

    // A settling cut after SETTLE_CUT samples by a second converter reset
    pulse_conv_reset(CONV_RESET_MIN);
    wait_conv(LOAD_WAIT_MAX + 64);
    gen_stop[0] = gen_count[0] + SETTLE_CUT;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    wait_conv(16);
    if (block_events.size() != 0)
      fail($sformatf("%0d block events before the cut settling ended", block_events.size()));
    pulse_conv_reset(CONV_RESET_MIN);
    wait_conv(LOAD_WAIT_MAX + 64);

    // 64 settling samples, then the case
    vector_base = gen_count[0] + 64;
    gen_stop[0] = vector_base + 512;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    wait_conv(16);
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE});
    check_first_block(block_expect, "block after a cut settling", words);
    wait_core(2000);
    if (block_events.size() > 1)
      fail($sformatf("%0d block events after a cut settling, expected 1", block_events.size()));
    relaxed[0] = 1'b1;
    stop_engine("cut settling");
  endtask

  // --------------------------------------------------------------------------
  // Both resets, swept over the transfers between clocks
  // --------------------------------------------------------------------------
  task automatic test_reset_both();
    int          sweeps;
    int          kind;
    int          offset;
    int          prior;
    bit          ok;
    logic [31:0] value;
    string       kinds[5];
    logic [31:0] words[$];
    kinds = '{"load", "configuration", "status", "handoff", "release"};
    sweeps = 40;
    void'($value$plusargs("sweeps=%d", sweeps));
    start_traffic(GEN_MULTI);
    bring_up(1'b1);
    for (int c = 0; c < 2; c++) begin
      write_entry(c, 9, random_set(500), 8'd7);
      write_entry(c, 10, random_set(500), 8'd8);
    end

    for (int i = 0; i < sweeps; i++) begin
      kind   = i % 5;
      offset = i / 5;
      follow_sets = 1'b1;
      enable_engine(CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE);
      wait_conv(random_range(10, 400));
      case (kind)
        0: begin
          arm_cut(offset * 2);
          write_state(0, 9);
        end
        1: begin
          arm_cut(offset);
          write_reg(REG_CTRL, {28'h0, CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE | CTRL_CHAIN1});
        end
        2: begin
          pulse_conv_reset(CONV_RESET_MIN);
          wait_core(offset);
        end
        3: begin
          @(orx_sel);
          wait_conv(offset);
        end
        default: begin
          prior = block_events.size();
          wait_block_events(prior + 1, 16000, "release sweep");
          wait_core(offset * 3);
        end
      endcase
      follow_sets = 1'b0;
      allow_block_events = 1'b0;
      if (kind <= 1) begin
        while (cut_armed)
          @(posedge clk_core);
        clear_models_core_reset();
        @(posedge clk_conv);
        conv_reset_checker(conv_cycle + 3);
      end else begin
        pulse_both_resets();
      end
      wait_cmd_ready(200);
      if (i % 2 == 0)
        expect_reg(REG_CTRL, 32'hF, 32'h0, $sformatf("CTRL after reset in %s sweep %0d", kinds[kind], offset));
      for (int c = 0; c < 2; c++) begin
        expect_active(c, zero_set(), 64, $sformatf("pass-through after reset in %s sweep %0d", kinds[kind], offset));
        read_entry(c, 3 + c + 6 * (i % 2), words);
        for (int w = 0; w < 16 && w < words.size(); w++)
          table_model[c][3 + c + 6 * (i % 2)][w] = words[w];
        write_state(c, 3 + c + 6 * (i % 2));
        expect_active(c, entry_set(c, 3 + c + 6 * (i % 2)), 400,
                      $sformatf("load after reset in %s sweep %0d", kinds[kind], offset));
      end
      if (i % 5 == 4) begin
        prior = block_events.size();
        allow_block_events = 1'b1;
        follow_index = block_events.size();
        follow_sets = 1'b1;
        enable_engine(CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE);
        wait_block_events(prior + 1, 20000, $sformatf("block after reset in %s sweep %0d", kinds[kind], offset));
      end
    end
    stop_engine("both resets");
  endtask

  // Both resets a set number of cycles after the next packet is taken
  bit cut_armed;
  int cut_offset;

  task automatic arm_cut(input int offset);
    cut_offset = offset;
    cut_armed  = 1'b1;
  endtask

  initial begin
    forever begin
      @(posedge clk_core);
      if (cut_armed && cmd_valid && cmd_ready && cmd_last) begin
        repeat (cut_offset) @(posedge clk_core);
        allow_block_events = 1'b0;
        follow_sets = 1'b0;
        pulse_both_resets();
        cut_armed = 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------
  // A faulty macro model holds bit FAULT_BIT of its word FAULT_WORD at one,
  // so that word alone reads back nonzero. Bin b of state index i lies in
  // STAT(b mod 4) at word 8 i + b / 4.
  localparam int FAULT_WORD = 8'hA5;
  localparam int FAULT_BIT  = 5;

  function automatic logic [31:0] word_after_bist(input logic [15:0] addr, input logic [13:0] faulty);
    int chain;
    int bin;
    if (addr >= COEF_BASE && addr < COEF_BASE + 16'h200) begin
      chain = int'(addr[8]);
      if (faulty[12 + chain] && int'(addr[7:0]) == FAULT_WORD)
        return 32'h1 << FAULT_BIT;
    end else if (!addr[0]) begin
      bin = int'((addr - STAT_BASE) >> 1);
      if (faulty[8 + bin % 4] && (bin / 32) * 8 + (bin % 32) / 4 == FAULT_WORD)
        return 32'h1 << FAULT_BIT;
    end
    return 32'h0;
  endfunction

  // Entries and bins of the state indexes set in skip may already hold the
  // engine's writes of a block filed after BIST.
  task automatic check_tables_zero(input string what, input logic [13:0] faulty = 14'h0,
                                   input logic [31:0] skip = 32'h0);
    logic [31:0] data[$];
    logic [15:0] addr;
    int          wrong;
    int          words;
    wrong = 0;
    words = 0;
    for (int p = 0; p < 10; p++) begin
      addr = (p < 2) ? COEF_BASE + 16'(256 * p) : STAT_BASE + 16'(256 * (p - 2));
      cmd_read(addr, 256, data);
      foreach (data[w]) begin
        if (p < 2 && skip[16 * p + w / 16])
          continue;
        if (p >= 2 && skip[(256 * (p - 2) + w) / 64])
          continue;
        words++;
        if (data[w] != word_after_bist(addr + 16'(w), faulty)) begin
          if (wrong < 4)
            fail($sformatf("%s: word %h reads %h after BIST, expected %h", what, addr + 16'(w), data[w],
                           word_after_bist(addr + 16'(w), faulty)));
          wrong++;
        end
      end
    end
    if (wrong != 0 || words < 2048)
      fail($sformatf("%s: %0d of %0d table and bin words wrong after BIST", what, wrong, words));
    else
      info($sformatf("%s: %0d table and bin words as BIST left them", what, words));
  endtask

  task automatic wait_bist_event(input int prior, input logic [13:0] expected_fail, input string what);
    int waited;
    watch_bist(prior, what, waited);
    if (bist_events.size() == prior) begin
      fail($sformatf("%s: no BIST event", what));
    end else begin
      report_bist_length(what);
      check_bist_result(bist_events[bist_events.size() - 1], expected_fail, what);
    end
  endtask

  // BIST started while chain 0 is captured. No block may start at a sample
  // accepted before BIST ends, which the spike in the loopback would show as
  // D = TRIAL_DELAY. A trial covers the case once its last constant sample
  // is accepted at the first converter edge that sees mbist_done high.
  task automatic check_capture_after_bist();
    int          first;
    int          prior;
    int          covered;
    int          trials;
    longint      offset;
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE | CTRL_CAPTURE});
    allow_block_events = 1'b1;
    first     = block_events.size();
    covered   = 0;
    trials    = 0;
    trial_gap = 0;
    trial_on  = 1'b1;
    while (trials < TRIALS_MAX && covered == 0) begin
      trial_armed = 1'b0;
      trial_edges = 0;
      wait_core(capture_cycles_max() / 2 + 97 * trials);
      expect_reg(REG_STATUS, 32'h80, 32'h80, "capture running before BIST");
      run_bist_command(14'h0, $sformatf("BIST end trial %0d", trials));
      prior = block_events.size();
      wait_block_events(prior + 1, capture_cycles_max() + 2 * block_period_max(), "block after BIST");
      offset = trial_last_cycle - trial_done_cycle;
      info($sformatf("BIST end trial %0d: last constant sample %0d accepted %0d converter edges after mbist_done",
                     trials, trial_last, offset));
      if (offset == 0)
        covered++;
      trials++;
    end
    trial_stop = 1'b1;
    while (trial_on)
      @(posedge clk_conv);
    for (int e = first; e < block_events.size(); e++)
      if (event_delay(block_events[e]) == TRIAL_DELAY)
        fail($sformatf("block event %h: a block began at a sample accepted before BIST ended", block_events[e]));
    if (covered == 0)
      fail($sformatf("BIST end: none of %0d trials placed the last constant sample at the edge of mbist_done",
                     trials));
  endtask

  task automatic test_bist();
    int        prior;
    int        waited;
    coef_set_t set;
    start_traffic(GEN_MULTI);
    check_identity();

    // Power-up tables: no state, so nothing is filed and chains pass through
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE});
    allow_block_events = 1'b0;
    wait_core(14000);
    expect_reg(REG_STATUS, 32'h30, 32'h0, "no state valid before BIST");
    for (int c = 0; c < 2; c++)
      expect_active(c, zero_set(), 64, "pass-through before BIST");

    // Command while capture runs
    expect_reg(REG_STATUS, 32'h80, 32'h80, "capture running");
    run_bist_command(14'h0, "BIST mid-capture");
    check_tables_zero("BIST mid-capture");

    // Running chains, then BIST right behind a load
    for (int c = 0; c < 2; c++) begin
      set = random_set(700);
      write_entry(c, 2, set, 8'd9);
      write_state(c, 2);
      expect_active(c, set, 400, "set before BIST");
    end
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE | CTRL_ALTERNATE);
    wait_block_events(1, 16000, "block before BIST");
    follow_sets = 1'b0;
    wait_core(50);
    write_reg(REG_STATE0, 32'd2);
    for (int c = 0; c < 2; c++) begin
      relaxed[c] = 1'b1;
      pend_set[c].delete();
    end
    allow_block_events = 1'b1;
    run_bist_command(14'h0, "BIST mid-load");
    check_tables_zero("BIST mid-load");
    for (int c = 0; c < 2; c++) begin
      relaxed[c] = 1'b0;
      write_state(c, 2);
      expect_active(c, zero_set(), 400, "pass-through after BIST");
    end

    // Start pin mid-traffic
    prior = bist_events.size();
    @(posedge clk_core);
    #(DRIVE_SKEW);
    mbist_start = 1'b1;
    wait_core(6);
    mbist_start = 1'b0;
    wait_bist_event(prior, 14'h0, "BIST from mbist_start");
    check_tables_zero("BIST from mbist_start", 14'h0, (32'h1 << 2) | (32'h1 << 18));

    check_capture_after_bist();

    // BIST mode: converter clock stopped with its reset held
    stop_engine("BIST");
    @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b0;
    expect_from[0] = 64'h7fff_ffff_ffff_ffff;
    expect_from[1] = 64'h7fff_ffff_ffff_ffff;
    hold_from[0]   = 64'h7fff_ffff_ffff_ffff;
    hold_from[1]   = 64'h7fff_ffff_ffff_ffff;
    wait_conv(CONV_RESET_MIN);
    conv_clock_on = 1'b0;
    wait_core(20);
    prior = bist_events.size();
    @(posedge clk_core);
    #(DRIVE_SKEW);
    mbist_start = 1'b1;
    wait_core(4);
    waited = 0;
    while (mbist_done && waited < 100) begin
      @(posedge clk_core);
      waited++;
    end
    if (mbist_done)
      fail("mbist_done stayed high after a new start");
    mbist_start = 1'b0;
    wait_bist_event(prior, 14'h0, "BIST in test mode mbist");
    check_tables_zero("BIST in test mode mbist");
    conv_clock_on = 1'b1;
    wait_conv(4);
    while (bb_phase != 2)
      @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b1;
    conv_reset_checker(conv_cycle + 3);
    for (int c = 0; c < 2; c++)
      expect_active(c, zero_set(), LOAD_WAIT_MAX + 64, "chains after BIST mode");
  endtask

  // The fault plusarg may name several macros, separated by commas
  function automatic bit contains_word(input string list, input string word);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        if (list.substr(start, i - 1) == word)
          return 1'b1;
        start = i + 1;
      end
    return 1'b0;
  endfunction

  task automatic test_bist_fault();
    string       name;
    logic [13:0] expected;
    string       names[14];
    names = '{"tx0l", "tx0h", "tx1l", "tx1h", "lb0l", "lb0h", "lb1l", "lb1h",
              "stat0", "stat1", "stat2", "stat3", "coef0", "coef1"};
    expected = 14'h0;
    if (!$value$plusargs("mbist_fault=%s", name))
      fail("bist_fault run without +mbist_fault");
    for (int m = 0; m < 14; m++)
      if (contains_word(name, names[m]))
        expected[m] = 1'b1;
    if (expected == 14'h0)
      fail($sformatf("unknown macro %s", name));
    start_traffic(GEN_MULTI);
    check_identity();
    info($sformatf("faults injected in %s", macro_list(expected)));
    run_bist_command(expected, "BIST with faults");
    check_tables_zero("BIST with faults", expected);
    wait_core(100);
    run_bist_command(expected, "BIST with faults again");
    check_tables_zero("BIST with faults again", expected);
  endtask

  // --------------------------------------------------------------------------
  // Loopback delay and phase
  // --------------------------------------------------------------------------
  // Bounds of the datapath specification, section 5.2.10. They are stated
  // for a Gaussian TX and are held here for the bench's eight tones too.
  localparam real ALIGN_ERROR_MAX = 0.15;
  localparam real IMAGE_AFTER_DB  = -38.0;
  localparam int  IMAGE_SETTLED   = 4;

  // D + mu is the delay estimate of the last block
  task automatic check_last_result(input int chain, input int delay, input real fraction, input string what);
    logic [31:0] value;
    real         mu;
    real         estimate;
    real         error;
    read_reg(REG_LAST_RESULT, value);
    mu       = real'($signed(value[31:16])) / 32768.0;
    estimate = real'(value[13:8]) + mu;
    error    = estimate - (real'(delay) + fraction);
    info($sformatf("%s: LAST_RESULT %h, D %0d, mu %.4f, D + mu %.4f, error %.4f", what, value, value[13:8], mu,
                   estimate, error));
    if (value[2:0] != 3'd0 || int'(value[3]) != chain || (int'(value[13:8]) != delay && int'(value[13:8]) != delay + 1))
      fail($sformatf("%s: LAST_RESULT %h, expected result 0, chain %0d, D %0d or %0d", what, value, chain, delay,
                     delay + 1));
    if (error > ALIGN_ERROR_MAX || error < -ALIGN_ERROR_MAX)
      fail($sformatf("%s: settled timing error %.4f sample, limit %.4f", what, error, ALIGN_ERROR_MAX));
  endtask

  // Mean power of the last windows
  task automatic check_image_after(input int chain, input string what);
    int  count;
    real power;
    real level;
    count = image_db_hist[chain].size();
    if (count < IMAGE_SETTLED) begin
      fail($sformatf("%s: %0d image windows measured", what, count));
      return;
    end
    power = 0.0;
    for (int k = count - IMAGE_SETTLED; k < count; k++)
      power += 10.0 ** (image_db_hist[chain][k] / 10.0);
    level = 10.0 * $log10(power / real'(IMAGE_SETTLED));
    info($sformatf("%s: image %.1f dB after convergence, limit %.1f dB", what, level, IMAGE_AFTER_DB));
    if (level > IMAGE_AFTER_DB)
      fail($sformatf("%s: image %.1f dB after convergence, limit %.1f dB", what, level, IMAGE_AFTER_DB));
  endtask

  task automatic test_delay();
    int  delays[4];
    real fractions[4];
    int  prior;
    delays    = '{0, 1, 62, 63};
    fractions = '{0.25, 0.10, 0.30, 0.20};
    start_traffic(GEN_MULTI);
    bring_up(1'b0);
    follow_sets = 1'b1;
    set_loopback(delays[0], fractions[0], 0.28, 35.0);
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    for (int d = 0; d < 4; d++) begin
      prior = block_events.size();
      set_loopback(delays[d], fractions[d], 0.28, 35.0 + 80.0 * d);
      wait_processed(3, 90000, $sformatf("delay %0d", delays[d]), prior);
      expect_block(prior, 0, 0, delays[d], $sformatf("delay %0d", delays[d]));
      check_last_result(0, delays[d], fractions[d], $sformatf("delay %0d", delays[d]));
    end
    stop_engine("delay");
    follow_sets = 1'b0;
    check_convergence(0, 6.0, 1'b0, "delay");
    check_image_after(0, "delay");
  endtask

  task automatic test_phase();
    real phases[4];
    int  prior;
    phases = '{0.0, 90.0, 180.0, 270.0};
    start_traffic(GEN_MULTI);
    bring_up(1'b0);
    follow_sets = 1'b1;
    set_loopback(23, 0.35, 0.25, phases[0]);
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    for (int p = 0; p < 4; p++) begin
      prior = block_events.size();
      set_loopback(23, 0.35, 0.25, phases[p]);
      wait_processed(3, 90000, $sformatf("phase %0.0f", phases[p]), prior);
      expect_block(prior, 0, 0, 23, $sformatf("phase %0.0f", phases[p]));
      check_last_result(0, 23, 0.35, $sformatf("phase %0.0f", phases[p]));
    end
    stop_engine("phase");
    follow_sets = 1'b0;
    check_convergence(0, 6.0, 1'b0, "phase");
    check_image_after(0, "phase");
  endtask

  // --------------------------------------------------------------------------
  // Delays at the top of the search range
  // --------------------------------------------------------------------------
  // Closed loop of chain 0 under the conditions of the settled error and
  // image bounds. The delay is changed just after a block event, before the
  // next capture starts, so the block then waiting in the reader still
  // belongs to the delay before.
  task automatic test_delay_edge();
    int    delays[4];
    real   fractions[4];
    int    blocks[4];
    int    owner;
    int    prior;
    string what;
    delays    = '{63, 62, 63, 61};
    fractions = '{0.0, 0.5, 0.4, 0.5};
    blocks    = '{12, 4, 4, 4};
    start_traffic(GEN_MULTI);
    set_generator(0, GEN_GAUSS, 1, 4000.0);
    image_i    = '{0.040, -0.012, 0.004, -0.001};
    image_q    = '{0.030, 0.006, -0.003, 0.002};
    leak_i     = 14.0;
    leak_q     = -9.0;
    loop_noise = 0.5;
    set_loopback(delays[0], fractions[0], 0.22, 270.0);
    bring_up(1'b0);
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);

    for (int d = 0; d < 4; d++) begin
      for (int b = 0; b < blocks[d] + (d > 0 ? 1 : 0); b++) begin
        owner = (d > 0 && b == 0) ? d - 1 : d;
        prior = block_events.size();
        what  = $sformatf("delay %.1f block %0d", real'(delays[owner]) + fractions[owner], prior);
        wait_block_events(prior + 1, 2 * block_period_max(), what);
        if (block_events.size() <= prior)
          return;
        if (d < 3 && b == blocks[d] + (d > 0 ? 1 : 0) - 1)
          set_loopback(delays[d + 1], fractions[d + 1], 0.22, 270.0);
        if (owner != d)
          check_image_after(0, $sformatf("delay %.1f", real'(delays[owner]) + fractions[owner]));
        expect_block(prior, 0, 0, delays[owner], what);
        check_last_result(0, delays[owner], fractions[owner], what);
      end
    end

    // Last set's window
    wait_core(capture_cycles_max() + LOAD_ALLOWANCE);
    check_image_after(0, $sformatf("delay %.1f", real'(delays[3]) + fractions[3]));
    stop_engine("delay edge");
    follow_sets = 1'b0;
    check_convergence(0, 6.0, 1'b0, "delay edge");
  endtask

  // --------------------------------------------------------------------------
  // State written away and back during a capture
  // --------------------------------------------------------------------------
  // Chain 1 goes to state 9 and back to state 4 while the block after the one
  // in the reader is captured. The block in the reader is still merged and
  // writes its set, so the bins and the valid word are read after its event.
  // The engine is then stopped, which lets a block already taken run to its
  // end, so a merge or set write of the changed block would show. Chain 1
  // sends Gaussian TX, because the eight tones of some seeds fail the pivot
  // floor (result 5) for several blocks in a row.
  localparam int BLIP_REPEATS = 3;
  localparam int BLIP_TRIES   = 6;

  task automatic test_state_blip();
    coef_set_t   far_set;
    logic [31:0] blocks_before;
    logic [31:0] blocks_after;
    logic [31:0] bins_before[$];
    logic [31:0] bins_after[$];
    logic [31:0] valid_before;
    logic [31:0] valid_after;
    int          index;
    int          first;
    int          normal;
    int          changed;
    int          waited;
    int          offset;
    int          gap;
    int          moved;
    int          first_moved;
    int          written;
    longint      away;
    start_traffic(GEN_MULTI);
    set_generator(1, GEN_GAUSS, 1, 4000.0);
    bring_up(1'b0);
    far_set[0] = pack_iq(6000, -4000);
    far_set[1] = pack_iq(3000, 2000);
    far_set[2] = pack_iq(-2500, 1500);
    far_set[3] = pack_iq(1000, -800);
    far_set[4] = pack_iq(300, -200);
    write_entry(1, 9, far_set, 8'd40);
    follow_sets = 1'b1;

    for (int r = 0; r < BLIP_REPEATS; r++) begin
      enable_engine(CTRL_ENGINE | CTRL_CAPTURE | CTRL_CHAIN1);
      if (r == 0)
        wait_block_events(block_events.size() + 1, 3 * block_period_max(), "state blip start");

      // Only a set write puts the next capture a fixed time after the event
      index = -1;
      for (int tries = 0; tries < BLIP_TRIES && index < 0; tries++) begin
        first = block_events.size();
        wait_block_events(first + 1, 3 * block_period_max(), $sformatf("state blip %0d start", r));
        if (block_events.size() > first && event_result(block_events[first]) == 0)
          index = first;
      end
      if (index < 0) begin
        fail($sformatf("state blip %0d: no set written in %0d blocks", r, BLIP_TRIES));
        return;
      end
      expect_block(index, 1, 0, -1, $sformatf("state blip %0d start", r));
      read_reg(REG_BLOCKS, blocks_before);

      // State 9 and back, each repeat in another third of both ranges
      offset = 700 + 100 * r + random_range(0, 99);
      gap    = 200 + 67 * ((r + 1) % 3) + random_range(0, 66);
      while (core_cycle < block_cycles[index] + longint'(offset))
        @(posedge clk_core);
      first = block_events.size();
      if (first != index + 1)
        fail($sformatf("state blip %0d: %0d block events before the state change", r, first - index - 1));
      away = core_cycle;
      write_state(1, 9);
      while (core_cycle < away + longint'(gap))
        @(posedge clk_core);
      write_state(1, 4);
      info($sformatf("state blip %0d: STATE1 9 at %0d and 4 at %0d cycles after the block event", r, offset,
                     offset + gap));

      // Block in the reader filed, engine stopped
      normal = -1;
      waited = 0;
      while (normal < 0 && waited < 2 * block_period_max()) begin
        @(posedge clk_core);
        waited++;
        for (int e = first; e < block_events.size() && normal < 0; e++)
          if (event_result(block_events[e]) != 1)
            normal = e;
      end
      write_reg(REG_CTRL, 32'h0);
      cmd_read(STAT_BASE + 16'(2 * 32 * 20), 64, bins_before);
      read_reg(COEF_BASE + 16'h14F, valid_before);
      stop_engine($sformatf("state blip %0d", r));
      cmd_read(STAT_BASE + 16'(2 * 32 * 20), 64, bins_after);
      read_reg(COEF_BASE + 16'h14F, valid_after);
      read_reg(REG_BLOCKS, blocks_after);

      // One block discarded, one set written
      changed = -1;
      for (int e = first; e < block_events.size(); e++)
        if (event_result(block_events[e]) == 1 && changed < 0)
          changed = e;
        else if (e != normal)
          fail($sformatf("state blip %0d: block event %h after the state change", r, block_events[e]));
      if (normal < 0)
        fail($sformatf("state blip %0d: no block filed after the state change", r));
      if (changed < 0) begin
        fail($sformatf("state blip %0d: no block discarded with result 1", r));
      end else begin
        expect_block(changed, 1, 1, -1, $sformatf("state blip %0d", r));
        if (int'(block_events[changed][22:19]) != 4)
          fail($sformatf("state blip %0d: discarded block %h is not of state 4", r, block_events[changed]));
      end
      moved = 0;
      for (int w = 63; w >= 0 && bins_before.size() == 64 && bins_after.size() == 64; w--)
        if (bins_after[w] != bins_before[w]) begin
          moved++;
          first_moved = w;
        end
      if (bins_before.size() != 64 || bins_after.size() != 64)
        fail($sformatf("state blip %0d: state 4 bins not read", r));
      else if (moved > 0)
        fail($sformatf("state blip %0d: %0d of 64 state 4 bin words changed, word %0d from %h to %h", r, moved,
                       first_moved, bins_before[first_moved], bins_after[first_moved]));
      if (valid_after != valid_before)
        fail($sformatf("state blip %0d: state 4 valid word went from %h to %h", r, valid_before, valid_after));
      written = (normal >= 0 && event_result(block_events[normal]) == 0) ? 1 : 0;
      info($sformatf("state blip %0d: BLOCKS %h before, %h after", r, blocks_before, blocks_after));
      if (blocks_after[31:16] != blocks_before[31:16] + 16'd1 ||
          blocks_after[15:0] != blocks_before[15:0] + 16'(written))
        fail($sformatf("state blip %0d: BLOCKS %h after %0d set written and one block discarded, %h before", r,
                       blocks_after, written, blocks_before));
    end
    follow_sets = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // Qualification: CW tone, zero TX and zero loopback
  // --------------------------------------------------------------------------
  task automatic test_signal();
    int          prior;
    logic [31:0] value;
    start_traffic(GEN_MULTI);
    bring_up(1'b0);
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_processed(2, 60000, "signal baseline", prior);
    expect_block(prior, 0, 0, loop_delay, "signal baseline");

    set_generator(0, GEN_CW, 1, 6000.0);
    wait_processed(3, 90000, "CW tone", prior);
    expect_block(prior, 0, 5, -1, "CW tone");

    set_generator(0, GEN_ZERO, 1, 0.0);
    wait_processed(3, 90000, "zero TX", prior);
    expect_block(prior, 0, 3, -1, "zero TX");

    set_generator(0, GEN_MULTI, 8, 6000.0);
    loop_zero = 1'b1;
    wait_processed(3, 90000, "zero loopback", prior);
    expect_block(prior, 0, 4, -1, "zero loopback");
    read_reg(REG_LAST_RESULT, value);
    if (value[2:0] != 3'd4)
      fail($sformatf("LAST_RESULT %h after zero loopback", value));

    loop_zero = 1'b0;
    wait_processed(3, 90000, "signal restored", prior);
    expect_block(prior, 0, 0, loop_delay, "signal restored");
    stop_engine("signal");
  endtask

  // --------------------------------------------------------------------------
  // Timing loop and solver settings
  // --------------------------------------------------------------------------
  task automatic expect_settings(input logic [31:0] expected[12], input string what);
    logic [31:0] mask[12];
    logic [31:0] data[$];
    mask = '{32'h003F_003F, 32'h003F_003F, 32'h0000_01FF, 32'h8000_FFFF, 32'hFFFF_FFFF, 32'h0000_0007,
             32'h0000_000F, 32'h0000_000F, 32'h0000_000F, 32'h0000_0007, 32'h0, 32'h0};
    cmd_read(REG_ALIGN_CFG0, 12, data);
    for (int r = 0; r < 12 && r < data.size(); r++)
      if ((data[r] & mask[r]) != (expected[r] & mask[r]))
        fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, REG_ALIGN_CFG0 + 16'(r),
                       data[r], expected[r], mask[r]));
  endtask

  // Reads whose address ends like ALIGN_CFG3 carry a header on cmd_data
  // that a wrongly enabled register would take as its value.
  task automatic check_settings();
    logic [31:0] reset_values[12];
    logic [31:0] written[12];
    logic [31:0] values[$];
    logic [31:0] data[$];
    reset_values = '{32'h0022_0024, 32'h0010_0016, 32'h0000_0096, 32'h0000_0000, 32'h0002_0000, 32'h0000_0005,
                     32'h0000_000A, 32'h0000_0006, 32'h0000_0003, 32'h0000_0001, 32'h0, 32'h0};
    written      = '{32'h0015_002A, 32'h0009_0031, 32'h0000_0155, 32'h0000_5A3C, 32'h0003_1234, 32'h0000_0003,
                     32'h0000_000C, 32'h0000_0009, 32'h0000_0007, 32'h0000_0002, 32'h0, 32'h0};
    expect_settings(reset_values, "settings after reset");

    foreach (written[r])
      values.push_back(written[r]);
    cmd_write(REG_ALIGN_CFG0, values);
    expect_settings(written, "settings written");

    // Other traffic
    cmd_read(REG_ALIGN_CFG0 + 16'h3, 1, data);
    cmd_read(COEF_BASE + 16'h013, 4, data);
    cmd_read(STAT_BASE + 16'h013, 2, data);
    write_reg(REG_EVT_MASK, 32'h7);
    cmd_read(REG_ID, 20, data);
    expect_settings(written, "settings after other traffic");

    values.delete();
    foreach (reset_values[r])
      values.push_back(reset_values[r]);
    cmd_write(REG_ALIGN_CFG0, values);
    expect_settings(reset_values, "settings restored");
  endtask

  // --------------------------------------------------------------------------
  // Early valids, packet errors and dropped events
  // --------------------------------------------------------------------------
  task automatic inject_early(input int chain);
    if (!errors_model[chain] && evt_mask_model[2])
      early_pending[chain] = 1'b1;
    errors_model[chain] = 1'b1;
    early_request[chain] = 1'b1;
    while (early_request[chain])
      @(posedge clk_conv);
    wait_conv(16);
  endtask

  // Second pair of early valids while the W1C response waits, then release
  bit     hold_agent_go;
  longint hold_release_cycle;

  initial begin
    forever begin
      @(posedge clk_core);
      if (hold_agent_go) begin
        wait_core(200);
        early_pending[0] = 1'b0;
        early_pending[1] = 1'b0;
        errors_model[1:0] = 2'b00;
        inject_early(0);
        inject_early(1);
        while (core_cycle < hold_release_cycle)
          @(posedge clk_core);
        rsp_hold_off  = 1'b0;
        hold_agent_go = 1'b0;
      end
    end
  end

  task automatic test_errors();
    logic [31:0] words[$];
    logic [31:0] data[$];
    logic [31:0] value;
    int          prior;
    int          received;
    int          sets_before;
    int          dropped;
    int          early_count;
    int          blocks_needed;
    start_traffic(GEN_MULTI);
    bring_up(1'b1);
    check_settings();

    // Early valids: event once, sticky bit, cleared by W1C
    for (int c = 0; c < 2; c++) begin
      inject_early(c);
      wait_core(100);
      inject_early(c);
      wait_core(100);
      expect_reg(REG_ERRORS, 32'h7, {29'h0, errors_model}, "ERRORS after early valid");
      write_reg(REG_ERRORS, 32'(1 << c));
      expect_reg(REG_ERRORS, 32'h7, {29'h0, errors_model}, "ERRORS after clear");
      inject_early(c);
      wait_core(100);
      if (early_events[c] != 2)
        fail($sformatf("chain %0d: %0d early valid events, expected 2", c, early_events[c]));
    end
    write_reg(REG_EVT_MASK, 32'h3);
    write_reg(REG_ERRORS, 32'h3);
    inject_early(0);
    wait_core(100);
    expect_reg(REG_ERRORS, 32'h7, 32'h1, "ERRORS with early event masked");
    write_reg(REG_EVT_MASK, 32'h7);
    write_reg(REG_ERRORS, 32'h7);

    // Rejected op, skipped to cmd_last
    words = '{header(4'd0, 4'h3, 0, 16'h0002), 32'hDEAD_0001, 32'hDEAD_0002};
    transact(words, 2, OP_REJECT, ST_OP, 0, data);
    words = '{header(4'd7, 4'h4, 3, 16'h1234)};
    transact(words, 0, OP_REJECT, ST_OP, 0, data);
    expect_reg(REG_CTRL, 32'hF, 32'h0, "CTRL after rejected packet");

    // Short and long writes
    write_entry(1, 15, '0, 8'd0);
    words = '{header(OP_WRITE, 4'h6, 3, COEF_BASE + 16'h1F0), 32'hAAAA_0001, 32'hAAAA_0002};
    transact(words, 2, OP_WRITE, ST_LENGTH, 0, data);
    words = '{header(OP_WRITE, 4'h7, 1, COEF_BASE + 16'h1F4), 32'hBBBB_0001, 32'hBBBB_0002,
              32'hBBBB_0003, 32'hBBBB_0004};
    transact(words, 4, OP_WRITE, ST_LENGTH, 0, data);
    cmd_read(COEF_BASE + 16'h1F0, 8, data);
    if (data.size() == 8 && (data[0] != 32'hAAAA_0001 || data[1] != 32'hAAAA_0002 || data[2] != 32'h0 ||
                             data[4] != 32'hBBBB_0001 || data[5] != 32'hBBBB_0002 || data[6] != 32'h0 ||
                             data[7] != 32'h0))
      fail($sformatf("length errors wrote %h %h %h . %h %h %h %h", data[0], data[1], data[2], data[4],
                     data[5], data[6], data[7]));

    // Unmapped and read-only addresses
    cmd_read(16'h00A, 6, data);
    cmd_read(16'h0FFF, 1, data);
    cmd_read(16'h3000, 2, data);
    write_reg(REG_ID, 32'h0);
    expect_reg(REG_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after write");
    write_reg(16'h0FFF, 32'h5);
    cmd_read(COEF_BASE, 256, data);

    // Bins: even then odd in one packet moves the whole bin
    cmd_write(STAT_BASE + 16'h7C4, '{32'h8765_4321, 32'h0000_FFA5});
    cmd_read(STAT_BASE + 16'h7C4, 2, data);
    if (data.size() == 2 && (data[0] != 32'h8765_4321 || data[1] != 32'hFFFF_FFA5))
      fail($sformatf("bin read %h %h after a whole write", data[0], data[1]));
    write_reg(STAT_BASE + 16'h7C5, 32'h0000_0123);
    cmd_read(STAT_BASE + 16'h7C4, 2, data);
    if (data.size() == 2 && (data[0] != 32'h0 || data[1] != 32'h0000_0123))
      fail($sformatf("bin read %h %h after an odd write alone", data[0], data[1]));
    cmd_read(STAT_BASE + 16'h7C5, 1, data);
    if (data.size() == 1 && data[0] != 32'h0000_0123)
      fail($sformatf("odd bin address alone reads %h", data[0]));

    // Return link held off until events are dropped
    follow_sets = 1'b0;
    early_count = 4;
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE | CTRL_CAPTURE});
    allow_block_events = 1'b1;

    // A drop needs a full queue, two words waiting on the link (the output
    // and skid registers of the return link) and one event more. Besides
    // the four early valids the rest must come from blocks, so the link is
    // held until that many blocks must have been filed at the slowest block
    // period, with 10% margin.
    blocks_needed      = EVENT_QUEUE + 3 - early_count;
    hold_release_cycle = core_cycle + longint'(1.1 * real'(capture_cycles_max() + blocks_needed * block_period_max() +
                                                            SOLVE_MAX));
    info($sformatf("return link held for %0d blocks until cycle %0d", blocks_needed, hold_release_cycle));
    read_reg(REG_BLOCKS, value);
    sets_before = int'(value[15:0]) + int'(value[31:16]);
    early_unchecked = 1'b1;
    for (int c = 0; c < 2; c++)
      relaxed[c] = 1'b1;
    prior = evt_count;
    rsp_hold_off = 1'b1;
    wait_core(20);
    inject_early(0);
    inject_early(1);
    hold_agent_go = 1'b1;
    write_reg(REG_ERRORS, 32'h3);
    stop_engine("errors");
    early_pending[0] = 1'b0;
    early_pending[1] = 1'b0;
    early_unchecked  = 1'b0;
    received = evt_count - prior;
    read_reg(REG_EVT_DROPPED, value);
    dropped = int'(value[15:0]);
    read_reg(REG_BLOCKS, value);
    info($sformatf("events: %0d early, %0d blocks, %0d received, %0d dropped", early_count,
                   int'(value[15:0]) + int'(value[31:16]) - sets_before, received, dropped));
    if (received + dropped != early_count + int'(value[15:0]) + int'(value[31:16]) - sets_before)
      fail($sformatf("%0d events received and %0d dropped, but %0d made", received, dropped,
                     early_count + int'(value[15:0]) + int'(value[31:16]) - sets_before));
    if (dropped == 0)
      fail("no event was dropped with the return link held off");
    expect_reg(REG_ERRORS, 32'h4, 32'h4, "ERRORS event dropped");
    write_reg(REG_ERRORS, 32'h4);
    expect_reg(REG_ERRORS, 32'h4, 32'h0, "ERRORS event dropped cleared");

    // Sets are back under the checker's control
    for (int c = 0; c < 2; c++) begin
      read_entry(c, 3 + c, data);
      for (int w = 0; w < 16 && w < data.size(); w++)
        table_model[c][3 + c][w] = data[w];
      relaxed[c] = 1'b0;
      pend_set[c].delete();
      check_queue[c].delete();
      write_state(c, 3 + c);
      expect_active(c, entry_set(c, 3 + c), 400, "set after dropped events");
    end
  endtask

  // --------------------------------------------------------------------------
  // State changes and commands on the engine's entry
  // --------------------------------------------------------------------------
  task automatic test_arbitration();
    coef_set_t   set_a;
    coef_set_t   set_b;
    coef_set_t   old_set;
    logic [31:0] words[$];
    logic [31:0] first[$];
    logic [7:0]  version;
    int          prior;
    int          discarded;
    longint      period;
    longint      target;
    bit          seen_new;
    int          first_index;
    start_traffic(GEN_MULTI);
    rsp_ready_random = 30;
    cmd_gap_max      = 2;
    check_identity();
    run_bist_command(14'h0);
    set_a = random_set(600);
    set_b = random_set(600);
    write_entry(0, 3, set_a, 8'd20);
    write_entry(0, 5, set_b, 8'd40);
    write_state(0, 3);
    expect_active(0, set_a, 400, "state 3");
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_block_events(2, 30000, "arbitration start");

    // State change mid-capture
    wait_mid_capture("state change");
    first_index = block_events.size();
    write_state(0, 5);
    wait_processed(2, 60000, "state change mid-capture", prior);
    discarded = 0;
    for (int b = first_index; b <= prior; b++)
      if (event_result(block_events[b]) == 1)
        discarded++;
    if (discarded == 0)
      fail("state change mid-capture: no block discarded with result 1");
    expect_block(prior, 0, 0, loop_delay, "state change mid-capture");
    if (prior >= 0 && int'(block_events[prior][22:19]) != 5)
      fail($sformatf("block %h not filed in the new state 5", block_events[prior]));

    // Set version change mid-capture
    words.delete();
    prior = block_events.size();
    wait_block_events(prior + 1, 15000, "version change");
    wait_mid_capture("version change");
    prior = block_events.size();
    write_reg(COEF_BASE + 16'h05F, {SIGNATURE, 8'h00, table_model[0][5][15][7:0] + 8'd50});
    expect_load(0, entry_set(0, 5));
    wait_block_events(prior + 2, 3 * block_period_max(), "version change mid-capture");
    if (event_result(block_events[prior]) != 1 && event_result(block_events[prior + 1]) != 1)
      fail("set change mid-capture: no block discarded with result 1");

    // State change mid-load
    write_state(0, 3);
    write_state(0, 5);
    expect_active(0, entry_set(0, 5), 600, "state change mid-load");

    // Same state written again
    // Stop the engine before the write. A block merged earlier would copy the
    // older set to words 5 to 9, where the set follower expects set_b.
    stop_engine("same state written again");
    set_b = random_set(300);
    for (int w = 0; w < 5; w++)
      write_reg(COEF_BASE + 16'h050 + 16'(w), set_b[w]);
    write_state(0, 5);
    expect_active(0, set_b, 600, "same state written again");
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);

    // Reads while the engine writes the entry see one whole set
    prior = block_events.size();
    wait_processed(1, 60000, "engine period", first_index);
    wait_processed(1, 60000, "engine period", prior);
    if (first_index < 0 || prior < 0)
      return;
    period = block_cycles[prior] - block_cycles[first_index];
    target = block_cycles[block_cycles.size() - 1] + period - 400;
    while (core_cycle < target)
      @(posedge clk_core);
    follow_sets = 1'b0;
    relaxed[0] = 1'b1;
    for (int w = 0; w < 5; w++)
      old_set[w] = table_model[0][5][w];
    version = table_model[0][5][15][7:0];
    seen_new = 1'b0;
    prior = block_events.size();
    while (core_cycle < target + 3 * period && !(seen_new && block_events.size() > prior)) begin
      read_entry(0, 5, words);
      if (words.size() != 16)
        break;
      if (words[15] == {SIGNATURE, 8'h00, version}) begin
        if (seen_new)
          fail("entry returned to the old version");
        for (int w = 0; w < 5; w++)
          if (words[w] != old_set[w])
            fail($sformatf("read during the engine's write: word %0d %h with the old version", w, words[w]));
      end else if (words[15] == {SIGNATURE, 8'h00, version + 8'd1}) begin
        for (int w = 0; w < 5; w++)
          if (words[5 + w] != old_set[w])
            fail($sformatf("read during the engine's write: word %0d %h is not the old set", 5 + w, words[5 + w]));
        if (seen_new)
          for (int w = 0; w < 5; w++)
            if (words[w] != first[w])
              fail($sformatf("new set word %0d changed between reads", w));
        first = words;
        seen_new = 1'b1;
      end else begin
        fail($sformatf("read during the engine's write: valid word %h", words[15]));
      end
      cmd_read(STAT_BASE + 16'(2 * 32 * 5), 8, words);
    end
    if (!seen_new)
      fail("engine's set write was not seen in the read window");

    // A write during the engine's write lands after it
    prior = block_events.size();
    wait_block_events(prior + 1, 15000, "next engine write");
    target = block_cycles[block_cycles.size() - 1] + period - 250;
    while (core_cycle < target)
      @(posedge clk_core);
    version = table_model[0][5][15][7:0];
    for (int i = 0; i < 12; i++) begin
      write_reg(COEF_BASE + 16'h050, 32'h0123_0000 + i);
      wait_core(20);
    end
    wait_block_events(prior + 2, 15000, "engine write after commands");
    read_entry(0, 5, words);
    if (words.size() == 16 && words[0] != 32'h0123_000B)
      fail($sformatf("command write landed before the engine's set: word 0 %h", words[0]));
    for (int w = 0; w < 16 && w < words.size(); w++)
      table_model[0][5][w] = words[w];
    stop_engine("arbitration");
    pend_set[0].delete();
    check_queue[0].delete();
    relaxed[0] = 1'b0;
    read_entry(0, 5, words);
    for (int w = 0; w < 16 && w < words.size(); w++)
      table_model[0][5][w] = words[w];
    write_state(0, 5);
    expect_active(0, entry_set(0, 5), 600, "set after arbitration");
  endtask

  // --------------------------------------------------------------------------
  // Model vectors
  // --------------------------------------------------------------------------
  task automatic test_vectors();
    logic [31:0] sets[20];
    logic [31:0] expected[1024];
    logic [63:0] block_expect[39];
    logic [31:0] words[$];
    logic [31:0] value;
    coef_set_t   set;
    int          mismatches;
    int          index;
    for (int i = 0; i < 1024; i++)
      expected[i] = 32'hxxxx_xxxx;
    block_expect[0] = 64'hffff_ffff_ffff_ffff;
    $readmemh("tests/cases/precorrector_in.hex", vector_tx);
    $readmemh("tests/cases/precorrector_out.hex", expected);
    $readmemh("tests/cases/precorrector_sets.hex", sets);
    check_identity();
    run_bist_command(14'h0);

    // Pre-corrector: each set loaded while the chain is idle, then its 256 samples
    vector_base   = 0;
    vector_length = 1024;
    gen_mode[0]   = GEN_VECTOR;
    for (int k = 0; k < 4; k++) begin
      for (int w = 0; w < 5; w++)
        set[w] = sets[5 * k + w];
      write_entry(0, 1 + k, set, 8'(k));
      write_state(0, 1 + k);
      wait_conv(300);
      gen_stop[0]  = 256 * (k + 1);
      bb_enable[0] = 1'b1;
      while (gen_count[0] < gen_stop[0])
        @(posedge clk_conv);
      wait_conv(24);
    end
    mismatches = 0;
    for (int n = 0; n < 1024; n++)
      if (z_tag[0][n] != n || {2'b00, z_out[0][n][27:14], 2'b00, z_out[0][n][13:0]} != expected[n]) begin
        mismatches++;
        if (mismatches <= 5)
          fail($sformatf("vector sample %0d: DAC %h, file %h", n, z_out[0][n], expected[n]));
      end
    info($sformatf("pre-corrector vectors: %0d of 1024 samples differ", mismatches));

    // First block: zero set, empty bins, capture from the first sample of the case
    $readmemh("tests/cases/first_block_tx.hex", vector_tx);
    $readmemh("tests/cases/first_block_lb.hex", vector_lb);
    $readmemh("tests/cases/first_block_expect.hex", block_expect);
    if (block_expect[0] === 64'hffff_ffff_ffff_ffff) begin
      fail("first block case not read");
      return;
    end
    run_bist_command(14'h0);
    write_state(0, 0);
    wait_conv(300);
    vector_base   = gen_count[0] + 64;
    vector_length = 512;
    gen_stop[0]   = vector_base;
    loop_vector   = 1'b1;
    orx_enable    = 1'b1;
    bb_enable[0]  = 1'b1;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    follow_sets = 1'b0;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_conv(64);
    gen_stop[0] = vector_base + 512;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    wait_conv(16);
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE});
    check_first_block(block_expect, "first block", words);
    if (words.size() == 0)
      return;
    for (int w = 0; w < 16 && w < words.size(); w++)
      table_model[0][0][w] = words[w];
    relaxed[0] = 1'b1;
    wait_core(9000);
    second_block();
    low_block();
  endtask

  // The first block event, mu and the set written to entry 0 of chain 0
  // against the first block case. The entry's words are returned, none when
  // no block event came.
  task automatic check_first_block(input logic [63:0] block_expect[39], input string what,
                                   output logic [31:0] words[$]);
    logic [31:0] value;
    words.delete();
    wait_block_events(1, 60000, what);
    if (block_events.size() < 1)
      return;
    value = block_events[0];
    info($sformatf("%s event %h, expected D %0d result %0d version %0d", what, value,
                   block_expect[0], block_expect[2], block_expect[3]));
    if (int'(value[5:0]) != int'(block_expect[0]) || int'(value[18:16]) != int'(block_expect[2]) ||
        value[15:8] != block_expect[3][7:0])
      fail($sformatf("%s event %h differs from the case", what, value));
    read_reg(REG_LAST_RESULT, value);
    if (value[31:16] != block_expect[1][15:0])
      fail($sformatf("%s mu %h, case %h", what, value[31:16], block_expect[1][15:0]));
    read_entry(0, 0, words);
    for (int w = 0; w < 5 && words.size() == 16; w++)
      if (words[w] != block_expect[4 + w][31:0])
        fail($sformatf("%s set word %0d %h, case %h", what, w, words[w], block_expect[4 + w][31:0]));
  endtask

  // Same case with the loopback turned by -90 degrees, which moves C(D) to
  // quadrant 3. The entry is left as a cut write would leave it (bit 8 set,
  // the set in force in words 5 to 9, other words in 0 to 4), the N bin is
  // made large and SOLVE_CFG4 is set to 14, above its limit of 12. The case
  // file holds the reference model's results for exactly this start.
  task automatic second_block();
    logic [47:0] turned_expect[21];
    logic [31:0] expected[16];
    logic [31:0] words[$];
    logic [31:0] values[$];
    logic [31:0] value;
    turned_expect[0] = 48'hffff_ffff_ffff;
    $readmemh("tests/cases/turned_block_expect.hex", turned_expect);
    if (turned_expect[0] === 48'hffff_ffff_ffff) begin
      fail("turned block case not read");
      return;
    end
    for (int w = 0; w < 16; w++)
      expected[w] = turned_expect[4 + w][31:0];

    // Marked entry, bins and forgetting shift
    values = '{32'h1111_2222, 32'h0333_0444, 32'h0055_0066, 32'h0007_0008, 32'h0100_0200};
    for (int w = 0; w < 5; w++)
      values.push_back(table_model[0][0][w]);
    cmd_write(COEF_BASE, values);
    write_reg(COEF_BASE + 16'd15, {SIGNATURE, 8'h01, 8'h01});
    cmd_write(STAT_BASE + 16'(2 * 29), '{32'h0, 32'h100});
    write_reg(REG_SOLVE_CFG4, 32'hE);
    wait_conv(300);

    // Capture, as for the first block
    vector_base = gen_count[0] + 64;
    gen_stop[0] = vector_base;
    loop_turn   = 1'b1;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_conv(64);
    gen_stop[0] = vector_base + 512;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    wait_conv(16);
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE});
    wait_block_events(2, 60000, "turned block");
    if (block_events.size() < 2)
      return;

    // Event, mu, entry and N bin
    value = block_events[1];
    if (int'(value[5:0]) != int'(turned_expect[0]) || int'(value[18:16]) != int'(turned_expect[2]) ||
        value[15:8] != turned_expect[3][7:0])
      fail($sformatf("turned block event %h, case D %0d, result %0d, version %0d", value, turned_expect[0],
                     turned_expect[2], turned_expect[3]));
    read_reg(REG_LAST_RESULT, value);
    if (value[31:16] != turned_expect[1][15:0])
      fail($sformatf("turned block mu %h, case %h", value[31:16], turned_expect[1][15:0]));
    read_entry(0, 0, words);
    for (int w = 0; w < 16 && words.size() == 16; w++)
      if (words[w] != expected[w])
        fail($sformatf("turned block entry word %0d %h, case %h", w, words[w], expected[w]));
    cmd_read(STAT_BASE + 16'(2 * 29), 2, words);
    if (words.size() == 2 && {words[1][15:0], words[0]} != turned_expect[20])
      fail($sformatf("N bin %h_%h after a merge with SOLVE_CFG4 14, case %h", words[1], words[0], turned_expect[20]));
    for (int w = 0; w < 16; w++)
      table_model[0][0][w] = expected[w];
    write_reg(REG_SOLVE_CFG4, 32'h3);
  endtask

  // A block at about 1/8 of the first block's level, filed in state 1, whose
  // entry and bins are still zero after BIST. R_0 stays below 2^21, so SH0 is
  // 0 and the solver loads every sum word without a shift. A sum word that is
  // 1 LSB off then moves at least one bin, which a block at full level hides
  // in the bits that SH0 drops.
  task automatic low_block();
    logic [47:0] low_expect[34];
    logic [31:0] words[$];
    logic [31:0] value;
    logic [47:0] bin;
    int          mismatches;
    low_expect[0] = 48'hffff_ffff_ffff;
    $readmemh("tests/cases/low_block_tx.hex", vector_tx);
    $readmemh("tests/cases/low_block_lb.hex", vector_lb);
    $readmemh("tests/cases/low_block_expect.hex", low_expect);
    if (low_expect[0] === 48'hffff_ffff_ffff) begin
      fail("low block case not read");
      return;
    end
    write_state(0, 1);
    wait_conv(300);

    // Capture, as for the first block
    vector_base = gen_count[0] + 64;
    gen_stop[0] = vector_base;
    loop_turn   = 1'b0;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_conv(64);
    gen_stop[0] = vector_base + 512;
    while (gen_count[0] < gen_stop[0])
      @(posedge clk_conv);
    wait_conv(16);
    write_reg(REG_CTRL, {28'h0, CTRL_ENGINE});
    wait_block_events(3, 60000, "low block");
    if (block_events.size() < 3)
      return;

    // Event, mu and bins 0 to 29 of state 1
    value = block_events[2];
    if (int'(value[5:0]) != int'(low_expect[0]) || int'(value[18:16]) != int'(low_expect[2]) ||
        value[15:8] != low_expect[3][7:0])
      fail($sformatf("low block event %h, case D %0d, result %0d, version %0d", value, low_expect[0],
                     low_expect[2], low_expect[3]));
    read_reg(REG_LAST_RESULT, value);
    if (value[31:16] != low_expect[1][15:0])
      fail($sformatf("low block mu %h, case %h", value[31:16], low_expect[1][15:0]));
    cmd_read(STAT_BASE + 16'(2 * 32), 60, words);
    mismatches = 0;
    for (int b = 0; b < 30 && words.size() == 60; b++) begin
      bin = {words[2 * b + 1][15:0], words[2 * b]};
      if (bin != low_expect[4 + b]) begin
        mismatches++;
        fail($sformatf("low block bin %0d %h, case %h", b, bin, low_expect[4 + b]));
      end
    end
    info($sformatf("low block: %0d of 30 bins differ from the case", mismatches));
  endtask

  // --------------------------------------------------------------------------
  // Engine busy flag
  // --------------------------------------------------------------------------
  // CTRL.engine is cleared at a random point of the block flow with capture
  // left on. Once STATUS bit 0 reads 0, the engine may write no entry, so
  // BLOCKS and the valid word of the chain's entry must stay as they are.
  localparam int BUSY_MOMENTS = 4;
  localparam int BUSY_WATCH   = 3000;

  task automatic test_status_busy();
    logic [31:0] data[$];
    logic [31:0] blocks;
    logic [31:0] valid_word;
    logic [31:0] value;
    longint      cleared;
    int          prior;
    int          busy_seen;
    start_traffic(GEN_MULTI);
    bring_up(1'b0);
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_block_events(2, 30000, "busy flag start");
    busy_seen = 0;

    for (int moment = 0; moment < BUSY_MOMENTS; moment++) begin
      wait_core(random_range(0, block_period_max()));
      write_reg(REG_CTRL, {28'h0, CTRL_CAPTURE});
      cleared = core_cycle;

      // STATUS to BLOCKS in one packet until the engine reads idle. The set
      // follower gets the link after each new event, or the DAC checker
      // would miss the load.
      cmd_read(REG_STATUS, 6, data);
      if (data.size() == 6 && data[0][0])
        busy_seen++;
      while (data.size() == 6 && data[0][0] && core_cycle - cleared < longint'(2 * block_period_max())) begin
        while (follow_index < block_events.size())
          @(posedge clk_core);
        cmd_read(REG_STATUS, 6, data);
      end
      if (data.size() != 6 || data[0][0]) begin
        fail($sformatf("busy flag %0d: engine still busy %0d cycles after CTRL.engine was cleared", moment,
                       core_cycle - cleared));
        return;
      end
      blocks = data[5];
      read_reg(COEF_BASE + 16'h03F, valid_word);
      info($sformatf("busy flag %0d: idle %0d cycles after CTRL.engine was cleared, BLOCKS %h, valid word %h",
                     moment, core_cycle - cleared, blocks, valid_word));

      // No engine write while idle
      for (int poll = 0; poll < BUSY_WATCH / 100; poll++) begin
        wait_core(100);
        read_reg(REG_BLOCKS, value);
        if (value != blocks)
          fail($sformatf("busy flag %0d: BLOCKS went from %h to %h %0d cycles after STATUS read idle", moment,
                         blocks, value, 100 * (poll + 1)));
        blocks = value;
        read_reg(COEF_BASE + 16'h03F, value);
        if (value != valid_word)
          fail($sformatf("busy flag %0d: valid word went from %h to %h %0d cycles after STATUS read idle", moment,
                         valid_word, value, 100 * (poll + 1)));
        valid_word = value;
      end

      prior = block_events.size();
      write_reg(REG_CTRL, {28'h0, CTRL_ENGINE | CTRL_CAPTURE});
      wait_block_events(prior + 2, 3 * block_period_max(), $sformatf("busy flag %0d, engine on again", moment));
    end
    if (busy_seen == 0)
      fail($sformatf("busy flag: the engine was idle at all %0d moments", BUSY_MOMENTS));
    stop_engine("busy flag");
    follow_sets = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // mbist_start held high over a core reset
  // --------------------------------------------------------------------------
  localparam int PIN_RESET_WATCH = 8000;

  task automatic test_bist_pin_reset();
    coef_set_t   set;
    logic [31:0] words[$];
    logic        done_level;
    int          prior;
    int          changes;
    start_traffic(GEN_MULTI);
    check_identity();
    run_bist_command(14'h0);

    // BIST from the pin, which then stays high
    prior = bist_events.size();
    @(posedge clk_core);
    #(DRIVE_SKEW);
    mbist_start = 1'b1;
    wait_bist_event(prior, 14'h0, "BIST from mbist_start");

    set = random_set(600);
    write_entry(0, 3, set, 8'd9);
    write_state(0, 3);
    expect_active(0, set, 400, "set before the core reset");

    // Core reset with the pin high
    prior = bist_events.size();
    pulse_core_reset(real'(CONV_RESET_MIN) * conv_period_ns + 0.1);
    done_level = mbist_done;
    changes    = 0;
    for (int cycle = 0; cycle < PIN_RESET_WATCH; cycle++) begin
      @(posedge clk_core);
      if (mbist_done !== done_level) begin
        changes++;
        fail($sformatf("mbist_start held high: mbist_done went to %b %0d cycles after the core reset", mbist_done,
                       cycle));
        done_level = mbist_done;
      end
    end
    info($sformatf("mbist_start held high: mbist_done %b after the core reset, %0d changes in %0d cycles",
                   done_level, changes, PIN_RESET_WATCH));
    if (bist_events.size() != prior)
      fail($sformatf("mbist_start held high: %0d BIST events after the core reset", bist_events.size() - prior));
    expect_reg(REG_STATUS, 32'h2, 32'h0, "no BIST running after the core reset with mbist_start high");
    read_entry(0, 3, words);
    for (int w = 0; w < 16 && words.size() == 16; w++)
      if (words[w] != table_model[0][3][w])
        fail($sformatf("mbist_start held high: entry 0/3 word %0d reads %h after the core reset, written %h", w,
                       words[w], table_model[0][3][w]));
    expect_active(0, set, 200, "set kept over the core reset");

    // A later rise still starts BIST
    @(posedge clk_core);
    #(DRIVE_SKEW);
    mbist_start = 1'b0;
    wait_core(20);
    prior = bist_events.size();
    @(posedge clk_core);
    #(DRIVE_SKEW);
    mbist_start = 1'b1;
    wait_bist_event(prior, 14'h0, "BIST from a later rise of mbist_start");
    mbist_start = 1'b0;
    check_tables_zero("BIST from a later rise of mbist_start");
  endtask

  // --------------------------------------------------------------------------
  // ERRORS clear against an early valid
  // --------------------------------------------------------------------------
  // Chain 0's bit is already set, so the early valid sends an EARLY event
  // only if the clear was taken before it. The early valid is planned
  // RACE_LEAD baseband periods ahead, which leaves room for the clears that
  // come before it. The header is taken at the third core edge after the
  // call, because the link server picks the packet up at the next edge.
  localparam int RACE_FIRST = -32;
  localparam int RACE_LAST  = 28;
  localparam int RACE_LEAD  = 12;

  task automatic test_errors_race();
    realtime     early_edge;
    realtime     early_seen;
    realtime     header_seen;
    logic [31:0] value;
    int          events;
    int          clear_first;
    int          early_first;
    start_traffic(GEN_MULTI);
    check_identity();
    write_reg(REG_EVT_MASK, 32'h7);
    clear_first = 0;
    early_first = 0;

    for (int offset = RACE_FIRST; offset <= RACE_LAST; offset++) begin
      if (!errors_model[0]) begin
        inject_early(0);
        wait_core(50);
      end
      expect_reg(REG_ERRORS, 32'h1, 32'h1, "ERRORS[0] before the clear");
      events          = early_events[0];
      early_unchecked = 1'b1;

      // Early valid and clear
      @(posedge clk_conv);
      while (bb_phase != 0)
        @(posedge clk_conv);
      early_edge = $realtime + real'(4 * RACE_LEAD + 3) * conv_period_ns;
      fork
        begin
          wait_conv(4 * RACE_LEAD);
          early_request[0] = 1'b1;
        end
        begin
          do
            @(posedge clk_conv);
          while (!(bb0_valid === 1'b1 && drive_index[0] == -1));
          early_seen = $realtime;
        end
        begin
          @(posedge clk_core);
          while ($realtime + 3.0 * core_period_ns < early_edge + real'(offset) * core_period_ns - 0.01)
            @(posedge clk_core);
          #(DRIVE_SKEW / 2.0);
          write_reg(REG_ERRORS, 32'h1);
        end
        begin
          do
            @(posedge clk_core);
          while (!(cmd_valid === 1'b1 && cmd_ready === 1'b1));
          header_seen = $realtime;
        end
      join
      if (early_seen - early_edge > 0.01 || early_edge - early_seen > 0.01)
        fail($sformatf("clear at %0d: early valid at %.3f ns, planned at %.3f ns", offset, early_seen, early_edge));

      // Outcome
      wait_conv(40);
      wait_core(20);
      read_reg(REG_ERRORS, value);
      events           = early_events[0] - events;
      early_unchecked  = 1'b0;
      early_pending[0] = 1'b0;
      errors_model[0]  = value[0];
      info($sformatf("clear at %0d: header %.3f ns from the early valid, bit 0 reads %0d, %0d EARLY events", offset,
                     header_seen - early_seen, value[0], events));
      if (value[0] && events == 1)
        clear_first++;
      else if (!value[0] && events == 0)
        early_first++;
      else
        fail($sformatf("clear at %0d (header %.3f ns from the early valid): ERRORS[0] %0d with %0d EARLY events",
                       offset, header_seen - early_seen, value[0], events));
    end
    info($sformatf("early valid race: clear first at %0d offsets, early valid first at %0d", clear_first,
                   early_first));
    if (clear_first == 0 || early_first == 0)
      fail("early valid race: the sweep did not cover both orders");
  endtask

  // --------------------------------------------------------------------------
  // Block counters
  // --------------------------------------------------------------------------
  // A valid word written while the next block waits gives the entry a
  // version that is neither that block's nor one above it, so the stat
  // store's version check discards the block with result 1.
  task automatic test_blocks_count();
    logic [31:0] start_count;
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] value;
    logic [7:0]  version;
    int          first;
    int          index;
    int          prior;
    int          written;
    int          discarded;
    start_traffic(GEN_MULTI);
    bring_up(1'b0);
    read_reg(REG_BLOCKS, start_count);
    first = block_events.size();
    follow_sets = 1'b1;
    enable_engine(CTRL_ENGINE | CTRL_CAPTURE);
    wait_processed(2, 60000, "block counters start", prior);

    // Valid word written 200 cycles after the event of a block that reached
    // the solver, whose version is then the entry's
    index = -1;
    for (int tries = 0; tries < 4 && index < 0; tries++) begin
      prior = block_events.size();
      wait_block_events(prior + 1, 2 * block_period_max(), "block counters");
      if (block_events.size() > prior && !(event_result(block_events[prior]) inside {1, 2}))
        index = prior;
    end
    if (index < 0) begin
      fail("block counters: four blocks in a row discarded");
      return;
    end
    read_reg(REG_BLOCKS, count_before);
    while (follow_index <= index)
      @(posedge clk_core);
    if (core_cycle > block_cycles[index] + 200)
      fail($sformatf("block counters: valid word written %0d cycles after the block event, not 200",
                     core_cycle - block_cycles[index]));
    while (core_cycle < block_cycles[index] + 200)
      @(posedge clk_core);
    version = block_events[index][15:8];
    write_reg(COEF_BASE + 16'h03F, {SIGNATURE, 8'h00, version + 8'd9});

    // The waiting block is discarded and counted
    wait_block_events(index + 2, 2 * block_period_max(), "block after the valid word write");
    read_reg(REG_LAST_RESULT, value);
    read_reg(REG_BLOCKS, count_after);
    expect_block(index + 1, 0, 1, -1, "block after the valid word write");
    if (value[7:0] != {4'd3, 1'b0, 3'd1})
      fail($sformatf("block after the valid word write: LAST_RESULT %h, expected result 1 of chain 0 state 3", value));
    info($sformatf("block counters: BLOCKS %h before, %h after the discarded block", count_before, count_after));
    if (count_after[31:16] != count_before[31:16] + 16'd1 || count_after[15:0] != count_before[15:0])
      fail($sformatf("block counters: BLOCKS %h after a block discarded with result 1, %h before", count_after,
                     count_before));

    // Totals against the events
    wait_processed(2, 60000, "block counters end", prior);
    stop_engine("block counters");
    follow_sets = 1'b0;
    read_reg(REG_BLOCKS, count_after);
    written   = 0;
    discarded = 0;
    for (int b = first; b < block_events.size(); b++) begin
      if (event_result(block_events[b]) == 0)
        written++;
      if (event_result(block_events[b]) == 1 || event_result(block_events[b]) == 2)
        discarded++;
    end
    info($sformatf("block counters: %0d sets written and %0d discarded by events, BLOCKS %h from %h", written,
                   discarded, count_after, start_count));
    if (count_after[15:0] - start_count[15:0] != 16'(written))
      fail($sformatf("block counters: BLOCKS[15:0] rose by %0d over %0d results 0",
                     count_after[15:0] - start_count[15:0], written));
    if (count_after[31:16] - start_count[31:16] != 16'(discarded))
      fail($sformatf("block counters: BLOCKS[31:16] rose by %0d over %0d results 1 and 2",
                     count_after[31:16] - start_count[31:16], discarded));
  endtask

  // --------------------------------------------------------------------------
  // Memory BIST mode from power-up
  // --------------------------------------------------------------------------
  // The converter clock never runs, so its domain keeps its random start,
  // from which port A strobes of a capture macro may be high. The run's
  // plusargs pin a random start that shows it, since an all-zero start
  // does not.
  bit assert_probe  = 1'b0;
  bit assertions_on = 1'b0;

  // The probe fails on purpose to show that this build checks assertions.
  // Its action block replaces the error report.
  assert property (@(posedge clk_core) !assert_probe) else assertions_on = 1'b1;

  task automatic power_up_mbist();
    rst_core_n  = 1'b1;
    rst_conv_n  = 1'b0;
    test_mode   = 1'b0;
    scan_en     = 1'b0;
    scan_in     = 8'h00;
    mbist_start = 1'b0;
    cmd_valid   = 1'b0;
    cmd_data    = 32'h0;
    cmd_last    = 1'b0;
    rsp_ready   = 1'b1;
    bb0_valid   = 1'b0;
    bb1_valid   = 1'b0;
    orx_valid   = 1'b0;
    bb0_i = 16'h0; bb0_q = 16'h0; bb1_i = 16'h0; bb1_q = 16'h0;
    orx_i = 12'h0; orx_q = 12'h0;
    for (int c = 0; c < 2; c++) begin
      cur_set[c]     = zero_set();
      expect_from[c] = 64'h7fff_ffff_ffff_ffff;
      hold_from[c]   = 64'h7fff_ffff_ffff_ffff;
      last_accept[c] = -100;
      for (int i = 0; i < RING; i++)
        z_tag[c][i] = -1;
      for (int s = 0; s < 16; s++)
        table_known[c][s] = 1'b0;
      gen_stop[c]    = 32'h7fff_ffff;
    end
    clear_models_core_reset();

    // The converter clock stops before its first edge
    #(1.0);
    conv_clock_on = 1'b0;
    repeat (3) @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b0;
    #(261.0);
    monitor_on = 1'b1;
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b1;
    wait_cmd_ready(200);
  endtask

  task automatic test_mbist_mode();
    int prior;
    @(posedge clk_core);
    assert_probe = 1'b1;
    @(posedge clk_core);
    assert_probe = 1'b0;
    wait_core(2);
    if (!assertions_on)
      fail("this build does not check assertions, so the BIST_EN rule of the capture macros goes unchecked");
    else
      info("assertion probe failed as intended, so this build checks assertions");
    expect_reg(REG_STATUS, 32'h42, 32'h40, "mbist mode before BIST");

    prior = bist_events.size();
    @(posedge clk_core);
    #(DRIVE_SKEW);
    mbist_start = 1'b1;
    wait_bist_event(prior, 14'h0, "BIST in mbist mode from power-up");
    mbist_start = 1'b0;

    // Leaving the mbist mode takes a converter reset on a running clock. The
    // converter domain has never been reset and runs from its power-up state
    // until the reset arrives, so the core is held in reset meanwhile. The
    // pin is high for three edges first, so that the synchronized reset falls
    // and the registers behind stopped clock gates are reset in simulation too.
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b0;
    wait_core(4);
    rst_conv_n    = 1'b1;
    conv_clock_on = 1'b1;
    repeat (3) @(posedge clk_conv);
    #(DRIVE_SKEW);
    rst_conv_n = 1'b0;
    wait_conv(CONV_RESET_MIN);
    @(posedge clk_core);
    #(DRIVE_SKEW);
    rst_core_n = 1'b1;
    clear_models_core_reset();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================
  // Runs, one plusargs entry each. A run takes a list of tests, and every
  // test starts from power-up.
  //   +test=workload
  //   +test=reset_core,status_busy
  //   +test=reset_conv,reset_conv_load
  //   +test=reset_both +seed=3
  //   +test=bist,bist_pin_reset
  //   +test=bist_fault +mbist_fault=lb1h
  //   +test=delay,delay_edge
  //   +test=phase,state_blip
  //   +test=signal,blocks_count
  //   +test=errors,errors_race
  //   +test=arbitration
  //   +test=mbist_mode,vectors +verilator+rand+reset+2 +verilator+seed+7
  real     watchdog_us;
  realtime watchdog_end;
  bit      test_go = 1'b0;
  string   test_list[$];
  int      test_error_list[$];
  int      bist_longest;

  // Every test of a run gets the whole watchdog time from its own start
  initial begin
    watchdog_us = 3000.0;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    watchdog_end = watchdog_us * 1000.0;
    while ($realtime < watchdog_end)
      #(watchdog_end - $realtime);
    $display("%t ERROR watchdog expired in test %s", $realtime, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic bit known_test(input string name);
    return name inside {"workload", "reset_core", "reset_conv", "reset_both", "bist", "bist_fault",
                        "delay", "phase", "signal", "errors", "arbitration", "vectors",
                        "delay_edge", "state_blip",
                        "status_busy", "bist_pin_reset", "errors_race", "blocks_count", "mbist_mode",
                        "reset_conv_load", "reset_conv_settle"};
  endfunction

  function automatic void split_tests(input string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        test_list.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  initial begin
    string list;
    error_count      = 0;
    test_error_count = 0;
    bist_longest     = 0;
    test_name        = "";
    if (!$value$plusargs("test=%s", list))
      list = "workload";
    split_tests(list);
    seed = 1;
    void'($value$plusargs("seed=%d", seed));

    // Whole list checked before the first test
    foreach (test_list[t]) begin
      test_name = test_list[t];
      if (!known_test(test_name))
        fail($sformatf("unknown test \"%s\"", test_name));
      else if (test_name == "mbist_mode" && t > 0)
        fail("mbist_mode powers up in the mbist mode, so it must be the first test of its run");
    end
    if (error_count > 0)
      test_list.delete();

    foreach (test_list[t]) begin
      if (t > 0) begin
        restart_clocks();
        watchdog_end = $realtime + watchdog_us * 1000.0;
      end
      test_name = test_list[t];
      rng_state = 32'h9E37_79B9 ^ (seed * 32'h0101_0101);
      if (rng_state == 0)
        rng_state = 1;
      info($sformatf("test %s (%0d of %0d) seed %0d core period %.4f ns", test_name, t + 1, test_list.size(), seed,
                     core_period_ns));
      clear_bench_state();
      if (test_name == "mbist_mode")
        power_up_mbist();
      else
        power_up();
      test_go = 1'b1;
      @(negedge test_go);
      finish_test();
      if (t + 1 < test_list.size())
        settle_bench();
      test_error_list.push_back(test_error_count);
    end
    finish_run();
  end

  // Each test runs in its own process, which keeps every compiled coroutine
  // small enough to build quickly. The processes wait on edges of test_go,
  // because a level wait is evaluated again at every step of the simulation.
  initial forever begin
    @(posedge test_go);
    if (test_name == "workload") begin
      test_workload();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "reset_core") begin
      test_reset_core();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "reset_conv") begin
      test_reset_conv();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "reset_conv_load") begin
      test_reset_conv_load();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "reset_conv_settle") begin
      test_reset_conv_settle();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "reset_both") begin
      test_reset_both();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "bist") begin
      test_bist();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "delay") begin
      test_delay();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "phase") begin
      test_phase();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "delay_edge") begin
      test_delay_edge();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "state_blip") begin
      test_state_blip();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "signal") begin
      test_signal();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "errors") begin
      test_errors();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "arbitration") begin
      test_arbitration();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "vectors") begin
      test_vectors();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "status_busy") begin
      test_status_busy();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "bist_pin_reset") begin
      test_bist_pin_reset();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "errors_race") begin
      test_errors_race();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "blocks_count") begin
      test_blocks_count();
      test_go = 1'b0;
    end
  end

  initial forever begin
    @(posedge test_go);
    if (test_name == "mbist_mode") begin
      test_mbist_mode();
      test_go = 1'b0;
    end
  end

  // Checks at the end of every test
  task automatic finish_test();
    wait_conv(64);
    for (int c = 0; c < 2; c++) begin
      if (check_queue[c].size() > 8 && !relaxed[c])
        fail($sformatf("chain %0d: %0d DAC samples never matched a set", c, check_queue[c].size()));
      if (early_pending[c])
        fail($sformatf("chain %0d: early valid event never came", c));
      info($sformatf("chain %0d: %0d outputs, %0d checked, %0d set changes", c, outputs_seen[c],
                     outputs_checked[c], adoptions[c]));
    end
    info($sformatf("test %s: %0d events, %0d block events, %0d errors", test_name, evt_count, block_events.size(),
                   test_error_count));
    foreach (bist_lengths[k])
      if (bist_lengths[k] > bist_longest)
        bist_longest = bist_lengths[k];
  endtask

  // The set follower may still hold the link for one read, and a packet in
  // flight would be stranded by clear_bench_state, so the link must be idle
  // for a few cycles before the next test.
  localparam int SETTLE_MAX = 50000;

  task automatic settle_bench();
    int quiet;
    int waited;
    follow_sets = 1'b0;
    quiet  = 0;
    waited = 0;
    while ((quiet < 4 || cut_armed || hold_agent_go) && waited < SETTLE_MAX) begin
      @(posedge clk_core);
      waited++;
      quiet = (link_lock || request_serial != reply_serial) ? 0 : quiet + 1;
    end
    if (waited >= SETTLE_MAX)
      fail($sformatf("link or reset agents still busy %0d core cycles after the test", SETTLE_MAX));
  endtask

  // Monitors stop as at the end of a run, and both clocks restart 20 ns on
  // with their phases of time zero
  task automatic restart_clocks();
    monitor_on    = 1'b0;
    conv_clock_on = 1'b1;
    clock_epoch   = $floor(($realtime + 20.0) * 1000.0) / 1000.0;
    clock_serial++;
    #(clock_epoch - $realtime);
  endtask

  task automatic finish_run();
    if (bist_longest > 0)
      $display("FIGURE bist_cycles %0d", bist_longest);
    foreach (test_error_list[t])
      info($sformatf("test %s: %0d errors", test_list[t], test_error_list[t]));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
