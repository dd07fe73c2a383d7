// =============================================================================
// dfm_pkg.sv : shared parameters and bus layouts
// =============================================================================

package dfm_pkg;

  // ---------------------------------------------------------------------------
  // Array sizing
  // ---------------------------------------------------------------------------
  localparam int TILES             = 8;
  localparam int PP_PER_TILE       = 5;
  localparam int ROWS              = 35;
  localparam int HEAD_ROWS         = (ROWS > TILES * PP_PER_TILE) ? ROWS - TILES * PP_PER_TILE : 0;
  localparam int COEFF_DIGITS      = 34;
  localparam int MCAND_DIGITS      = 35;
  localparam int MPLIER_SLOTS      = TILES * PP_PER_TILE;
  localparam int RETIRED_DIGITS    = HEAD_ROWS + TILES * PP_PER_TILE;
  // The running sum leaves every unit as a 34-digit sum word and a carry word
  // whose top digit is at most 3 and keeps only its two low bits. No other
  // bit can be set (model/array_model.py proves it for both sizes).
  localparam int SUM_S_DIGITS      = 34;
  localparam int SUM_W_DIGITS      = 34;
  localparam int SUM_S_BITS        = 4 * SUM_S_DIGITS;
  localparam int SUM_W_BITS        = 4 * SUM_W_DIGITS - 2;
  // A frame holds the whole sum before the shift in one word: 36 digits plus
  // the rows that the unit adds.
  localparam int FRAME_BASE_DIGITS = 36;
  localparam int TILE_FRAME_DIGITS = FRAME_BASE_DIGITS + PP_PER_TILE;
  localparam int HEAD_FRAME_DIGITS = FRAME_BASE_DIGITS + HEAD_ROWS;
  // head row ports keep one unused row when the head has none
  localparam int HEAD_ROW_PORTS    = (HEAD_ROWS > 0) ? HEAD_ROWS : 1;

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  // edges from the operand-buffer read to the result-buffer write
  localparam int PIPE_EDGES    = 27;
  // edges from an operand transfer to res_valid, idle unit
  localparam int PORT_LATENCY  = 31;

  // ---------------------------------------------------------------------------
  // Buffers
  // ---------------------------------------------------------------------------
  localparam int BUF_ENTRIES   = 128;
  localparam int BUF_ADDR_W    = 7;
  localparam int OB_SRAMS      = 5;
  localparam int RB_SRAMS      = 3;

  // ---------------------------------------------------------------------------
  // Rounding direction codes on op_rm
  // ---------------------------------------------------------------------------
  localparam logic [2:0] RM_TIES_EVEN = 3'd0;
  localparam logic [2:0] RM_ZERO      = 3'd1;
  localparam logic [2:0] RM_POSITIVE  = 3'd2;
  localparam logic [2:0] RM_NEGATIVE  = 3'd3;
  localparam logic [2:0] RM_TIES_AWAY = 3'd4;

  // ---------------------------------------------------------------------------
  // Result flags on res_flags
  // ---------------------------------------------------------------------------
  localparam int FLAG_INEXACT   = 0;
  localparam int FLAG_UNDERFLOW = 1;
  localparam int FLAG_OVERFLOW  = 2;
  localparam int FLAG_INVALID   = 3;

  // ---------------------------------------------------------------------------
  // Operand class, as carried to the tail
  // ---------------------------------------------------------------------------
  localparam logic [1:0] CLASS_FINITE   = 2'd0;
  localparam logic [1:0] CLASS_INFINITY = 2'd1;
  localparam logic [1:0] CLASS_NAN      = 2'd2;
  localparam logic [1:0] CLASS_DEFAULT_NAN = 2'd3;

  // ---------------------------------------------------------------------------
  // Side bus from the feeder through the head and tiles to the tail
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic        valid;
    logic        sign;
    logic [14:0] exp_sum;
    logic [2:0]  rm;
    logic [7:0]  tag;
    logic [1:0]  kind;
    logic        invalid;
    logic        zero;
    logic [6:0]  lz_sum;
    logic [2:0]  head_sign;
  } side_t;

  localparam int SIDE_W = $bits(side_t);

  // ---------------------------------------------------------------------------
  // Signals carried through the tiles between the two ends of the row
  // ---------------------------------------------------------------------------
  localparam int PASS_EAST_W = 2;
  localparam int PASS_WEST_W = 9;

  // ---------------------------------------------------------------------------
  // Ring
  // ---------------------------------------------------------------------------
  localparam int RING_W = 48;
  localparam logic [7:0]  REG_ID     = 8'h00;
  localparam logic [7:0]  REG_CTRL   = 8'h01;
  localparam logic [7:0]  REG_STATUS = 8'h02;
  localparam logic [31:0] ID_VALUE   = 32'h4446_4D01;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0003;

endpackage
