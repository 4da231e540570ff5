// ============================================================================
// cfg_pkg.sv
// Shared constants, field layouts and the device frame table
// ============================================================================

package cfg_pkg;

  // --------------------------------------------------------------------------
  // Sizing
  // --------------------------------------------------------------------------
  parameter int CIPHER_ENGINES = 1;
  parameter int ROWS           = 8;
  parameter int FRAME_WORDS    = 48;
  parameter int BLOCK_FRAMES   = 16;
  parameter int CLASSES        = 5;
  parameter int COLUMNS        = 64;
  parameter int RB_LATENCY     = 32;   // fabric readback bound, used by the testbench
  parameter int RB_DRAIN       = 256;

  // --------------------------------------------------------------------------
  // Stream words
  // --------------------------------------------------------------------------
  parameter logic [31:0] SYNC_WORD = 32'hAA99_5566;

  parameter logic [2:0] HDR_TYPE1 = 3'b001;
  parameter logic [2:0] HDR_TYPE2 = 3'b010;

  parameter logic [1:0] OP_NOP   = 2'b00;
  parameter logic [1:0] OP_WRITE = 2'b10;

  // register addresses
  parameter logic [4:0] REG_CRC    = 5'h00;
  parameter logic [4:0] REG_FAR    = 5'h01;
  parameter logic [4:0] REG_FDRI   = 5'h02;
  parameter logic [4:0] REG_CMD    = 5'h04;
  parameter logic [4:0] REG_CTL    = 5'h05;
  parameter logic [4:0] REG_MFWR   = 5'h0A;
  parameter logic [4:0] REG_IV     = 5'h10;
  parameter logic [4:0] REG_CBLK   = 5'h11;
  parameter logic [4:0] REG_TAG    = 5'h12;
  parameter logic [4:0] REG_ZRUN   = 5'h13;
  parameter logic [4:0] REG_SCRUB0 = 5'h14;
  parameter logic [4:0] REG_SCRUB1 = 5'h15;

  // CMD register codes
  parameter logic [4:0] CMD_NULL   = 5'h00;
  parameter logic [4:0] CMD_WCFG   = 5'h01;
  parameter logic [4:0] CMD_LFRM   = 5'h03;
  parameter logic [4:0] CMD_RCRC   = 5'h07;
  parameter logic [4:0] CMD_DESYNC = 5'h0D;

  // CTL register bits
  parameter int CTL_DECRYPT = 0;
  parameter int CTL_SCRUB   = 1;

  // --------------------------------------------------------------------------
  // Frame address fields
  // --------------------------------------------------------------------------
  typedef struct packed {
    logic [2:0] block_type;
    logic       bottom;
    logic [4:0] row;
    logic [7:0] column;
    logic [6:0] minor;
  } far_t;

  parameter logic [2:0] BLOCK_TYPE_MASK = 3'd7;

  // row writer index from a frame address
  function automatic logic [2:0] far_row_writer(input far_t far);
    return {far.bottom, far.row[1:0]};
  endfunction

  // address as driven on rowN_addr and rowN_rb_addr
  function automatic logic [17:0] far_row_addr(input far_t far);
    return {far.block_type, far.column, far.minor};
  endfunction

  // --------------------------------------------------------------------------
  // Device frame table
  // --------------------------------------------------------------------------
  typedef enum logic [2:0] {
    COL_CLB  = 3'd0,
    COL_DSP  = 3'd1,
    COL_BRAM = 3'd2,
    COL_IOB  = 3'd3,
    COL_CLK  = 3'd4
  } column_kind_t;

  function automatic column_kind_t column_kind(input logic [7:0] column);
    if (column == 8'd0 || column == 8'd63) begin
      return COL_IOB;
    end
    if (column == 8'd32) begin
      return COL_CLK;
    end
    if (column[2:0] == 3'd4) begin
      return COL_BRAM;
    end
    if (column[2:0] == 3'd6) begin
      return COL_DSP;
    end
    return COL_CLB;
  endfunction

  // Frames in one column of one block type. Zero means the column has no
  // frames of that type, and columns at or past COLUMNS have none at all.
  function automatic logic [7:0] column_frames(input logic [2:0] block_type, input logic [7:0] column);
    column_kind_t kind;
    kind = column_kind(column);
    if (column >= 8'(COLUMNS)) begin
      return 8'd0;
    end
    case (block_type)
      3'd0: begin
        case (kind)
          COL_CLB:  return 8'd36;
          COL_DSP:  return 8'd28;
          COL_BRAM: return 8'd30;
          COL_IOB:  return 8'd54;
          default:  return 8'd4;
        endcase
      end
      3'd1:    return (kind == COL_BRAM) ? 8'd128 : 8'd0;
      3'd2:    return (kind == COL_IOB) ? 8'd4 : 8'd0;
      3'd3:    return (kind == COL_CLK) ? 8'd2 : 8'd0;
      3'd4:    return (kind == COL_DSP) ? 8'd4 : 8'd0;
      default: return 8'd0;
    endcase
  endfunction

  // A frame address that exists on the device.
  function automatic logic far_exists(input far_t far);
    if (far.block_type > 3'd4 || far.row[4:2] != 3'd0) begin
      return 1'b0;
    end
    return {1'b0, far.minor} < column_frames(far.block_type, far.column);
  endfunction

  // First column above 'after' that holds frames of a block type, searched
  // from column 0 when 'from_start' is set. Returns COLUMNS when none does.
  function automatic logic [7:0] first_column(input logic [2:0] block_type, input logic [7:0] after,
                                              input logic from_start);
    for (int column = 0; column < COLUMNS; column++) begin
      if ((from_start || 8'(column) > after) && column_frames(block_type, 8'(column)) != 8'd0) begin
        return 8'(column);
      end
    end
    return 8'(COLUMNS);
  endfunction

  // Last frame of the device: the next address wraps to the first frame.
  function automatic logic far_is_last(input far_t far);
    logic [3:0] writer;
    writer = {1'b0, far.bottom, far.row[1:0]};
    if ({1'b0, far.minor} + 8'd1 < column_frames(far.block_type, far.column)) begin
      return 1'b0;
    end
    if (first_column(far.block_type, far.column, 1'b0) != 8'(COLUMNS)) begin
      return 1'b0;
    end
    return (writer == 4'd7 && far.block_type >= 3'd4) || far.block_type > 3'd4;
  endfunction

  // Next frame address in load and scrub order: minor, then column, then
  // row writer 0 to 7, then block type. Past the last frame of block type 4
  // it wraps to the first frame of block type 0.
  function automatic far_t next_far(input far_t far);
    far_t       next;
    logic [7:0] column;
    logic [3:0] writer;
    logic [2:0] block_type;
    next = far;
    if ({1'b0, far.minor} + 8'd1 < column_frames(far.block_type, far.column)) begin
      next.minor = far.minor + 7'd1;
      return next;
    end
    next.minor = 7'd0;
    column = first_column(far.block_type, far.column, 1'b0);
    if (column != 8'(COLUMNS)) begin
      next.column = column;
      return next;
    end
    writer = {1'b0, far.bottom, far.row[1:0]} + 4'd1;
    block_type = far.block_type;
    if (writer == 4'd8) begin
      writer = 4'd0;
      block_type = block_type + 3'd1;
    end
    if (block_type > 3'd4) begin
      block_type = 3'd0;
    end
    next.block_type = block_type;
    next.bottom = writer[2];
    next.row = {3'd0, writer[1:0]};
    next.column = first_column(block_type, 8'd0, 1'b1);
    return next;
  endfunction

  // --------------------------------------------------------------------------
  // Frame check word
  // --------------------------------------------------------------------------
  // Word 47 holds the check code in bits 12:0 and the scrub correction
  // count in bits 15:14. Data bit b of word w has the 12-bit check column
  // {word_code(w), b}; the count bits use word_code(47).
  parameter int CHECK_BITS  = 13;
  parameter int COUNT_LSB   = 14;
  parameter int CHECK_WORD  = 47;

  // w-th 6-bit value with at least two bits set, so that no data column
  // equals a single check bit
  function automatic logic [5:0] word_code(input logic [5:0] word);
    logic [5:0] code;
    logic [5:0] seen;
    code = 6'd0;
    seen = 6'd0;
    for (int value = 3; value < 64; value++) begin
      if ($countones(6'(value)) >= 2) begin
        if (seen == word) begin
          code = 6'(value);
        end
        seen = seen + 6'd1;
      end
    end
    return code;
  endfunction

  // --------------------------------------------------------------------------
  // Stream commands and frame words
  // --------------------------------------------------------------------------
  // commands from the packet processor to the decompressor
  parameter logic [2:0] CMD_OP_OPEN  = 3'd0;
  parameter logic [2:0] CMD_OP_FAR   = 3'd1;
  parameter logic [2:0] CMD_OP_WORD  = 3'd2;
  parameter logic [2:0] CMD_OP_ZRUN  = 3'd3;
  parameter logic [2:0] CMD_OP_MFWR  = 3'd4;
  parameter logic [2:0] CMD_OP_END   = 3'd5;
  parameter logic [2:0] CMD_OP_CLOSE = 3'd6;
  parameter logic [2:0] CMD_OP_ABORT = 3'd7;

  // stream limits
  parameter int ZRUN_MAX_WORDS = 768;

  // frame word kinds
  parameter logic [1:0] FW_WORD    = 2'd0;
  parameter logic [1:0] FW_COPY    = 2'd1;
  parameter logic [1:0] FW_CLOSE   = 2'd2;
  parameter logic [1:0] FW_DISCARD = 2'd3;

  // One 64-bit frame word with its frame address, or a block marker. A COPY
  // carries the target address of a multi-frame write.
  typedef struct packed {
    logic [1:0]  kind;
    far_t        far;
    logic [5:0]  index;
    logic        zero;
    logic [63:0] data;
  } frame_word_t;

  // first mask store address of a frame class
  function automatic logic [7:0] mask_base(input logic [2:0] frame_class);
    return {frame_class, 5'd0} + {1'b0, frame_class, 4'd0};
  endfunction

  // --------------------------------------------------------------------------
  // Event codes on sts_event_code
  // --------------------------------------------------------------------------
  parameter logic [3:0] EV_VERIFY     = 4'd1;
  parameter logic [3:0] EV_CRC        = 4'd2;
  parameter logic [3:0] EV_AUTH       = 4'd3;
  parameter logic [3:0] EV_STREAM     = 4'd4;
  parameter logic [3:0] EV_CORRECTED  = 4'd5;
  parameter logic [3:0] EV_DOUBLE     = 4'd6;
  parameter logic [3:0] EV_PERSISTENT = 4'd7;

endpackage
