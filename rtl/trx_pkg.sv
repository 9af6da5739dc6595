package trx_pkg;

  // slice parameter word
  localparam int PARAM_QP_LSB       = 0;
  localparam int PARAM_INIT_IDC_LSB = 6;
  localparam int PARAM_FIRST_MB_LSB = 8;
  localparam int PARAM_NUM_REF_LSB  = 21;
  localparam int PARAM_WIDTH_LSB    = 26;
  localparam int PARAM_SIZE_LSB     = 33;
  localparam int PARAM_T8X8_BIT     = 46;

  // parser to decoder token kinds
  localparam logic [1:0] SLICE_PARAMS = 2'd0;
  localparam logic [1:0] SLICE_BYTE   = 2'd1;
  localparam logic [1:0] SLICE_END    = 2'd2;

  // side queue item kinds
  localparam logic [1:0] SIDE_RAW    = 2'd0;
  localparam logic [1:0] SIDE_FIGURE = 2'd1;
  localparam logic [1:0] SIDE_HEADER = 2'd2;
  localparam logic [1:0] SIDE_SLICE  = 2'd3;

  // syntax buffer record kinds, in bits [31:28]
  localparam logic [3:0] REC_SLICE_LO  = 4'd1;
  localparam logic [3:0] REC_SLICE_HI  = 4'd2;
  localparam logic [3:0] REC_SLICE_END = 4'd3;
  localparam logic [3:0] REC_MB_HEAD   = 4'd4;
  localparam logic [3:0] REC_SUB_MB    = 4'd5;
  localparam logic [3:0] REC_REF       = 4'd6;
  localparam logic [3:0] REC_MV        = 4'd7;
  localparam logic [3:0] REC_QP        = 4'd8;
  localparam logic [3:0] REC_INTRA     = 4'd9;
  localparam logic [3:0] REC_BLOCK     = 4'd10;
  localparam logic [3:0] REC_COEF      = 4'd11;

  // macroblock types in P slices, intra types offset by 5
  localparam logic [4:0] MB_P_L0_16X16 = 5'd0;
  localparam logic [4:0] MB_P_L0_16X8  = 5'd1;
  localparam logic [4:0] MB_P_L0_8X16  = 5'd2;
  localparam logic [4:0] MB_P_8X8      = 5'd3;
  localparam logic [4:0] MB_I_NXN      = 5'd5;
  localparam logic [4:0] MB_I_PCM      = 5'd30;

  // register addresses
  localparam logic [7:0] REG_ID        = 8'h00;
  localparam logic [7:0] REG_CONTROL   = 8'h04;
  localparam logic [7:0] REG_THRESHOLD = 8'h08;
  localparam logic [7:0] REG_STATUS    = 8'h0C;
  localparam logic [7:0] REG_INT_EN    = 8'h10;
  localparam logic [7:0] REG_PICTURES  = 8'h14;
  localparam logic [7:0] REG_SLICES    = 8'h18;
  localparam logic [7:0] REG_SKIPPED   = 8'h1C;
  localparam logic [31:0] CHIP_ID      = 32'h434F_5431;

  // context memory
  localparam int CONTEXTS = 460;

endpackage
