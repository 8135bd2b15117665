package sru_pkg;

  // lane count and frame
  localparam int LANES = 4;
  localparam int FRAME_CYCLES = 192 / LANES;
  localparam int PASSES = (8 + LANES - 1) / LANES;
  localparam int BUSY_SLOTS = 7 + PASSES * (14 + LANES) + 1;

  // slot map
  localparam int W_START = 7;
  localparam int W_PASS_SLOTS = 7 + LANES;
  localparam int R_START = W_START + PASSES * W_PASS_SLOTS;
  localparam int CORR_START = W_START + W_PASS_SLOTS;

  // pipeline depths seen by the sequencer
  localparam int LANE_LATENCY = 4;
  localparam int REDUCER_LATENCY = 7;
  localparam int CORR_LATENCY = 2;

  // constant bank image
  localparam int SET_WORDS = 85;
  localparam int TABLE_WORD = 64;
  localparam int MB_WORD = 72;

  // widths
  localparam int RESIDUE_BITS = 28;
  localparam int SUM_BITS = 60;
  localparam int CORR_BITS = 55;

  localparam logic [31:0] ID_VALUE = {16'h5352, 4'h1, 4'(LANES), 8'(FRAME_CYCLES)};

  typedef struct packed {
    logic       bank;
    logic [1:0] set;
    logic [2:0] nq;
    logic [3:0] na;
  } selection_t;

  // reducer result destinations
  typedef enum logic [2:0] {
    DEST_NONE  = 3'd0,
    DEST_V     = 3'd1,
    DEST_Y     = 3'd2,
    DEST_R     = 3'd3,
    DEST_ALPHA = 3'd4,
    DEST_P     = 3'd5
  } dest_t;

  typedef struct packed {
    dest_t      dest;
    logic [2:0] index;
    logic       parity;
  } tag_t;

endpackage
