// ============================================================================
// iqc_solver.sv    Sequenced qualification, solve, smoothing and set write
// ============================================================================

module iqc_solver
  import iqc_solve_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [31:0]       r0_minimum,
  input  logic [2:0]        gain_shift,
  input  logic [3:0]        loading_shift,
  input  logic [3:0]        floor_shift,
  input  logic [2:0]        smoothing_shift,

  input  logic              start,
  input  logic              blk_chain,
  input  logic [3:0]        blk_state,
  input  logic [7:0]        blk_version,
  output logic [4:0]        blk_sum_sel,
  input  logic [47:0]       blk_sum_data,
  output logic              taken,
  output logic              merging,
  output logic [4:0]        state_index,

  output logic              bin_req,
  output logic              bin_merge,
  output logic              bin_replace,
  output logic [4:0]        bin_sel,
  output logic [47:0]       bin_value,
  input  logic              bin_accept,
  input  logic              bin_ack,
  input  logic [47:0]       bin_rdata,

  output logic              eng_req,
  output logic              eng_we,
  output logic [8:0]        eng_addr,
  output logic [31:0]       eng_wdata,
  input  logic [31:0]       eng_rdata,
  input  logic              eng_gnt,
  output logic              eng_lock,

  output logic              res_valid,
  output logic [2:0]        res_code,
  output logic              res_chain,
  output logic [3:0]        res_state,
  output logic [7:0]        res_version,

  output logic              busy
);

  // --------------------------------------------------------------------------
  // Sequencer state
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {
    S_IDLE,
    S_RUN,
    S_WRITE,
    S_REPORT
  } phase_t;

  phase_t       phase;
  logic [9:0]   pc;
  instruction_t ins;
  logic         advance;
  logic         fail;
  logic [2:0]   fail_code;
  logic         synced;
  logic         chain;
  logic [3:0]   state;
  logic [7:0]   block_version;
  logic [7:0]   version;
  logic         zero_set;
  logic         previous_set;
  logic [2:0]   code;
  logic         block_ready;
  logic         table_wait;
  logic         table_data;
  logic         staged;
  logic         measured;
  logic         checked;
  logic         version_fail;
  logic         settled;

  // --------------------------------------------------------------------------
  // Datapath clock
  // --------------------------------------------------------------------------

  logic datapath_clk;

  iqc_clock_gate u_datapath_gate (
    .clk         (clk),
    .enable      (busy || start),
    .test_enable (scan_en),
    .gated_clk   (datapath_clk)
  );

  // --------------------------------------------------------------------------
  // Register file
  // --------------------------------------------------------------------------

  logic [REGISTERS-1:0][23:0] rf;
  logic                       rf_write;
  logic [23:0]                rf_data;
  logic [4:0]                 read_index_a;
  logic [4:0]                 read_index_b;
  logic [23:0]                operand_a;
  logic [23:0]                operand_b;
  instruction_t               next_ins;

  // The read indices are registers of their own, loaded with the
  // instruction or with the target pair of the set write, so the read
  // multiplexers start from flops.
  assign next_ins  = program_word(phase == S_IDLE ? 10'd0 : pc);
  assign operand_a = rf[read_index_a];
  assign operand_b = rf[read_index_b];

  // Assertion gate
  // A random or all-ones start leaves the sequencer in any state for the
  // two edges before the reset synchronizer asserts, so the assertions wait
  // for the pattern that only reset loads. Synthesis removes the register.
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
    phase != S_RUN || (read_index_a == ins.a && read_index_b == ins.b));

  assert property (@(posedge clk) disable iff (checks_off)
    phase != S_RUN || pc <= 10'(PROGRAM_LENGTH));

  // Each register has a clock gate of its own in place of a hold multiplexer.
  for (genvar r = 0; r < REGISTERS; r++) begin : g_register
    logic        register_clk;
    logic [23:0] value;

    iqc_clock_gate u_gate (
      .clk         (clk),
      .enable      (rf_write && ins.d == 5'(r)),
      .test_enable (scan_en),
      .gated_clk   (register_clk)
    );

    always_ff @(posedge register_clk)
      value <= rf_data;

    assign rf[r] = value;
  end

  // --------------------------------------------------------------------------
  // Multiply-accumulate pipeline
  // --------------------------------------------------------------------------

  // A MAC issues twice: the low 12 bits of b unsigned, then the high 12 bits
  // signed with 12 more shift. ADD issues once with b = 1, so the accumulator
  // sees every term in program order. The product of an issue stays a
  // carry-save pair and goes into a carry-save accumulator, because a 52-bit
  // carry-propagate add does not fit a cycle with this library. The sum is
  // resolved in two 26-bit halves.
  logic               issue_mac;
  logic               high_half;
  logic               stage1_valid;
  logic               stage2_valid;
  logic               stage3_valid;
  logic               pipe_empty;
  logic               acc_ready;
  logic               resolve;
  logic signed [23:0] mac_a;
  logic signed [12:0] mac_b;
  logic [5:0]         mac_shift;
  logic               mac_negate;
  logic               mac_clear;
  logic [6:0]         booth_negate;
  logic [7:0][51:0]   booth_row;
  // Bits 51 to 36 of the sum word are ones for every operand, left by the
  // correction row, so they are not registered.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [51:0]        tree_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [51:0]        tree_carry;
  logic [35:0]        product_sum_low;
  logic [51:0]        product_sum;
  logic [51:0]        product_carry;
  logic               stage2_fine;
  logic [2:0]         stage2_coarse;
  logic               stage2_negate;
  logic               stage2_clear;
  logic [51:0]        term0;
  logic [51:0]        term1;
  logic               stage3_negate;
  logic               stage3_clear;
  logic [51:0]        sum_in;
  logic [51:0]        carry_in;
  logic [51:0]        first_sum;
  logic [51:0]        first_carry;
  logic [51:0]        next_sum;
  logic [51:0]        next_carry;
  logic [51:0]        save_sum;
  logic [51:0]        save_carry;
  logic [26:0]        resolve_low;
  // Bit 0 of the high half only passes the carry in.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]        resolve_high;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [51:0] acc;

  localparam logic RESOLVED  = 1'b0;
  localparam logic HIGH_HALF = 1'b1;

  assign issue_mac  = phase == S_RUN && (ins.op == OP_MAC || ins.op == OP_ADD);
  assign pipe_empty = !stage1_valid && !stage2_valid && !stage3_valid;
  assign acc_ready  = pipe_empty && resolve == RESOLVED;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_half    <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      resolve      <= RESOLVED;
    end else begin
      high_half    <= issue_mac && ins.op == OP_MAC && !high_half;
      stage1_valid <= issue_mac;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      if (stage3_valid)
        resolve <= HIGH_HALF;
      else if (resolve == HIGH_HALF)
        resolve <= RESOLVED;
    end
  end

  // The pipeline registers load in every cycle and are used only behind
  // their valid bits, so they need no hold multiplexers.

  // operands
  always_ff @(posedge datapath_clk) begin
    mac_a      <= operand_a;
    mac_negate <= ins.f[F_NEGATE];
    if (ins.op == OP_ADD) begin
      mac_b     <= 13'sd1;
      mac_shift <= ins.imm;
      mac_clear <= ins.f[F_CLEAR];
    end else if (!high_half) begin
      mac_b     <= $signed({1'b0, operand_b[11:0]});
      mac_shift <= ins.imm;
      mac_clear <= ins.f[F_CLEAR];
    end else begin
      mac_b     <= 13'($signed(operand_b[23:12]));
      mac_shift <= ins.imm + 6'd12;
      mac_clear <= 1'b0;
    end
  end

  // minus the sum of 2^(24 + 2 i) over the seven rows
  localparam logic [51:0] BOOTH_CORRECTION = 52'hF_FFEA_AB00_0000;

  // Radix-4 Booth rows. Each row has its sign bit inverted in place of a
  // sign extension, and the last row holds the constant that corrects for it.
  // The +1 of a negative row goes into a free bit of the next row.
  always_comb begin
    logic [14:0] digits;
    logic [24:0] magnitude;
    logic        one;
    logic        two;
    logic [51:0] previous_negate;

    digits          = {mac_b[12], mac_b, 1'b0};
    previous_negate = 52'd0;
    for (int i = 0; i < 7; i++) begin
      one  = digits[2 * i + 1] ^ digits[2 * i];
      two  = (digits[2 * i + 2] && !digits[2 * i + 1] && !digits[2 * i])
          || (!digits[2 * i + 2] && digits[2 * i + 1] && digits[2 * i]);
      booth_negate[i] = digits[2 * i + 2];
      if (one)
        magnitude = 25'(mac_a);
      else if (two)
        magnitude = {mac_a, 1'b0};
      else
        magnitude = 25'd0;
      booth_row[i]    = (52'(magnitude ^ {!booth_negate[i], {24{booth_negate[i]}}}) << (2 * i))
                      | previous_negate;
      previous_negate = 52'(booth_negate[i]) << (2 * i);
    end
    booth_row[7] = BOOTH_CORRECTION | 52'(booth_negate[6]) << 12;
  end

  function automatic logic [103:0] compress(input logic [51:0] x, input logic [51:0] y,
                                            input logic [51:0] z);
    return {x ^ y ^ z, (x[50:0] & y[50:0]) | (x[50:0] & z[50:0]) | (y[50:0] & z[50:0]), 1'b0};
  endfunction

  // four carry-save levels, eight rows to two
  always_comb begin
    logic [51:0] sum1;
    logic [51:0] carry1;
    logic [51:0] sum2;
    logic [51:0] carry2;
    logic [51:0] sum3;
    logic [51:0] carry3;
    logic [51:0] sum4;
    logic [51:0] carry4;
    logic [51:0] sum5;
    logic [51:0] carry5;

    {sum1, carry1}         = compress(booth_row[0], booth_row[1], booth_row[2]);
    {sum2, carry2}         = compress(booth_row[3], booth_row[4], booth_row[5]);
    {sum3, carry3}         = compress(sum1, carry1, sum2);
    {sum4, carry4}         = compress(carry2, booth_row[6], booth_row[7]);
    {sum5, carry5}         = compress(sum3, carry3, sum4);
    {tree_sum, tree_carry} = compress(sum5, carry5, carry4);
  end

  // partial product sum and carry
  always_ff @(posedge datapath_clk) begin
    product_sum_low <= tree_sum[35:0];
    product_carry   <= tree_carry;
    stage2_fine     <= mac_shift[0];
    stage2_coarse   <= coarse_code(mac_shift[5:1]);
    stage2_negate   <= mac_negate;
    stage2_clear    <= mac_clear;
  end

  assign product_sum = {16'hFFFF, product_sum_low};

  // The program shifts a term by 0, 1, 12, 16, 18 or 20, and the high half
  // of a MAC adds 12. The shift is coded as a bit of 1 and a choice of six
  // coarse steps, because a barrel shifter for each of the two vectors costs
  // about twice as much.
  function automatic logic [2:0] coarse_code(input logic [4:0] half_shift);
    case (half_shift)
      5'd6:    return 3'd1;
      5'd8:    return 3'd2;
      5'd9:    return 3'd3;
      5'd10:   return 3'd4;
      5'd12:   return 3'd5;
      default: return 3'd0;
    endcase
  endfunction

  function automatic logic [51:0] term_shift(input logic [51:0] value, input logic fine,
                                             input logic [2:0] coarse);
    logic [51:0] shifted_fine;
    shifted_fine = fine ? value << 1 : value;
    case (coarse)
      3'd1:    return shifted_fine << 12;
      3'd2:    return shifted_fine << 16;
      3'd3:    return shifted_fine << 18;
      3'd4:    return shifted_fine << 20;
      3'd5:    return shifted_fine << 24;
      default: return shifted_fine;
    endcase
  endfunction

  assert property (@(posedge clk) disable iff (checks_off)
    !stage1_valid || mac_shift == 6'd0 || mac_shift == 6'd1
    || {mac_shift[5:1], 1'b0} == 6'd12 || mac_shift == 6'd16 || mac_shift == 6'd18
    || mac_shift == 6'd20 || mac_shift == 6'd24);

  // shifted terms, inverted for a subtraction
  always_ff @(posedge datapath_clk) begin
    term0         <= term_shift(product_sum, stage2_fine, stage2_coarse) ^ {52{stage2_negate}};
    term1         <= term_shift(product_carry, stage2_fine, stage2_coarse) ^ {52{stage2_negate}};
    stage3_negate <= stage2_negate;
    stage3_clear  <= stage2_clear;
  end

  // Two carry-save levels. The free low bit of each carry vector takes the
  // +1 that completes a two's complement negation.
  function automatic logic [51:0] majority(input logic [50:0] x, input logic [50:0] y,
                                           input logic [50:0] z, input logic low);
    return {(x & y) | (x & z) | (y & z), low};
  endfunction

  assign sum_in      = stage3_clear ? 52'd0 : save_sum;
  assign carry_in    = stage3_clear ? 52'd0 : save_carry;
  assign first_sum   = sum_in ^ carry_in ^ term0;
  assign first_carry = majority(sum_in[50:0], carry_in[50:0], term0[50:0], stage3_negate);
  assign next_sum    = first_sum ^ first_carry ^ term1;
  assign next_carry  = majority(first_sum[50:0], first_carry[50:0], term1[50:0], stage3_negate);

  // The carry of the low half enters bit 0 of a one-wider add, so the high
  // half is one adder and not two.
  assign resolve_high = {save_sum[51:26], 1'b1} + {save_carry[51:26], resolve_low[26]};

  // The low half is resolved in the same cycle, the high half in the next.
  always_ff @(posedge datapath_clk) begin
    if (stage3_valid) begin
      save_sum    <= next_sum;
      save_carry  <= next_carry;
      resolve_low <= 27'(next_sum[25:0]) + 27'(next_carry[25:0]);
    end
    if (resolve == HIGH_HALF && !stage3_valid)
      acc <= {resolve_high[26:1], resolve_low[25:0]};
  end

  // --------------------------------------------------------------------------
  // Block sum register
  // --------------------------------------------------------------------------

  logic [47:0] block_data;

  always_ff @(posedge datapath_clk)
    block_data <= blk_sum_data;

  // --------------------------------------------------------------------------
  // Shifts and saturation
  // --------------------------------------------------------------------------

  function automatic logic [23:0] saturate24(input logic signed [51:0] value);
    if (value > 52'sd8388607)
      return 24'h7FFFFF;
    if (value < -52'sd8388608)
      return 24'h800000;
    return value[23:0];
  endfunction

  function automatic logic [47:0] saturate48(input logic signed [51:0] value);
    if (value > 52'sh7FFF_FFFF_FFFF)
      return 48'h7FFF_FFFF_FFFF;
    if (value < -52'sh8000_0000_0000)
      return 48'h8000_0000_0000;
    return value[47:0];
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [23:0] value);
    if (value > 24'sd32767)
      return 16'h7FFF;
    if (value < -24'sd32768)
      return 16'h8000;
    return value[15:0];
  endfunction

  // Highest bit that differs from the sign, plus one. The search halves the
  // field at each step, since a priority loop over 51 bits synthesizes to a
  // 51-stage chain that missed the cycle (run R20).
  function automatic logic [5:0] bit_length(input logic [51:0] value);
    logic [63:0] differs;
    logic [5:0]  top;
    differs = {13'd0, value[50:0] ^ {51{value[51]}}};

    top[5] = |differs[63:32];
    if (top[5]) differs[31:0] = differs[63:32];
    top[4] = |differs[31:16];
    if (top[4]) differs[15:0] = differs[31:16];
    top[3] = |differs[15:8];
    if (top[3]) differs[7:0] = differs[15:8];
    top[2] = |differs[7:4];
    if (top[2]) differs[3:0] = differs[7:4];
    top[1] = |differs[3:2];
    if (top[1]) differs[1:0] = differs[3:2];
    top[0] = differs[1];

    return (|differs[1:0]) ? top + 6'd1 : 6'd0;
  endfunction

  // One right shifter serves LD, WR and MRG, and its input feeds NRM. Its
  // result is registered and saturated in the next cycle.
  logic [5:0]         sh0;
  logic [5:0]         sh1;
  logic signed [47:0] source;
  logic [3:0]         cfg_shift;
  logic               from_acc;
  logic signed [51:0] shift_in;
  logic [7:0]         shift_sum;
  logic [7:0]         shift_amount;
  logic [5:0]         amount_held;
  logic               saturate_held;
  logic signed [51:0] shifted;
  logic signed [51:0] shifted_held;
  logic [5:0]         norm_length;
  logic [5:0]         norm_shift;

  assign source = ins.f[F_BIN] ? bin_rdata : block_data;

  always_comb begin
    case (ins.b[1:0])
      CFG_GAIN:  cfg_shift = {1'b0, gain_shift};
      CFG_LOAD:  cfg_shift = loading_shift;
      CFG_FLOOR: cfg_shift = floor_shift;
      default:   cfg_shift = 4'd0;
    endcase
  end

  assign from_acc = ins.op == OP_WR || ins.op == OP_MRG || (ins.op == OP_NRM && ins.f[F_ACC]);
  assign shift_in = from_acc ? acc : 52'(source);

  assign shift_sum = 8'(ins.imm) + (ins.f[F_SH0] ? 8'(sh0) : 8'd0)
                   + (ins.f[F_SH1] ? 8'(sh1) : 8'd0)
                   + ((ins.op == OP_LD) ? 8'(cfg_shift) : 8'd0);

  always_comb begin
    shift_amount = shift_sum;
    if (ins.op == OP_MRG && ins.f[F_SH0])
      shift_amount = (ins.imm > sh0) ? 8'(ins.imm - sh0) : 8'd0;
    if (ins.op == OP_NRM)
      shift_amount = 8'd0;
  end

  // The amount is registered, because the configuration shifts, the adder
  // and the 52-bit shifter do not fit one cycle. An instruction therefore
  // takes its shifted operand no earlier than its second cycle (settled).
  always_ff @(posedge datapath_clk) begin
    amount_held   <= shift_amount[5:0];
    saturate_held <= shift_amount > 8'd51;
  end

  assign shifted = saturate_held ? $signed({52{shift_in[51]}}) : shift_in >>> amount_held;

  // The shifter inputs hold while an instruction waits, except a bin read,
  // which is used in the cycle after it arrives. So the result register
  // loads in every cycle.
  always_ff @(posedge datapath_clk)
    shifted_held <= shifted;

  // NRM passes its source through the shifter unshifted and measures the
  // registered copy. The bit length is a 51-stage priority chain, so it is
  // registered too and NRM ends two cycles after its operand.
  always_ff @(posedge datapath_clk)
    norm_length <= bit_length(shifted_held);

  assign norm_shift = (norm_length > ins.imm) ? norm_length - ins.imm : 6'd0;

  // --------------------------------------------------------------------------
  // Divider
  // --------------------------------------------------------------------------

  // Restoring division, one quotient bit a cycle. The first partial
  // remainder decides on a quotient of 2^24 or more, and a quotient of 2^23
  // or more saturates. The quotient bits enter the low dividend register as
  // its bits leave it.
  localparam logic [2:0] D_IDLE    = 3'd0;
  localparam logic [2:0] D_PREPARE = 3'd1;
  localparam logic [2:0] D_CHECK   = 3'd2;
  localparam logic [2:0] D_STEP    = 3'd3;
  localparam logic [2:0] D_SIGN    = 3'd4;
  localparam logic [2:0] D_DONE    = 3'd5;

  logic [2:0]         div_state;
  logic [4:0]         div_count;
  logic signed [23:0] div_a;
  logic [5:0]         div_shift;
  logic signed [23:0] divisor;
  logic [23:0]        dividend_magnitude;
  logic [47:0]        dividend;
  logic [23:0]        div_remainder;
  logic [23:0]        div_low;
  logic               div_negative;
  logic [23:0]        div_result;
  logic               div_done;
  logic [24:0]        trial;
  // A kept difference is below the divisor, so its bit 24 is zero.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        difference;
  /* verilator lint_on UNUSEDSIGNAL */

  assign div_done           = div_state == D_DONE;
  assign dividend_magnitude = div_a[23] ? 24'(-div_a) : div_a;

  // The program divides with a shift of 12, 18, 20 or 24 only.
  always_comb begin
    case (div_shift)
      6'd12:   dividend = 48'(dividend_magnitude) << 12;
      6'd18:   dividend = 48'(dividend_magnitude) << 18;
      6'd20:   dividend = 48'(dividend_magnitude) << 20;
      default: dividend = 48'(dividend_magnitude) << 24;
    endcase
  end

  assert property (@(posedge clk) disable iff (checks_off)
    div_state != D_PREPARE || div_shift == 6'd12 || div_shift == 6'd18
    || div_shift == 6'd20 || div_shift == 6'd24);

  assign trial      = {div_remainder, div_low[23]};
  assign difference = 26'(trial) - 26'(divisor);

  always_ff @(posedge datapath_clk) begin
    case (div_state)
      D_IDLE: begin
        div_a     <= operand_a;
        divisor   <= operand_b;
        div_shift <= ins.imm;
      end
      D_PREPARE: begin
        div_remainder <= dividend[47:24];
        div_low       <= dividend[23:0];
        div_negative  <= div_a[23];
      end
      D_STEP: begin
        div_low       <= {div_low[22:0], !difference[25]};
        div_remainder <= difference[25] ? trial[23:0] : difference[23:0];
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      div_state  <= D_IDLE;
      div_count  <= 5'd0;
      div_result <= 24'd0;
    end else begin
      case (div_state)
        D_IDLE: begin
          if (phase == S_RUN && ins.op == OP_DIV)
            div_state <= D_PREPARE;
        end
        D_PREPARE: begin
          div_state <= D_CHECK;
        end
        D_CHECK: begin
          if (divisor[23] || divisor == 24'd0) begin
            div_result <= 24'd0;
            div_state  <= D_DONE;
          end else if (div_remainder >= 24'(divisor)) begin
            div_result <= div_negative ? 24'h800001 : 24'h7FFFFF;
            div_state  <= D_DONE;
          end else begin
            div_count <= 5'd23;
            div_state <= D_STEP;
          end
        end
        D_STEP: begin
          div_count <= div_count - 5'd1;
          if (div_count == 5'd0)
            div_state <= D_SIGN;
        end
        D_SIGN: begin
          if (div_low[23])
            div_result <= div_negative ? 24'h800001 : 24'h7FFFFF;
          else
            div_result <= div_negative ? -div_low : div_low;
          div_state <= D_DONE;
        end
        default: begin
          div_state <= D_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Set write
  // --------------------------------------------------------------------------

  // Groups of the entry write, each over set words 0 to 4 where it has them.
  // A word to write is prepared in three cycles: the target pair is read and
  // saturated, the rounded step toward it is formed, then the word. The old
  // set is copied to words 5 to 9 and marked in force before words 0 to 4
  // change, so a reset at any point leaves one whole set in force.
  localparam logic [2:0] W_VERSION = 3'd0;
  localparam logic [2:0] W_TARGET  = 3'd1;
  localparam logic [2:0] W_COPY    = 3'd2;
  localparam logic [2:0] W_MARK    = 3'd3;
  localparam logic [2:0] W_SMOOTH  = 3'd4;
  localparam logic [2:0] W_VALID   = 3'd5;

  logic [2:0]  write_group;
  logic [2:0]  set_word;
  logic        word_read;
  logic [1:0]  prepare;
  logic [31:0] table_word;
  logic [31:0] target_word;
  logic [17:0] step_i;
  logic [17:0] step_q;
  logic [31:0] write_word;
  logic [7:0]  current_version;
  logic        current_valid;
  logic        current_marked;
  logic        write_last;
  logic        single_word;

  logic signed [17:0] rounding;

  assign rounding = (smoothing_shift == 3'd0) ? 18'sd0 : 18'sd1 <<< (smoothing_shift - 3'd1);

  // The step is shifted in its own stage, so the word stage holds only the
  // add and the saturation.
  function automatic logic [17:0] step_toward(input logic signed [15:0] current,
                                              input logic signed [15:0] target,
                                              input logic signed [17:0] round,
                                              input logic [2:0] shift);
    logic signed [17:0] step;
    step = 18'(target) - 18'(current) + round;
    return step >>> shift;
  endfunction

  function automatic logic [15:0] smoothed(input logic signed [15:0] current,
                                           input logic signed [17:0] step);
    return saturate16(24'(18'(current) + step));
  endfunction

  assign write_last  = set_word == 3'd4;
  assign single_word = write_group == W_MARK || write_group == W_VALID;

  // The three stages load in every cycle. Their inputs hold from the read
  // of a word to its write, so each settles before it is used.
  always_ff @(posedge datapath_clk) begin
    target_word <= {saturate16(operand_b), saturate16(operand_a)};
    step_i      <= step_toward(table_word[15:0], target_word[15:0], rounding, smoothing_shift);
    step_q      <= step_toward(table_word[31:16], target_word[31:16], rounding, smoothing_shift);
    case (write_group)
      W_COPY:   write_word <= table_word;
      W_SMOOTH: write_word <= {smoothed(table_word[31:16], step_q),
                               smoothed(table_word[15:0], step_i)};
      W_TARGET: write_word <= target_word;
      W_MARK:   write_word <= {SIGNATURE, 8'd1, current_version};
      default:  write_word <= {SIGNATURE, 8'd0, current_version + 8'd1};
    endcase
  end

  // --------------------------------------------------------------------------
  // Table port
  // --------------------------------------------------------------------------

  logic       table_access;
  logic       table_write;
  logic [3:0] table_address;

  always_comb begin
    table_access  = 1'b0;
    table_write   = 1'b0;
    table_address = 4'd15;
    if (phase == S_RUN && ins.op == OP_VER) begin
      table_access = 1'b1;
    end else if (phase == S_RUN && ins.op == OP_TRD && !zero_set) begin
      table_access  = 1'b1;
      table_address = 4'(ins.w) + (previous_set ? 4'd5 : 4'd0);
    end else if (phase == S_WRITE) begin
      case (write_group)
        W_VERSION: begin
          table_access = 1'b1;
          table_write  = 1'b0;
        end
        W_COPY, W_SMOOTH: begin
          table_access = !word_read || prepare == 2'd3;
          table_write  = word_read;
        end
        default: begin
          table_access = prepare == 2'd3;
          table_write  = 1'b1;
        end
      endcase
      case (write_group)
        W_TARGET: table_address = 4'd10 + 4'(set_word);
        W_COPY:   table_address = 4'(set_word) + ((word_read || current_marked) ? 4'd5 : 4'd0);
        W_SMOOTH: table_address = 4'(set_word) + (word_read ? 4'd0 : 4'd5);
        default:  table_address = 4'd15;
      endcase
    end
  end

  assign eng_req   = table_access && !table_wait && !table_data;
  assign eng_we    = table_write;
  assign eng_addr  = {chain, state, table_address};
  assign eng_wdata = write_word;
  assign eng_lock  = (phase == S_RUN && (ins.op == OP_VER || (ins.op == OP_TRD && !zero_set)))
                  || phase == S_WRITE;

  // --------------------------------------------------------------------------
  // Bin port
  // --------------------------------------------------------------------------

  logic       merge_from_block;
  logic       block_source;
  logic       bin_source;
  logic       operand_ready;
  logic [1:0] blk_version_match;
  logic       table_marked;

  // Block version against the table: [1] set in force, [0] previous set.
  // With bit 8 of word 15 set, the set before the one in force is gone.
  assign table_marked      = eng_rdata[8];
  assign blk_version_match = {block_version == eng_rdata[7:0],
                              block_version == eng_rdata[7:0] - 8'd1 && !table_marked};

  assign merge_from_block = ins.f[F_BLOCK];

  assign bin_sel     = ins.w;
  assign bin_merge   = ins.op == OP_MRG;
  assign bin_replace = ins.f[F_REPLACE];
  assign bin_value   = merge_from_block ? block_data : saturate48(shifted_held);
  assign blk_sum_sel = ins.w;
  assign state_index = {chain, state};

  // The block sum of the select is registered here, so it is used in the
  // second cycle of the instruction. A merge of one waits for it the same way.
  assign block_source = (ins.op == OP_LD && !ins.f[F_BIN])
                     || (ins.op == OP_NRM && !ins.f[F_BIN] && !ins.f[F_ACC])
                     || ins.op == OP_QR0
                     || (ins.op == OP_MRG && merge_from_block);
  assign bin_source   = (ins.op == OP_LD || ins.op == OP_NRM) && ins.f[F_BIN] && !ins.f[F_ACC];

  always_comb begin
    case (ins.op)
      OP_LD:   operand_ready = ins.f[F_BIN] ? bin_ack : block_ready;
      OP_NRM:  operand_ready = ins.f[F_ACC] ? acc_ready : (ins.f[F_BIN] ? bin_ack : block_ready);
      OP_MRG:  operand_ready = merge_from_block ? block_ready : acc_ready;
      default: operand_ready = acc_ready;
    endcase
  end

  assign bin_req = phase == S_RUN
                && ((bin_source && !staged) || (ins.op == OP_MRG && (merge_from_block ? block_ready : staged)));

  // --------------------------------------------------------------------------
  // Execute
  // --------------------------------------------------------------------------

  always_comb begin
    advance   = 1'b0;
    fail      = 1'b0;
    fail_code = RESULT_WRITTEN;
    rf_write  = 1'b0;
    rf_data   = 24'd0;
    if (phase == S_RUN) begin
      case (ins.op)
        OP_MAC: begin
          advance = high_half;
        end
        OP_LD, OP_WR: begin
          advance  = staged;
          rf_write = staged;
          rf_data  = saturate24(shifted_held);
        end
        OP_CHK: begin
          advance   = acc_ready;
          fail      = acc_ready && acc[51];
          fail_code = ins.imm[2:0];
        end
        OP_NRM: begin
          advance = measured;
        end
        OP_QR0: begin
          advance   = block_ready;
          fail      = block_ready && (block_data[47]
                   || (block_data[46:32] == 15'd0 && block_data[31:0] < r0_minimum));
          fail_code = RESULT_NO_TX;
        end
        OP_DIV: begin
          advance  = div_done;
          rf_write = div_done;
          rf_data  = div_result;
        end
        OP_MRG: begin
          advance = bin_accept;
        end
        OP_VER: begin
          advance   = checked;
          fail      = checked && version_fail;
          fail_code = RESULT_VERSION;
        end
        OP_TRD: begin
          advance  = zero_set || table_data;
          rf_write = advance;
          if (zero_set)
            rf_data = 24'd0;
          else if (ins.f[F_UPPER])
            rf_data = 24'($signed(eng_rdata[31:16]));
          else
            rf_data = 24'($signed(eng_rdata[15:0]));
        end
        default: begin
          advance = 1'b1;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase           <= S_IDLE;
      pc              <= 10'd0;
      ins             <= '0;
      read_index_a    <= 5'd0;
      read_index_b    <= 5'd0;
      synced          <= 1'b0;
      chain           <= 1'b0;
      state           <= 4'd0;
      block_version   <= 8'd0;
      version         <= 8'd0;
      zero_set        <= 1'b0;
      previous_set    <= 1'b0;
      code            <= RESULT_WRITTEN;
      block_ready     <= 1'b0;
      table_wait      <= 1'b0;
      table_data      <= 1'b0;
      staged          <= 1'b0;
      measured        <= 1'b0;
      checked         <= 1'b0;
      version_fail    <= 1'b0;
      settled         <= 1'b0;
      sh0             <= 6'd0;
      sh1             <= 6'd0;
      write_group     <= W_VERSION;
      set_word        <= 3'd0;
      word_read       <= 1'b0;
      prepare         <= 2'd0;
      table_word      <= 32'd0;
      current_version <= 8'd0;
      current_valid   <= 1'b0;
      current_marked  <= 1'b0;
    end else begin
      case (phase)
        S_IDLE: begin
          if (start) begin
            phase         <= S_RUN;
            ins           <= next_ins;
            read_index_a  <= next_ins.a;
            read_index_b  <= next_ins.b;
            pc            <= 10'd1;
            synced        <= 1'b0;
            chain         <= blk_chain;
            state         <= blk_state;
            block_version <= blk_version;
            zero_set      <= 1'b0;
            previous_set  <= 1'b0;
            block_ready   <= 1'b0;
            table_wait    <= 1'b0;
            table_data    <= 1'b0;
            staged        <= 1'b0;
            measured      <= 1'b0;
            checked       <= 1'b0;
            settled       <= 1'b0;
          end
        end

        S_RUN: begin
          // operand waits
          settled <= 1'b1;
          if (block_source)
            block_ready <= 1'b1;
          if (eng_req && eng_gnt)
            table_wait <= 1'b1;
          if (table_wait) begin
            table_wait <= 1'b0;
            table_data <= 1'b1;
          end
          if ((ins.op == OP_LD || ins.op == OP_WR || ins.op == OP_NRM
               || (ins.op == OP_MRG && !merge_from_block))
              && operand_ready && settled)
            staged <= 1'b1;
          if (ins.op == OP_NRM && staged)
            measured <= 1'b1;

          // The version check is registered and acted on in the next cycle,
          // because taken leaves the unit and steers the reader at once.
          if (ins.op == OP_VER && table_data && !checked) begin
            version      <= (eng_rdata[31:16] == SIGNATURE) ? eng_rdata[7:0] : 8'd0;
            zero_set     <= eng_rdata[31:16] != SIGNATURE;
            previous_set <= table_marked || !blk_version_match[1];
            version_fail <= eng_rdata[31:16] == SIGNATURE && blk_version_match == 2'b00;
            checked      <= 1'b1;
          end
          if (ins.op == OP_NRM && advance) begin
            if (ins.d[0])
              sh1 <= norm_shift;
            else
              sh0 <= norm_shift;
          end
          if (ins.op == OP_SYNC)
            synced <= 1'b1;

          if (fail) begin
            phase <= S_REPORT;
            code  <= fail_code;
          end else if (ins.op == OP_END) begin
            phase       <= S_WRITE;
            write_group <= W_VERSION;
            read_index_a <= target_register(4'd0);
            read_index_b <= target_register(4'd1);
            set_word    <= 3'd0;
            word_read   <= 1'b0;
            prepare     <= 2'd0;
            table_data  <= 1'b0;
          end else if (advance) begin
            ins          <= next_ins;
            read_index_a <= next_ins.a;
            read_index_b <= next_ins.b;
            pc          <= pc + 10'd1;
            block_ready <= 1'b0;
            table_wait  <= 1'b0;
            table_data  <= 1'b0;
            staged      <= 1'b0;
            measured    <= 1'b0;
            checked     <= 1'b0;
            settled     <= 1'b0;
          end
        end

        // Each word is read (version, copy and smooth groups), prepared and
        // written. word_read marks that the read of the word is done.
        S_WRITE: begin
          if (eng_req && eng_gnt && !table_write)
            table_wait <= 1'b1;
          if (table_wait) begin
            table_wait <= 1'b0;
            table_data <= 1'b1;
          end
          if (table_data) begin
            table_data <= 1'b0;
            if (write_group == W_VERSION) begin
              current_version <= (eng_rdata[31:16] == SIGNATURE) ? eng_rdata[7:0] : 8'd0;
              current_valid   <= eng_rdata[31:16] == SIGNATURE;
              current_marked  <= eng_rdata[31:16] == SIGNATURE && eng_rdata[8];
              write_group     <= W_TARGET;
            end else begin
              table_word <= current_valid ? eng_rdata : 32'd0;
              word_read  <= 1'b1;
            end
          end
          if ((word_read || write_group == W_TARGET || single_word) && prepare != 2'd3)
            prepare <= prepare + 2'd1;
          if (eng_req && eng_gnt && table_write) begin
            word_read <= 1'b0;
            prepare   <= 2'd0;
            set_word  <= (write_last || single_word) ? 3'd0 : set_word + 3'd1;
            read_index_a <= target_register((write_last || single_word) ? 4'd0 : {set_word + 3'd1, 1'b0});
            read_index_b <= target_register((write_last || single_word) ? 4'd1 : {set_word + 3'd1, 1'b1});
            if (write_last || single_word)
              write_group <= write_group + 3'd1;
            if (write_group == W_VALID) begin
              phase   <= S_REPORT;
              code    <= RESULT_WRITTEN;
              version <= current_version + 8'd1;
            end
          end
        end

        S_REPORT: begin
          phase <= S_IDLE;
        end

        default: begin
          phase <= S_IDLE;
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Handshakes and results
  // --------------------------------------------------------------------------

  assign taken   = phase == S_RUN && !synced && (ins.op == OP_SYNC || fail);
  assign merging = phase == S_RUN && !synced;
  assign busy    = phase != S_IDLE;

  assign res_valid   = phase == S_REPORT;
  assign res_code    = code;
  assign res_chain   = chain;
  assign res_state   = state;
  assign res_version = version;

endmodule
