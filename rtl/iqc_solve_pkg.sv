// ============================================================================
// iqc_solve_pkg.sv    Solver configuration, instruction set and program
// ============================================================================

package iqc_solve_pkg;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  // SOLVE_CFG0 to SOLVE_CFG7, registers 16'h014 to 16'h01B. The value is
  // kept flat, word i in bits [32 i + 31:32 i], because Icarus does not take
  // packed array parameters.
  localparam logic [255:0] SOLVE_CFG_RESET = {
    32'h0000_0000,  // 7 unused
    32'h0000_0000,  // 6 unused
    32'h0000_0001,  // 5 [2:0] smoothing shift
    32'h0000_0003,  // 4 [3:0] forgetting shift, 12 at most
    32'h0000_0006,  // 3 [3:0] pivot floor shift
    32'h0000_000A,  // 2 [3:0] diagonal loading shift
    32'h0000_0005,  // 1 [2:0] loopback gain shift
    32'h0002_0000   // 0 minimum R_0 of a block
  };

  localparam int FORGET_MAX = 12;

  // solver registers used by the program
  localparam int REGISTERS = 31;

  // --------------------------------------------------------------------------
  // Block results
  // --------------------------------------------------------------------------

  localparam logic [2:0] RESULT_WRITTEN = 3'd0;
  localparam logic [2:0] RESULT_VERSION = 3'd1;
  localparam logic [2:0] RESULT_NO_TX   = 3'd3;

  localparam logic [15:0] SIGNATURE = 16'hC0EF;

  // --------------------------------------------------------------------------
  // Instruction set
  // --------------------------------------------------------------------------

  typedef enum logic [3:0] {
    OP_NOP  = 4'd0,
    OP_NRM  = 4'd1,
    OP_LD   = 4'd2,
    OP_MAC  = 4'd3,
    OP_ADD  = 4'd4,
    OP_WR   = 4'd5,
    OP_DIV  = 4'd6,
    OP_CHK  = 4'd7,
    OP_MRG  = 4'd8,
    OP_SYNC = 4'd9,
    OP_END  = 4'd10,
    OP_VER  = 4'd11,
    OP_TRD  = 4'd12,
    OP_QR0  = 4'd13
  } opcode_t;

  typedef struct packed {
    opcode_t    op;
    logic [4:0] d;
    logic [4:0] a;
    logic [4:0] b;
    logic [4:0] w;
    logic [5:0] imm;
    logic [3:0] f;
  } instruction_t;

  // Flag bits, by operation
  localparam int F_CLEAR   = 0;   // MAC, ADD
  localparam int F_NEGATE  = 1;   // MAC, ADD
  localparam int F_BIN     = 0;   // NRM, LD
  localparam int F_ACC     = 1;   // NRM
  localparam int F_SH0     = 2;   // LD, WR, MRG
  localparam int F_SH1     = 3;   // LD, WR
  localparam int F_BLOCK   = 0;   // MRG
  localparam int F_REPLACE = 1;   // MRG
  localparam int F_UPPER   = 0;   // TRD

  // LD shift taken from the configuration, in field b
  localparam logic [1:0] CFG_GAIN  = 2'd1;
  localparam logic [1:0] CFG_LOAD  = 2'd2;
  localparam logic [1:0] CFG_FLOOR = 2'd3;

  // Registers that hold the target set at OP_END: taps 0..3 (I, Q), DC (I, Q)
  function automatic logic [4:0] target_register(input logic [3:0] index);
    case (index)
      4'd0:    return 5'd6;
      4'd1:    return 5'd9;
      4'd2:    return 5'd10;
      4'd3:    return 5'd11;
      4'd4:    return 5'd12;
      4'd5:    return 5'd13;
      4'd6:    return 5'd14;
      4'd7:    return 5'd15;
      4'd8:    return 5'd7;
      4'd9:    return 5'd8;
      default: return 5'd0;
    endcase
  endfunction

  // --------------------------------------------------------------------------
  // Program
  // --------------------------------------------------------------------------

  // The rows are the assembled program of the reference model, which the
  // unit test compares with them.
  localparam int PROGRAM_LENGTH = 557;

  function automatic instruction_t program_word(input logic [9:0] pc);
    case (pc)
      10'd0  : return 34'h2C0000000;  // VER 
      10'd1  : return 34'h300000000;  // TRD  d0 w0 f0
      10'd2  : return 34'h302000001;  // TRD  d1 w0 f1
      10'd3  : return 34'h304000400;  // TRD  d2 w1 f0
      10'd4  : return 34'h306000401;  // TRD  d3 w1 f1
      10'd5  : return 34'h308000800;  // TRD  d4 w2 f0
      10'd6  : return 34'h30A000801;  // TRD  d5 w2 f1
      10'd7  : return 34'h30C000C00;  // TRD  d6 w3 f0
      10'd8  : return 34'h30E000C01;  // TRD  d7 w3 f1
      10'd9  : return 34'h310001000;  // TRD  d8 w4 f0
      10'd10 : return 34'h312001001;  // TRD  d9 w4 f1
      10'd11 : return 34'h340000000;  // QR0 
      10'd12 : return 34'h040000150;  // NRM  d0 w0 i21 f0
      10'd13 : return 34'h094000004;  // LD   d10 b0 w0 i0 f4
      10'd14 : return 34'h096005C04;  // LD   d11 b0 w23 i0 f4
      10'd15 : return 34'h098006004;  // LD   d12 b0 w24 i0 f4
      10'd16 : return 34'h09A008004;  // LD   d13 b1 w0 i0 f4
      10'd17 : return 34'h0C0B58001;  // MAC  a11 b11 i0 f1
      10'd18 : return 34'h0C0C60000;  // MAC  a12 b12 i0 f0
      10'd19 : return 34'h0C0D68002;  // MAC  a13 b13 i0 f2
      10'd20 : return 34'h1C0000040;  // CHK  i4
      10'd21 : return 34'h09C000404;  // LD   d14 b0 w1 i0 f4
      10'd22 : return 34'h09E000804;  // LD   d15 b0 w2 i0 f4
      10'd23 : return 34'h09A018004;  // LD   d13 b3 w0 i0 f4
      10'd24 : return 34'h0C0A50001;  // MAC  a10 b10 i0 f1
      10'd25 : return 34'h0C0A68002;  // MAC  a10 b13 i0 f2
      10'd26 : return 34'h0C0E70002;  // MAC  a14 b14 i0 f2
      10'd27 : return 34'h0C0F78002;  // MAC  a15 b15 i0 f2
      10'd28 : return 34'h1C0000050;  // CHK  i5
      10'd29 : return 34'h0C0B58001;  // MAC  a11 b11 i0 f1
      10'd30 : return 34'h0C0C60000;  // MAC  a12 b12 i0 f0
      10'd31 : return 34'h042000172;  // NRM  d1 w0 i23 f2
      10'd32 : return 34'h15A000008;  // WR   d13 i0 f8
      10'd33 : return 34'h1A0A68180;  // DIV  d16 a10 b13 i24
      10'd34 : return 34'h0C0B80001;  // MAC  a11 b16 i0 f1
      10'd35 : return 34'h162000088;  // WR   d17 i8 f8
      10'd36 : return 34'h0C0C80003;  // MAC  a12 b16 i0 f3
      10'd37 : return 34'h164000088;  // WR   d18 i8 f8
      10'd38 : return 34'h200000001;  // MRG  w0 i0 f1
      10'd39 : return 34'h200000401;  // MRG  w1 i0 f1
      10'd40 : return 34'h200000801;  // MRG  w2 i0 f1
      10'd41 : return 34'h200000C01;  // MRG  w3 i0 f1
      10'd42 : return 34'h200001001;  // MRG  w4 i0 f1
      10'd43 : return 34'h200001401;  // MRG  w5 i0 f1
      10'd44 : return 34'h200001801;  // MRG  w6 i0 f1
      10'd45 : return 34'h200001C01;  // MRG  w7 i0 f1
      10'd46 : return 34'h200002001;  // MRG  w8 i0 f1
      10'd47 : return 34'h200002401;  // MRG  w9 i0 f1
      10'd48 : return 34'h200002801;  // MRG  w10 i0 f1
      10'd49 : return 34'h200002C01;  // MRG  w11 i0 f1
      10'd50 : return 34'h200003001;  // MRG  w12 i0 f1
      10'd51 : return 34'h200003401;  // MRG  w13 i0 f1
      10'd52 : return 34'h200003801;  // MRG  w14 i0 f1
      10'd53 : return 34'h096000C04;  // LD   d11 b0 w3 i0 f4
      10'd54 : return 34'h098001004;  // LD   d12 b0 w4 i0 f4
      10'd55 : return 34'h09A001404;  // LD   d13 b0 w5 i0 f4
      10'd56 : return 34'h0A0001804;  // LD   d16 b0 w6 i0 f4
      10'd57 : return 34'h0A6006404;  // LD   d19 b0 w25 i0 f4
      10'd58 : return 34'h0A8006804;  // LD   d20 b0 w26 i0 f4
      10'd59 : return 34'h0AA003C04;  // LD   d21 b0 w15 i0 f4
      10'd60 : return 34'h0AC004004;  // LD   d22 b0 w16 i0 f4
      10'd61 : return 34'h0AE001C04;  // LD   d23 b0 w7 i0 f4
      10'd62 : return 34'h0B0002004;  // LD   d24 b0 w8 i0 f4
      10'd63 : return 34'h0C11A8001;  // MAC  a17 b21 i0 f1
      10'd64 : return 34'h0C12B0002;  // MAC  a18 b22 i0 f2
      10'd65 : return 34'h101700102;  // ADD  a23 i16 f2
      10'd66 : return 34'h0C0A00012;  // MAC  a10 b0 i1 f2
      10'd67 : return 34'h0C0E10012;  // MAC  a14 b2 i1 f2
      10'd68 : return 34'h0C0F18010;  // MAC  a15 b3 i1 f0
      10'd69 : return 34'h0C0B20012;  // MAC  a11 b4 i1 f2
      10'd70 : return 34'h0C0C28010;  // MAC  a12 b5 i1 f0
      10'd71 : return 34'h0C0D30012;  // MAC  a13 b6 i1 f2
      10'd72 : return 34'h0C1038010;  // MAC  a16 b7 i1 f0
      10'd73 : return 34'h0C13400C2;  // MAC  a19 b8 i12 f2
      10'd74 : return 34'h0C14480C0;  // MAC  a20 b9 i12 f0
      10'd75 : return 34'h200003D04;  // MRG  w15 i16 f4
      10'd76 : return 34'h0C11B0001;  // MAC  a17 b22 i0 f1
      10'd77 : return 34'h0C12A8000;  // MAC  a18 b21 i0 f0
      10'd78 : return 34'h101800102;  // ADD  a24 i16 f2
      10'd79 : return 34'h0C0A08012;  // MAC  a10 b1 i1 f2
      10'd80 : return 34'h0C0E18012;  // MAC  a14 b3 i1 f2
      10'd81 : return 34'h0C0F10012;  // MAC  a15 b2 i1 f2
      10'd82 : return 34'h0C0B28012;  // MAC  a11 b5 i1 f2
      10'd83 : return 34'h0C0C20012;  // MAC  a12 b4 i1 f2
      10'd84 : return 34'h0C0D38012;  // MAC  a13 b7 i1 f2
      10'd85 : return 34'h0C1030012;  // MAC  a16 b6 i1 f2
      10'd86 : return 34'h0C13480C2;  // MAC  a19 b9 i12 f2
      10'd87 : return 34'h0C14400C2;  // MAC  a20 b8 i12 f2
      10'd88 : return 34'h200004104;  // MRG  w16 i16 f4
      10'd89 : return 34'h0AA004404;  // LD   d21 b0 w17 i0 f4
      10'd90 : return 34'h0AC004804;  // LD   d22 b0 w18 i0 f4
      10'd91 : return 34'h0AE002404;  // LD   d23 b0 w9 i0 f4
      10'd92 : return 34'h0B0002804;  // LD   d24 b0 w10 i0 f4
      10'd93 : return 34'h0C11A8001;  // MAC  a17 b21 i0 f1
      10'd94 : return 34'h0C12B0002;  // MAC  a18 b22 i0 f2
      10'd95 : return 34'h101700102;  // ADD  a23 i16 f2
      10'd96 : return 34'h0C0E00012;  // MAC  a14 b0 i1 f2
      10'd97 : return 34'h0C0F08012;  // MAC  a15 b1 i1 f2
      10'd98 : return 34'h0C0A10012;  // MAC  a10 b2 i1 f2
      10'd99 : return 34'h0C0E20012;  // MAC  a14 b4 i1 f2
      10'd100: return 34'h0C0F28010;  // MAC  a15 b5 i1 f0
      10'd101: return 34'h0C0B30012;  // MAC  a11 b6 i1 f2
      10'd102: return 34'h0C0C38010;  // MAC  a12 b7 i1 f0
      10'd103: return 34'h0C13400C2;  // MAC  a19 b8 i12 f2
      10'd104: return 34'h0C14480C0;  // MAC  a20 b9 i12 f0
      10'd105: return 34'h200004504;  // MRG  w17 i16 f4
      10'd106: return 34'h0C11B0001;  // MAC  a17 b22 i0 f1
      10'd107: return 34'h0C12A8000;  // MAC  a18 b21 i0 f0
      10'd108: return 34'h101800102;  // ADD  a24 i16 f2
      10'd109: return 34'h0C0E08012;  // MAC  a14 b1 i1 f2
      10'd110: return 34'h0C0F00010;  // MAC  a15 b0 i1 f0
      10'd111: return 34'h0C0A18012;  // MAC  a10 b3 i1 f2
      10'd112: return 34'h0C0E28012;  // MAC  a14 b5 i1 f2
      10'd113: return 34'h0C0F20012;  // MAC  a15 b4 i1 f2
      10'd114: return 34'h0C0B38012;  // MAC  a11 b7 i1 f2
      10'd115: return 34'h0C0C30012;  // MAC  a12 b6 i1 f2
      10'd116: return 34'h0C13480C2;  // MAC  a19 b9 i12 f2
      10'd117: return 34'h0C14400C2;  // MAC  a20 b8 i12 f2
      10'd118: return 34'h200004904;  // MRG  w18 i16 f4
      10'd119: return 34'h0AA004C04;  // LD   d21 b0 w19 i0 f4
      10'd120: return 34'h0AC005004;  // LD   d22 b0 w20 i0 f4
      10'd121: return 34'h0AE002C04;  // LD   d23 b0 w11 i0 f4
      10'd122: return 34'h0B0003004;  // LD   d24 b0 w12 i0 f4
      10'd123: return 34'h0C11A8001;  // MAC  a17 b21 i0 f1
      10'd124: return 34'h0C12B0002;  // MAC  a18 b22 i0 f2
      10'd125: return 34'h101700102;  // ADD  a23 i16 f2
      10'd126: return 34'h0C0B00012;  // MAC  a11 b0 i1 f2
      10'd127: return 34'h0C0C08012;  // MAC  a12 b1 i1 f2
      10'd128: return 34'h0C0E10012;  // MAC  a14 b2 i1 f2
      10'd129: return 34'h0C0F18012;  // MAC  a15 b3 i1 f2
      10'd130: return 34'h0C0A20012;  // MAC  a10 b4 i1 f2
      10'd131: return 34'h0C0E30012;  // MAC  a14 b6 i1 f2
      10'd132: return 34'h0C0F38010;  // MAC  a15 b7 i1 f0
      10'd133: return 34'h0C13400C2;  // MAC  a19 b8 i12 f2
      10'd134: return 34'h0C14480C0;  // MAC  a20 b9 i12 f0
      10'd135: return 34'h200004D04;  // MRG  w19 i16 f4
      10'd136: return 34'h0C11B0001;  // MAC  a17 b22 i0 f1
      10'd137: return 34'h0C12A8000;  // MAC  a18 b21 i0 f0
      10'd138: return 34'h101800102;  // ADD  a24 i16 f2
      10'd139: return 34'h0C0B08012;  // MAC  a11 b1 i1 f2
      10'd140: return 34'h0C0C00010;  // MAC  a12 b0 i1 f0
      10'd141: return 34'h0C0E18012;  // MAC  a14 b3 i1 f2
      10'd142: return 34'h0C0F10010;  // MAC  a15 b2 i1 f0
      10'd143: return 34'h0C0A28012;  // MAC  a10 b5 i1 f2
      10'd144: return 34'h0C0E38012;  // MAC  a14 b7 i1 f2
      10'd145: return 34'h0C0F30012;  // MAC  a15 b6 i1 f2
      10'd146: return 34'h0C13480C2;  // MAC  a19 b9 i12 f2
      10'd147: return 34'h0C14400C2;  // MAC  a20 b8 i12 f2
      10'd148: return 34'h200005104;  // MRG  w20 i16 f4
      10'd149: return 34'h0AA005404;  // LD   d21 b0 w21 i0 f4
      10'd150: return 34'h0AC005804;  // LD   d22 b0 w22 i0 f4
      10'd151: return 34'h0AE003404;  // LD   d23 b0 w13 i0 f4
      10'd152: return 34'h0B0003804;  // LD   d24 b0 w14 i0 f4
      10'd153: return 34'h0C11A8001;  // MAC  a17 b21 i0 f1
      10'd154: return 34'h0C12B0002;  // MAC  a18 b22 i0 f2
      10'd155: return 34'h101700102;  // ADD  a23 i16 f2
      10'd156: return 34'h0C0D00012;  // MAC  a13 b0 i1 f2
      10'd157: return 34'h0C1008012;  // MAC  a16 b1 i1 f2
      10'd158: return 34'h0C0B10012;  // MAC  a11 b2 i1 f2
      10'd159: return 34'h0C0C18012;  // MAC  a12 b3 i1 f2
      10'd160: return 34'h0C0E20012;  // MAC  a14 b4 i1 f2
      10'd161: return 34'h0C0F28012;  // MAC  a15 b5 i1 f2
      10'd162: return 34'h0C0A30012;  // MAC  a10 b6 i1 f2
      10'd163: return 34'h0C13400C2;  // MAC  a19 b8 i12 f2
      10'd164: return 34'h0C14480C0;  // MAC  a20 b9 i12 f0
      10'd165: return 34'h200005504;  // MRG  w21 i16 f4
      10'd166: return 34'h0C11B0001;  // MAC  a17 b22 i0 f1
      10'd167: return 34'h0C12A8000;  // MAC  a18 b21 i0 f0
      10'd168: return 34'h101800102;  // ADD  a24 i16 f2
      10'd169: return 34'h0C0D08012;  // MAC  a13 b1 i1 f2
      10'd170: return 34'h0C1000010;  // MAC  a16 b0 i1 f0
      10'd171: return 34'h0C0B18012;  // MAC  a11 b3 i1 f2
      10'd172: return 34'h0C0C10010;  // MAC  a12 b2 i1 f0
      10'd173: return 34'h0C0E28012;  // MAC  a14 b5 i1 f2
      10'd174: return 34'h0C0F20010;  // MAC  a15 b4 i1 f0
      10'd175: return 34'h0C0A38012;  // MAC  a10 b7 i1 f2
      10'd176: return 34'h0C13480C2;  // MAC  a19 b9 i12 f2
      10'd177: return 34'h0C14400C2;  // MAC  a20 b8 i12 f2
      10'd178: return 34'h200005904;  // MRG  w22 i16 f4
      10'd179: return 34'h200005C03;  // MRG  w23 i0 f3
      10'd180: return 34'h200006003;  // MRG  w24 i0 f3
      10'd181: return 34'h094006400;  // LD   d10 b0 w25 i0 f0
      10'd182: return 34'h096006800;  // LD   d11 b0 w26 i0 f0
      10'd183: return 34'h098006C00;  // LD   d12 b0 w27 i0 f0
      10'd184: return 34'h09A007000;  // LD   d13 b0 w28 i0 f0
      10'd185: return 34'h09C007400;  // LD   d14 b0 w29 i0 f0
      10'd186: return 34'h0C1160001;  // MAC  a17 b12 i0 f1
      10'd187: return 34'h0C1268002;  // MAC  a18 b13 i0 f2
      10'd188: return 34'h100A00102;  // ADD  a10 i16 f2
      10'd189: return 34'h0C0A00012;  // MAC  a10 b0 i1 f2
      10'd190: return 34'h0C0B08012;  // MAC  a11 b1 i1 f2
      10'd191: return 34'h0C0A10012;  // MAC  a10 b2 i1 f2
      10'd192: return 34'h0C0B18012;  // MAC  a11 b3 i1 f2
      10'd193: return 34'h0C0A20012;  // MAC  a10 b4 i1 f2
      10'd194: return 34'h0C0B28012;  // MAC  a11 b5 i1 f2
      10'd195: return 34'h0C0A30012;  // MAC  a10 b6 i1 f2
      10'd196: return 34'h0C0B38012;  // MAC  a11 b7 i1 f2
      10'd197: return 34'h0C0E400C2;  // MAC  a14 b8 i12 f2
      10'd198: return 34'h200006CC0;  // MRG  w27 i12 f0
      10'd199: return 34'h0C1168001;  // MAC  a17 b13 i0 f1
      10'd200: return 34'h0C1260000;  // MAC  a18 b12 i0 f0
      10'd201: return 34'h100B00102;  // ADD  a11 i16 f2
      10'd202: return 34'h0C0A08012;  // MAC  a10 b1 i1 f2
      10'd203: return 34'h0C0B00010;  // MAC  a11 b0 i1 f0
      10'd204: return 34'h0C0A18012;  // MAC  a10 b3 i1 f2
      10'd205: return 34'h0C0B10010;  // MAC  a11 b2 i1 f0
      10'd206: return 34'h0C0A28012;  // MAC  a10 b5 i1 f2
      10'd207: return 34'h0C0B20010;  // MAC  a11 b4 i1 f0
      10'd208: return 34'h0C0A38012;  // MAC  a10 b7 i1 f2
      10'd209: return 34'h0C0B30010;  // MAC  a11 b6 i1 f0
      10'd210: return 34'h0C0E480C2;  // MAC  a14 b9 i12 f2
      10'd211: return 34'h2000070C0;  // MRG  w28 i12 f0
      10'd212: return 34'h200006401;  // MRG  w25 i0 f1
      10'd213: return 34'h200006801;  // MRG  w26 i0 f1
      10'd214: return 34'h200007401;  // MRG  w29 i0 f1
      10'd215: return 34'h240000000;  // SYNC
      10'd216: return 34'h040000151;  // NRM  d0 w0 i21 f1
      10'd217: return 34'h0420074C1;  // NRM  d1 w29 i12 f1
      10'd218: return 34'h080007409;  // LD   d0 b0 w29 i0 f9
      10'd219: return 34'h082006409;  // LD   d1 b0 w25 i0 f9
      10'd220: return 34'h084006809;  // LD   d2 b0 w26 i0 f9
      10'd221: return 34'h1861000C0;  // DIV  d3 a1 b0 i12
      10'd222: return 34'h1882000C0;  // DIV  d4 a2 b0 i12
      10'd223: return 34'h08A006C49;  // LD   d5 b0 w27 i4 f9
      10'd224: return 34'h08C007049;  // LD   d6 b0 w28 i4 f9
      10'd225: return 34'h18E5000C0;  // DIV  d7 a5 b0 i12
      10'd226: return 34'h1906000C0;  // DIV  d8 a6 b0 i12
      10'd227: return 34'h082006405;  // LD   d1 b0 w25 i0 f5
      10'd228: return 34'h084006805;  // LD   d2 b0 w26 i0 f5
      10'd229: return 34'h0C0118001;  // MAC  a1 b3 i0 f1
      10'd230: return 34'h0C0220000;  // MAC  a2 b4 i0 f0
      10'd231: return 34'h1400000C0;  // WR   d0 i12 f0
      10'd232: return 34'h08A003C05;  // LD   d5 b0 w15 i0 f5
      10'd233: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd234: return 34'h0C0138002;  // MAC  a1 b7 i0 f2
      10'd235: return 34'h0C0240000;  // MAC  a2 b8 i0 f0
      10'd236: return 34'h14C0000C0;  // WR   d6 i12 f0
      10'd237: return 34'h08A004005;  // LD   d5 b0 w16 i0 f5
      10'd238: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd239: return 34'h0C0140002;  // MAC  a1 b8 i0 f2
      10'd240: return 34'h0C0238002;  // MAC  a2 b7 i0 f2
      10'd241: return 34'h1520000C0;  // WR   d9 i12 f0
      10'd242: return 34'h08A004405;  // LD   d5 b0 w17 i0 f5
      10'd243: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd244: return 34'h0C0138002;  // MAC  a1 b7 i0 f2
      10'd245: return 34'h0C0240000;  // MAC  a2 b8 i0 f0
      10'd246: return 34'h1540000C0;  // WR   d10 i12 f0
      10'd247: return 34'h08A004805;  // LD   d5 b0 w18 i0 f5
      10'd248: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd249: return 34'h0C0140002;  // MAC  a1 b8 i0 f2
      10'd250: return 34'h0C0238002;  // MAC  a2 b7 i0 f2
      10'd251: return 34'h1560000C0;  // WR   d11 i12 f0
      10'd252: return 34'h08A004C05;  // LD   d5 b0 w19 i0 f5
      10'd253: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd254: return 34'h0C0138002;  // MAC  a1 b7 i0 f2
      10'd255: return 34'h0C0240000;  // MAC  a2 b8 i0 f0
      10'd256: return 34'h1580000C0;  // WR   d12 i12 f0
      10'd257: return 34'h08A005005;  // LD   d5 b0 w20 i0 f5
      10'd258: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd259: return 34'h0C0140002;  // MAC  a1 b8 i0 f2
      10'd260: return 34'h0C0238002;  // MAC  a2 b7 i0 f2
      10'd261: return 34'h15A0000C0;  // WR   d13 i12 f0
      10'd262: return 34'h08A005405;  // LD   d5 b0 w21 i0 f5
      10'd263: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd264: return 34'h0C0138002;  // MAC  a1 b7 i0 f2
      10'd265: return 34'h0C0240000;  // MAC  a2 b8 i0 f0
      10'd266: return 34'h15C0000C0;  // WR   d14 i12 f0
      10'd267: return 34'h08A005805;  // LD   d5 b0 w22 i0 f5
      10'd268: return 34'h1005000C1;  // ADD  a5 i12 f1
      10'd269: return 34'h0C0140002;  // MAC  a1 b8 i0 f2
      10'd270: return 34'h0C0238002;  // MAC  a2 b7 i0 f2
      10'd271: return 34'h15E0000C0;  // WR   d15 i12 f0
      10'd272: return 34'h082018005;  // LD   d1 b3 w0 i0 f5
      10'd273: return 34'h08A010005;  // LD   d5 b2 w0 i0 f5
      10'd274: return 34'h100500001;  // ADD  a5 i0 f1
      10'd275: return 34'h08A000005;  // LD   d5 b0 w0 i0 f5
      10'd276: return 34'h100500000;  // ADD  a5 i0 f0
      10'd277: return 34'h100000002;  // ADD  a0 i0 f2
      10'd278: return 34'h144000000;  // WR   d2 i0 f0
      10'd279: return 34'h160000000;  // WR   d16 i0 f0
      10'd280: return 34'h162000000;  // WR   d17 i0 f0
      10'd281: return 34'h164000000;  // WR   d18 i0 f0
      10'd282: return 34'h08A000405;  // LD   d5 b0 w1 i0 f5
      10'd283: return 34'h100500001;  // ADD  a5 i0 f1
      10'd284: return 34'h100000002;  // ADD  a0 i0 f2
      10'd285: return 34'h166000000;  // WR   d19 i0 f0
      10'd286: return 34'h08A000805;  // LD   d5 b0 w2 i0 f5
      10'd287: return 34'h100500003;  // ADD  a5 i0 f3
      10'd288: return 34'h168000000;  // WR   d20 i0 f0
      10'd289: return 34'h08A000C05;  // LD   d5 b0 w3 i0 f5
      10'd290: return 34'h100500001;  // ADD  a5 i0 f1
      10'd291: return 34'h100000002;  // ADD  a0 i0 f2
      10'd292: return 34'h16A000000;  // WR   d21 i0 f0
      10'd293: return 34'h08A001005;  // LD   d5 b0 w4 i0 f5
      10'd294: return 34'h100500003;  // ADD  a5 i0 f3
      10'd295: return 34'h16C000000;  // WR   d22 i0 f0
      10'd296: return 34'h08A000405;  // LD   d5 b0 w1 i0 f5
      10'd297: return 34'h100500001;  // ADD  a5 i0 f1
      10'd298: return 34'h100000002;  // ADD  a0 i0 f2
      10'd299: return 34'h16E000000;  // WR   d23 i0 f0
      10'd300: return 34'h08A000805;  // LD   d5 b0 w2 i0 f5
      10'd301: return 34'h100500003;  // ADD  a5 i0 f3
      10'd302: return 34'h170000000;  // WR   d24 i0 f0
      10'd303: return 34'h08A001405;  // LD   d5 b0 w5 i0 f5
      10'd304: return 34'h100500001;  // ADD  a5 i0 f1
      10'd305: return 34'h100000002;  // ADD  a0 i0 f2
      10'd306: return 34'h172000000;  // WR   d25 i0 f0
      10'd307: return 34'h08A001805;  // LD   d5 b0 w6 i0 f5
      10'd308: return 34'h100500003;  // ADD  a5 i0 f3
      10'd309: return 34'h174000000;  // WR   d26 i0 f0
      10'd310: return 34'h08A000C05;  // LD   d5 b0 w3 i0 f5
      10'd311: return 34'h100500001;  // ADD  a5 i0 f1
      10'd312: return 34'h100000002;  // ADD  a0 i0 f2
      10'd313: return 34'h176000000;  // WR   d27 i0 f0
      10'd314: return 34'h08A001005;  // LD   d5 b0 w4 i0 f5
      10'd315: return 34'h100500003;  // ADD  a5 i0 f3
      10'd316: return 34'h178000000;  // WR   d28 i0 f0
      10'd317: return 34'h08A000405;  // LD   d5 b0 w1 i0 f5
      10'd318: return 34'h100500001;  // ADD  a5 i0 f1
      10'd319: return 34'h100000002;  // ADD  a0 i0 f2
      10'd320: return 34'h17A000000;  // WR   d29 i0 f0
      10'd321: return 34'h08A000805;  // LD   d5 b0 w2 i0 f5
      10'd322: return 34'h100500003;  // ADD  a5 i0 f3
      10'd323: return 34'h17C000000;  // WR   d30 i0 f0
      10'd324: return 34'h100200001;  // ADD  a2 i0 f1
      10'd325: return 34'h100100002;  // ADD  a1 i0 f2
      10'd326: return 34'h1C0000050;  // CHK  i5
      10'd327: return 34'h181910120;  // DIV  d0 a25 b2 i18
      10'd328: return 34'h18BA10120;  // DIV  d5 a26 b2 i18
      10'd329: return 34'h101B00121;  // ADD  a27 i18 f1
      10'd330: return 34'h0C0098002;  // MAC  a0 b19 i0 f2
      10'd331: return 34'h0C05A0002;  // MAC  a5 b20 i0 f2
      10'd332: return 34'h176000120;  // WR   d27 i18 f0
      10'd333: return 34'h101C00121;  // ADD  a28 i18 f1
      10'd334: return 34'h0C0598002;  // MAC  a5 b19 i0 f2
      10'd335: return 34'h0C00A0000;  // MAC  a0 b20 i0 f0
      10'd336: return 34'h178000120;  // WR   d28 i18 f0
      10'd337: return 34'h101D00121;  // ADD  a29 i18 f1
      10'd338: return 34'h0C00A8002;  // MAC  a0 b21 i0 f2
      10'd339: return 34'h0C05B0002;  // MAC  a5 b22 i0 f2
      10'd340: return 34'h17A000120;  // WR   d29 i18 f0
      10'd341: return 34'h101E00121;  // ADD  a30 i18 f1
      10'd342: return 34'h0C05A8002;  // MAC  a5 b21 i0 f2
      10'd343: return 34'h0C00B0000;  // MAC  a0 b22 i0 f0
      10'd344: return 34'h17C000120;  // WR   d30 i18 f0
      10'd345: return 34'h101200121;  // ADD  a18 i18 f1
      10'd346: return 34'h0C00C8002;  // MAC  a0 b25 i0 f2
      10'd347: return 34'h0C05D0002;  // MAC  a5 b26 i0 f2
      10'd348: return 34'h164000120;  // WR   d18 i18 f0
      10'd349: return 34'h100E00121;  // ADD  a14 i18 f1
      10'd350: return 34'h0C0030002;  // MAC  a0 b6 i0 f2
      10'd351: return 34'h0C0548000;  // MAC  a5 b9 i0 f0
      10'd352: return 34'h15C000120;  // WR   d14 i18 f0
      10'd353: return 34'h100F00121;  // ADD  a15 i18 f1
      10'd354: return 34'h0C0048002;  // MAC  a0 b9 i0 f2
      10'd355: return 34'h0C0530002;  // MAC  a5 b6 i0 f2
      10'd356: return 34'h15E000120;  // WR   d15 i18 f0
      10'd357: return 34'h100000001;  // ADD  a0 i0 f1
      10'd358: return 34'h172000000;  // WR   d25 i0 f0
      10'd359: return 34'h100500001;  // ADD  a5 i0 f1
      10'd360: return 34'h174000000;  // WR   d26 i0 f0
      10'd361: return 34'h181510120;  // DIV  d0 a21 b2 i18
      10'd362: return 34'h18B610120;  // DIV  d5 a22 b2 i18
      10'd363: return 34'h101700121;  // ADD  a23 i18 f1
      10'd364: return 34'h0C0098002;  // MAC  a0 b19 i0 f2
      10'd365: return 34'h0C05A0002;  // MAC  a5 b20 i0 f2
      10'd366: return 34'h16E000120;  // WR   d23 i18 f0
      10'd367: return 34'h101800121;  // ADD  a24 i18 f1
      10'd368: return 34'h0C0598002;  // MAC  a5 b19 i0 f2
      10'd369: return 34'h0C00A0000;  // MAC  a0 b20 i0 f0
      10'd370: return 34'h170000120;  // WR   d24 i18 f0
      10'd371: return 34'h101100121;  // ADD  a17 i18 f1
      10'd372: return 34'h0C00A8002;  // MAC  a0 b21 i0 f2
      10'd373: return 34'h0C05B0002;  // MAC  a5 b22 i0 f2
      10'd374: return 34'h162000120;  // WR   d17 i18 f0
      10'd375: return 34'h100C00121;  // ADD  a12 i18 f1
      10'd376: return 34'h0C0030002;  // MAC  a0 b6 i0 f2
      10'd377: return 34'h0C0548000;  // MAC  a5 b9 i0 f0
      10'd378: return 34'h158000120;  // WR   d12 i18 f0
      10'd379: return 34'h100D00121;  // ADD  a13 i18 f1
      10'd380: return 34'h0C0048002;  // MAC  a0 b9 i0 f2
      10'd381: return 34'h0C0530002;  // MAC  a5 b6 i0 f2
      10'd382: return 34'h15A000120;  // WR   d13 i18 f0
      10'd383: return 34'h100000001;  // ADD  a0 i0 f1
      10'd384: return 34'h16A000000;  // WR   d21 i0 f0
      10'd385: return 34'h100500001;  // ADD  a5 i0 f1
      10'd386: return 34'h16C000000;  // WR   d22 i0 f0
      10'd387: return 34'h181310120;  // DIV  d0 a19 b2 i18
      10'd388: return 34'h18B410120;  // DIV  d5 a20 b2 i18
      10'd389: return 34'h101000121;  // ADD  a16 i18 f1
      10'd390: return 34'h0C0098002;  // MAC  a0 b19 i0 f2
      10'd391: return 34'h0C05A0002;  // MAC  a5 b20 i0 f2
      10'd392: return 34'h160000120;  // WR   d16 i18 f0
      10'd393: return 34'h100A00121;  // ADD  a10 i18 f1
      10'd394: return 34'h0C0030002;  // MAC  a0 b6 i0 f2
      10'd395: return 34'h0C0548000;  // MAC  a5 b9 i0 f0
      10'd396: return 34'h154000120;  // WR   d10 i18 f0
      10'd397: return 34'h100B00121;  // ADD  a11 i18 f1
      10'd398: return 34'h0C0048002;  // MAC  a0 b9 i0 f2
      10'd399: return 34'h0C0530002;  // MAC  a5 b6 i0 f2
      10'd400: return 34'h156000120;  // WR   d11 i18 f0
      10'd401: return 34'h100000001;  // ADD  a0 i0 f1
      10'd402: return 34'h166000000;  // WR   d19 i0 f0
      10'd403: return 34'h100500001;  // ADD  a5 i0 f1
      10'd404: return 34'h168000000;  // WR   d20 i0 f0
      10'd405: return 34'h101000001;  // ADD  a16 i0 f1
      10'd406: return 34'h100100002;  // ADD  a1 i0 f2
      10'd407: return 34'h1C0000050;  // CHK  i5
      10'd408: return 34'h181B80120;  // DIV  d0 a27 b16 i18
      10'd409: return 34'h18BC80120;  // DIV  d5 a28 b16 i18
      10'd410: return 34'h101D00121;  // ADD  a29 i18 f1
      10'd411: return 34'h0C00B8002;  // MAC  a0 b23 i0 f2
      10'd412: return 34'h0C05C0002;  // MAC  a5 b24 i0 f2
      10'd413: return 34'h17A000120;  // WR   d29 i18 f0
      10'd414: return 34'h101E00121;  // ADD  a30 i18 f1
      10'd415: return 34'h0C05B8002;  // MAC  a5 b23 i0 f2
      10'd416: return 34'h0C00C0000;  // MAC  a0 b24 i0 f0
      10'd417: return 34'h17C000120;  // WR   d30 i18 f0
      10'd418: return 34'h101200121;  // ADD  a18 i18 f1
      10'd419: return 34'h0C00D8002;  // MAC  a0 b27 i0 f2
      10'd420: return 34'h0C05E0002;  // MAC  a5 b28 i0 f2
      10'd421: return 34'h164000120;  // WR   d18 i18 f0
      10'd422: return 34'h100E00121;  // ADD  a14 i18 f1
      10'd423: return 34'h0C0050002;  // MAC  a0 b10 i0 f2
      10'd424: return 34'h0C0558000;  // MAC  a5 b11 i0 f0
      10'd425: return 34'h15C000120;  // WR   d14 i18 f0
      10'd426: return 34'h100F00121;  // ADD  a15 i18 f1
      10'd427: return 34'h0C0058002;  // MAC  a0 b11 i0 f2
      10'd428: return 34'h0C0550002;  // MAC  a5 b10 i0 f2
      10'd429: return 34'h15E000120;  // WR   d15 i18 f0
      10'd430: return 34'h100000001;  // ADD  a0 i0 f1
      10'd431: return 34'h176000000;  // WR   d27 i0 f0
      10'd432: return 34'h100500001;  // ADD  a5 i0 f1
      10'd433: return 34'h178000000;  // WR   d28 i0 f0
      10'd434: return 34'h181780120;  // DIV  d0 a23 b16 i18
      10'd435: return 34'h18B880120;  // DIV  d5 a24 b16 i18
      10'd436: return 34'h101100121;  // ADD  a17 i18 f1
      10'd437: return 34'h0C00B8002;  // MAC  a0 b23 i0 f2
      10'd438: return 34'h0C05C0002;  // MAC  a5 b24 i0 f2
      10'd439: return 34'h162000120;  // WR   d17 i18 f0
      10'd440: return 34'h100C00121;  // ADD  a12 i18 f1
      10'd441: return 34'h0C0050002;  // MAC  a0 b10 i0 f2
      10'd442: return 34'h0C0558000;  // MAC  a5 b11 i0 f0
      10'd443: return 34'h158000120;  // WR   d12 i18 f0
      10'd444: return 34'h100D00121;  // ADD  a13 i18 f1
      10'd445: return 34'h0C0058002;  // MAC  a0 b11 i0 f2
      10'd446: return 34'h0C0550002;  // MAC  a5 b10 i0 f2
      10'd447: return 34'h15A000120;  // WR   d13 i18 f0
      10'd448: return 34'h100000001;  // ADD  a0 i0 f1
      10'd449: return 34'h16E000000;  // WR   d23 i0 f0
      10'd450: return 34'h100500001;  // ADD  a5 i0 f1
      10'd451: return 34'h170000000;  // WR   d24 i0 f0
      10'd452: return 34'h101100001;  // ADD  a17 i0 f1
      10'd453: return 34'h100100002;  // ADD  a1 i0 f2
      10'd454: return 34'h1C0000050;  // CHK  i5
      10'd455: return 34'h181D88120;  // DIV  d0 a29 b17 i18
      10'd456: return 34'h18BE88120;  // DIV  d5 a30 b17 i18
      10'd457: return 34'h101200121;  // ADD  a18 i18 f1
      10'd458: return 34'h0C00E8002;  // MAC  a0 b29 i0 f2
      10'd459: return 34'h0C05F0002;  // MAC  a5 b30 i0 f2
      10'd460: return 34'h164000120;  // WR   d18 i18 f0
      10'd461: return 34'h100E00121;  // ADD  a14 i18 f1
      10'd462: return 34'h0C0060002;  // MAC  a0 b12 i0 f2
      10'd463: return 34'h0C0568000;  // MAC  a5 b13 i0 f0
      10'd464: return 34'h15C000120;  // WR   d14 i18 f0
      10'd465: return 34'h100F00121;  // ADD  a15 i18 f1
      10'd466: return 34'h0C0068002;  // MAC  a0 b13 i0 f2
      10'd467: return 34'h0C0560002;  // MAC  a5 b12 i0 f2
      10'd468: return 34'h15E000120;  // WR   d15 i18 f0
      10'd469: return 34'h100000001;  // ADD  a0 i0 f1
      10'd470: return 34'h17A000000;  // WR   d29 i0 f0
      10'd471: return 34'h100500001;  // ADD  a5 i0 f1
      10'd472: return 34'h17C000000;  // WR   d30 i0 f0
      10'd473: return 34'h101200001;  // ADD  a18 i0 f1
      10'd474: return 34'h100100002;  // ADD  a1 i0 f2
      10'd475: return 34'h1C0000050;  // CHK  i5
      10'd476: return 34'h19CE90140;  // DIV  d14 a14 b18 i20
      10'd477: return 34'h19EF90140;  // DIV  d15 a15 b18 i20
      10'd478: return 34'h198C88140;  // DIV  d12 a12 b17 i20
      10'd479: return 34'h19AD88140;  // DIV  d13 a13 b17 i20
      10'd480: return 34'h100C00121;  // ADD  a12 i18 f1
      10'd481: return 34'h0C1D70002;  // MAC  a29 b14 i0 f2
      10'd482: return 34'h0C1E78002;  // MAC  a30 b15 i0 f2
      10'd483: return 34'h158000120;  // WR   d12 i18 f0
      10'd484: return 34'h100D00121;  // ADD  a13 i18 f1
      10'd485: return 34'h0C1D78002;  // MAC  a29 b15 i0 f2
      10'd486: return 34'h0C1E70000;  // MAC  a30 b14 i0 f0
      10'd487: return 34'h15A000120;  // WR   d13 i18 f0
      10'd488: return 34'h194A80140;  // DIV  d10 a10 b16 i20
      10'd489: return 34'h196B80140;  // DIV  d11 a11 b16 i20
      10'd490: return 34'h100A00121;  // ADD  a10 i18 f1
      10'd491: return 34'h0C1760002;  // MAC  a23 b12 i0 f2
      10'd492: return 34'h0C1868002;  // MAC  a24 b13 i0 f2
      10'd493: return 34'h0C1B70002;  // MAC  a27 b14 i0 f2
      10'd494: return 34'h0C1C78002;  // MAC  a28 b15 i0 f2
      10'd495: return 34'h154000120;  // WR   d10 i18 f0
      10'd496: return 34'h100B00121;  // ADD  a11 i18 f1
      10'd497: return 34'h0C1768002;  // MAC  a23 b13 i0 f2
      10'd498: return 34'h0C1860000;  // MAC  a24 b12 i0 f0
      10'd499: return 34'h0C1B78002;  // MAC  a27 b15 i0 f2
      10'd500: return 34'h0C1C70000;  // MAC  a28 b14 i0 f0
      10'd501: return 34'h156000120;  // WR   d11 i18 f0
      10'd502: return 34'h18C610140;  // DIV  d6 a6 b2 i20
      10'd503: return 34'h192910140;  // DIV  d9 a9 b2 i20
      10'd504: return 34'h100600121;  // ADD  a6 i18 f1
      10'd505: return 34'h0C1350002;  // MAC  a19 b10 i0 f2
      10'd506: return 34'h0C1458002;  // MAC  a20 b11 i0 f2
      10'd507: return 34'h0C1560002;  // MAC  a21 b12 i0 f2
      10'd508: return 34'h0C1668002;  // MAC  a22 b13 i0 f2
      10'd509: return 34'h0C1970002;  // MAC  a25 b14 i0 f2
      10'd510: return 34'h0C1A78002;  // MAC  a26 b15 i0 f2
      10'd511: return 34'h14C000120;  // WR   d6 i18 f0
      10'd512: return 34'h100900121;  // ADD  a9 i18 f1
      10'd513: return 34'h0C1358002;  // MAC  a19 b11 i0 f2
      10'd514: return 34'h0C1450000;  // MAC  a20 b10 i0 f0
      10'd515: return 34'h0C1568002;  // MAC  a21 b13 i0 f2
      10'd516: return 34'h0C1660000;  // MAC  a22 b12 i0 f0
      10'd517: return 34'h0C1978002;  // MAC  a25 b15 i0 f2
      10'd518: return 34'h0C1A70000;  // MAC  a26 b14 i0 f0
      10'd519: return 34'h152000120;  // WR   d9 i18 f0
      10'd520: return 34'h100700143;  // ADD  a7 i20 f3
      10'd521: return 34'h0C0330000;  // MAC  a3 b6 i0 f0
      10'd522: return 34'h0C0448000;  // MAC  a4 b9 i0 f0
      10'd523: return 34'h0C0350000;  // MAC  a3 b10 i0 f0
      10'd524: return 34'h0C0458000;  // MAC  a4 b11 i0 f0
      10'd525: return 34'h0C0360000;  // MAC  a3 b12 i0 f0
      10'd526: return 34'h0C0468000;  // MAC  a4 b13 i0 f0
      10'd527: return 34'h0C0370000;  // MAC  a3 b14 i0 f0
      10'd528: return 34'h0C0478000;  // MAC  a4 b15 i0 f0
      10'd529: return 34'h14E0001C0;  // WR   d7 i28 f0
      10'd530: return 34'h100800143;  // ADD  a8 i20 f3
      10'd531: return 34'h0C0348000;  // MAC  a3 b9 i0 f0
      10'd532: return 34'h0C0430002;  // MAC  a4 b6 i0 f2
      10'd533: return 34'h0C0358000;  // MAC  a3 b11 i0 f0
      10'd534: return 34'h0C0450002;  // MAC  a4 b10 i0 f2
      10'd535: return 34'h0C0368000;  // MAC  a3 b13 i0 f0
      10'd536: return 34'h0C0460002;  // MAC  a4 b12 i0 f2
      10'd537: return 34'h0C0378000;  // MAC  a3 b15 i0 f0
      10'd538: return 34'h0C0470002;  // MAC  a4 b14 i0 f2
      10'd539: return 34'h1500001C0;  // WR   d8 i28 f0
      10'd540: return 34'h100600003;  // ADD  a6 i0 f3
      10'd541: return 34'h14C000050;  // WR   d6 i5 f0
      10'd542: return 34'h100900003;  // ADD  a9 i0 f3
      10'd543: return 34'h152000050;  // WR   d9 i5 f0
      10'd544: return 34'h100A00003;  // ADD  a10 i0 f3
      10'd545: return 34'h154000050;  // WR   d10 i5 f0
      10'd546: return 34'h100B00003;  // ADD  a11 i0 f3
      10'd547: return 34'h156000050;  // WR   d11 i5 f0
      10'd548: return 34'h100C00003;  // ADD  a12 i0 f3
      10'd549: return 34'h158000050;  // WR   d12 i5 f0
      10'd550: return 34'h100D00003;  // ADD  a13 i0 f3
      10'd551: return 34'h15A000050;  // WR   d13 i5 f0
      10'd552: return 34'h100E00003;  // ADD  a14 i0 f3
      10'd553: return 34'h15C000050;  // WR   d14 i5 f0
      10'd554: return 34'h100F00003;  // ADD  a15 i0 f3
      10'd555: return 34'h15E000050;  // WR   d15 i5 f0
      10'd556: return 34'h280000000;  // END 
      default: return '0;
    endcase
  endfunction

endpackage
