// ============================================================================
// squall_cfg.sv
// Partial-reconfiguration frame engine top level
// ============================================================================

module squall_cfg
  import cfg_pkg::*;
(
  // --------------------------------------------------------------------------
  // Clocks and reset
  // --------------------------------------------------------------------------
  input  logic        cfg_clk,
  input  logic        scan_clk,
  input  logic        rst_n,

  // --------------------------------------------------------------------------
  // Packet port
  // --------------------------------------------------------------------------
  input  logic        pkt_valid,
  input  logic [31:0] pkt_data,
  output logic        pkt_ready,

  // --------------------------------------------------------------------------
  // Key store port
  // --------------------------------------------------------------------------
  input  logic        key_valid,
  input  logic [2:0]  key_index,
  input  logic [31:0] key_data,
  output logic        key_ready,

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  output logic        sts_busy,
  output logic        sts_verify_error,
  output logic        sts_crc_error,
  output logic        sts_auth_error,
  output logic        sts_event_valid,
  output logic [3:0]  sts_event_code,
  output logic [23:0] sts_event_far,

  // --------------------------------------------------------------------------
  // Row 0
  // --------------------------------------------------------------------------
  output logic        row0_wr_valid,
  output logic        row0_wr_first,
  output logic        row0_wr_keepdyn,
  output logic [17:0] row0_addr,
  output logic [63:0] row0_wr_data,
  output logic        row0_rb_req,
  output logic [17:0] row0_rb_addr,
  input  logic        row0_rb_valid,
  input  logic [63:0] row0_rb_data,

  // --------------------------------------------------------------------------
  // Row 1
  // --------------------------------------------------------------------------
  output logic        row1_wr_valid,
  output logic        row1_wr_first,
  output logic        row1_wr_keepdyn,
  output logic [17:0] row1_addr,
  output logic [63:0] row1_wr_data,
  output logic        row1_rb_req,
  output logic [17:0] row1_rb_addr,
  input  logic        row1_rb_valid,
  input  logic [63:0] row1_rb_data,

  // --------------------------------------------------------------------------
  // Row 2
  // --------------------------------------------------------------------------
  output logic        row2_wr_valid,
  output logic        row2_wr_first,
  output logic        row2_wr_keepdyn,
  output logic [17:0] row2_addr,
  output logic [63:0] row2_wr_data,
  output logic        row2_rb_req,
  output logic [17:0] row2_rb_addr,
  input  logic        row2_rb_valid,
  input  logic [63:0] row2_rb_data,

  // --------------------------------------------------------------------------
  // Row 3
  // --------------------------------------------------------------------------
  output logic        row3_wr_valid,
  output logic        row3_wr_first,
  output logic        row3_wr_keepdyn,
  output logic [17:0] row3_addr,
  output logic [63:0] row3_wr_data,
  output logic        row3_rb_req,
  output logic [17:0] row3_rb_addr,
  input  logic        row3_rb_valid,
  input  logic [63:0] row3_rb_data,

  // --------------------------------------------------------------------------
  // Row 4
  // --------------------------------------------------------------------------
  output logic        row4_wr_valid,
  output logic        row4_wr_first,
  output logic        row4_wr_keepdyn,
  output logic [17:0] row4_addr,
  output logic [63:0] row4_wr_data,
  output logic        row4_rb_req,
  output logic [17:0] row4_rb_addr,
  input  logic        row4_rb_valid,
  input  logic [63:0] row4_rb_data,

  // --------------------------------------------------------------------------
  // Row 5
  // --------------------------------------------------------------------------
  output logic        row5_wr_valid,
  output logic        row5_wr_first,
  output logic        row5_wr_keepdyn,
  output logic [17:0] row5_addr,
  output logic [63:0] row5_wr_data,
  output logic        row5_rb_req,
  output logic [17:0] row5_rb_addr,
  input  logic        row5_rb_valid,
  input  logic [63:0] row5_rb_data,

  // --------------------------------------------------------------------------
  // Row 6
  // --------------------------------------------------------------------------
  output logic        row6_wr_valid,
  output logic        row6_wr_first,
  output logic        row6_wr_keepdyn,
  output logic [17:0] row6_addr,
  output logic [63:0] row6_wr_data,
  output logic        row6_rb_req,
  output logic [17:0] row6_rb_addr,
  input  logic        row6_rb_valid,
  input  logic [63:0] row6_rb_data,

  // --------------------------------------------------------------------------
  // Row 7
  // --------------------------------------------------------------------------
  output logic        row7_wr_valid,
  output logic        row7_wr_first,
  output logic        row7_wr_keepdyn,
  output logic [17:0] row7_addr,
  output logic [63:0] row7_wr_data,
  output logic        row7_rb_req,
  output logic [17:0] row7_rb_addr,
  input  logic        row7_rb_valid,
  input  logic [63:0] row7_rb_data,

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // --------------------------------------------------------------------------
  // Reset tree outputs
  // --------------------------------------------------------------------------
  localparam int RST_PKT_PROC   = 0;
  localparam int RST_KEYSTREAM  = 1;
  localparam int RST_GHASH      = 2;
  localparam int RST_DECOMP     = 3;
  localparam int RST_ENCODER    = 4;
  localparam int RST_STAGING    = 5;
  localparam int RST_MASK_STORE = 6;
  localparam int RST_SCRUBBER   = 7;
  localparam int RST_STATUS     = 8;
  localparam int RST_ROW        = 9;
  localparam int RST_OUTPUTS    = RST_ROW + ROWS;

  // event sources on the status unit
  localparam int EVENT_PKT_PROC = 0;
  localparam int EVENT_DECOMP   = 1;
  localparam int EVENT_ENCODER  = 2;
  localparam int EVENT_SCRUBBER = 3;
  localparam int EVENT_ROW      = 4;
  localparam int EVENT_SOURCES  = EVENT_ROW + ROWS;

  logic                   clk;
  logic [RST_OUTPUTS-1:0] rst;

  // --------------------------------------------------------------------------
  // Clock select and reset
  // --------------------------------------------------------------------------
  cfg_clock_mux u_clock_mux (
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .clk_out   (clk)
  );

  cfg_reset_sync #(
    .OUTPUTS (RST_OUTPUTS)
  ) u_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst       (rst)
  );

  // chains are stitched after placement
  assign scan_out = '0;

  // --------------------------------------------------------------------------
  // Interconnect
  // --------------------------------------------------------------------------
  // keystream and GHASH
  logic         iv_write;
  logic [1:0]   iv_index;
  logic [31:0]  iv_data;
  logic         block_start;
  logic [15:0]  block_words;
  logic         key_loaded;
  logic         key_hold;
  logic         key_quiet;
  logic         block_open;
  logic         stream_valid;
  logic [31:0]  stream_word;
  logic         stream_take;
  logic         hash_key_load;
  logic [127:0] hash_key;
  logic         tag_mask_valid;
  logic [127:0] tag_mask;
  logic         hash_start;
  logic         hash_word_valid;
  logic [31:0]  hash_word;
  logic         hash_word_ready;
  logic         hash_finish;
  logic [15:0]  hash_finish_words;
  logic         tag_valid;
  logic [1:0]   tag_index;
  logic [31:0]  tag_word;
  logic         result_valid;
  logic         result_ok;

  // CRC
  logic         crc_write;
  logic [4:0]   crc_address;
  logic [31:0]  crc_data;
  logic         crc_clear;
  logic         crc_check;
  logic [31:0]  crc_value;
  logic         crc_error;

  // command and frame word streams
  logic         cmd_valid;
  logic         cmd_ready;
  logic [2:0]   cmd_op;
  logic [31:0]  cmd_data;
  logic         decomp_error;
  logic         fw_valid;
  logic         fw_ready;
  frame_word_t  fw;
  logic         staged_valid;
  logic         staged_ready;
  frame_word_t  staged;

  // control and idle
  logic         ctl_scrub;
  logic [23:0]  scrub_first;
  logic [23:0]  scrub_last;
  logic         parser_idle;
  logic         decomp_quiet;
  logic         encoder_idle;
  logic         staging_empty;
  logic         scrubber_idle;
  logic         flags_clear;
  logic         auth_error;

  // mask store
  logic [4:0]   mask_loaded;
  logic         encoder_mask_request;
  logic [7:0]   encoder_mask_address;
  logic         encoder_mask_grant;
  logic         scrub_mask_request;
  logic [7:0]   scrub_mask_address;
  logic         scrub_mask_grant;
  logic [63:0]  mask_read_data;
  logic         mask_write_valid;
  logic         mask_write_ready;
  logic [7:0]   mask_write_address;
  logic [63:0]  mask_write_data;
  logic         mask_bus_valid;
  logic [2:0]   mask_bus_row;
  logic [63:0]  mask_bus_data;

  // staging bus
  logic         bus_valid;
  logic [2:0]   bus_row;
  logic         bus_first;
  logic [5:0]   bus_index;
  logic [23:0]  bus_far;
  logic [63:0]  bus_data;

  // per-row signals
  logic [ROWS-1:0]    row_free;
  logic [ROWS-1:0]    row_hold_valid;
  logic [ROWS*18-1:0] row_hold_address;
  logic [ROWS-1:0]    row_idle;
  logic [ROWS-1:0]    verify_request;
  logic [ROWS*3-1:0]  verify_class;
  logic [ROWS-1:0]    verify_grant;
  logic [ROWS-1:0]    mask_credit;
  logic [ROWS-1:0]    row_verify_error;
  logic [ROWS-1:0]    scrub_done;
  logic [ROWS*64-1:0] scrub_read_data;

  // scrubber commands
  logic         scrub_valid;
  logic [2:0]   scrub_row;
  logic         scrub_op;
  logic [17:0]  scrub_address;
  logic         scrub_flip_valid;
  logic [5:0]   scrub_flip_index;
  logic [5:0]   scrub_flip_bit;
  logic [63:0]  scrub_word47;
  logic         scrub_read_valid;
  logic [5:0]   scrub_read_index;

  // events
  logic [EVENT_SOURCES-1:0]    event_valid;
  logic [EVENT_SOURCES-1:0]    event_ready;
  logic [EVENT_SOURCES*4-1:0]  event_code;
  logic [EVENT_SOURCES*24-1:0] event_far;

  logic busy;

  // --------------------------------------------------------------------------
  // Packet processor
  // --------------------------------------------------------------------------
  cfg_pkt_proc u_pkt_proc (
    .clk               (clk),
    .rst               (rst[RST_PKT_PROC]),
    .test_enable       (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_data          (pkt_data),
    .pkt_ready         (pkt_ready),
    .iv_write          (iv_write),
    .iv_index          (iv_index),
    .iv_data           (iv_data),
    .block_start       (block_start),
    .block_words       (block_words),
    .key_loaded        (key_loaded),
    .key_hold          (key_hold),
    .key_quiet         (key_quiet),
    .block_open        (block_open),
    .stream_valid      (stream_valid),
    .stream_word       (stream_word),
    .stream_take       (stream_take),
    .hash_start        (hash_start),
    .hash_word_valid   (hash_word_valid),
    .hash_word         (hash_word),
    .hash_word_ready   (hash_word_ready),
    .hash_finish       (hash_finish),
    .hash_finish_words (hash_finish_words),
    .tag_valid         (tag_valid),
    .tag_index         (tag_index),
    .tag_word          (tag_word),
    .result_valid      (result_valid),
    .result_ok         (result_ok),
    .crc_write         (crc_write),
    .crc_address       (crc_address),
    .crc_data          (crc_data),
    .crc_clear         (crc_clear),
    .crc_check         (crc_check),
    .crc_value         (crc_value),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_op            (cmd_op),
    .cmd_data          (cmd_data),
    .decomp_error      (decomp_error),
    .ctl_scrub         (ctl_scrub),
    .scrub_first       (scrub_first),
    .scrub_last        (scrub_last),
    .parser_idle       (parser_idle),
    .flags_clear       (flags_clear),
    .auth_error        (auth_error),
    .event_valid       (event_valid[EVENT_PKT_PROC]),
    .event_ready       (event_ready[EVENT_PKT_PROC]),
    .event_code        (event_code[EVENT_PKT_PROC*4 +: 4]),
    .event_far         (event_far[EVENT_PKT_PROC*24 +: 24])
  );

  // --------------------------------------------------------------------------
  // Keystream with the cipher engines, and GHASH
  // --------------------------------------------------------------------------
  cfg_keystream u_keystream (
    .clk            (clk),
    .rst            (rst[RST_KEYSTREAM]),
    .test_enable    (scan_en),
    .key_valid      (key_valid),
    .key_index      (key_index),
    .key_data       (key_data),
    .key_ready      (key_ready),
    .iv_write       (iv_write),
    .iv_index       (iv_index),
    .iv_data        (iv_data),
    .block_start    (block_start),
    .block_words    (block_words),
    .key_loaded     (key_loaded),
    .key_hold       (key_hold),
    .key_quiet      (key_quiet),
    .block_open     (block_open),
    .stream_valid   (stream_valid),
    .stream_word    (stream_word),
    .stream_take    (stream_take),
    .hash_key_load  (hash_key_load),
    .hash_key       (hash_key),
    .tag_mask_valid (tag_mask_valid),
    .tag_mask       (tag_mask)
  );

  cfg_ghash u_ghash (
    .clk            (clk),
    .rst            (rst[RST_GHASH]),
    .test_enable    (scan_en),
    .hash_key_load  (hash_key_load),
    .hash_key       (hash_key),
    .start          (hash_start),
    .word_valid     (hash_word_valid),
    .word           (hash_word),
    .word_ready     (hash_word_ready),
    .finish         (hash_finish),
    .finish_words   (hash_finish_words),
    .tag_mask_valid (tag_mask_valid),
    .tag_mask       (tag_mask),
    .tag_valid      (tag_valid),
    .tag_index      (tag_index),
    .tag_word       (tag_word),
    .result_valid   (result_valid),
    .result_ok      (result_ok)
  );

  // --------------------------------------------------------------------------
  // Decompressor, encoder and staging
  // --------------------------------------------------------------------------
  cfg_decomp u_decomp (
    .clk          (clk),
    .rst          (rst[RST_DECOMP]),
    .test_enable  (scan_en),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_data     (cmd_data),
    .decomp_error (decomp_error),
    .mask_loaded  (mask_loaded),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw           (fw),
    .decomp_idle  (),
    .decomp_quiet (decomp_quiet),
    .event_valid  (event_valid[EVENT_DECOMP]),
    .event_ready  (event_ready[EVENT_DECOMP]),
    .event_code   (event_code[EVENT_DECOMP*4 +: 4]),
    .event_far    (event_far[EVENT_DECOMP*24 +: 24])
  );

  cfg_encoder u_encoder (
    .clk           (clk),
    .rst           (rst[RST_ENCODER]),
    .test_enable   (scan_en),
    .fw_valid      (fw_valid),
    .fw_ready      (fw_ready),
    .fw            (fw),
    .staged_valid  (staged_valid),
    .staged_ready  (staged_ready),
    .staged        (staged),
    .mask_loaded   (mask_loaded),
    .mask_request  (encoder_mask_request),
    .mask_address  (encoder_mask_address),
    .mask_grant    (encoder_mask_grant),
    .mask_data     (mask_read_data),
    .crc_write     (crc_write),
    .crc_address   (crc_address),
    .crc_data      (crc_data),
    .crc_clear     (crc_clear),
    .crc_check     (crc_check),
    .crc_value     (crc_value),
    .crc_error     (crc_error),
    .encoder_idle  (encoder_idle),
    .event_valid   (event_valid[EVENT_ENCODER]),
    .event_ready   (event_ready[EVENT_ENCODER]),
    .event_code    (event_code[EVENT_ENCODER*4 +: 4]),
    .event_far     (event_far[EVENT_ENCODER*24 +: 24])
  );

  cfg_staging u_staging (
    .clk                (clk),
    .rst                (rst[RST_STAGING]),
    .test_enable        (scan_en),
    .staged_valid       (staged_valid),
    .staged_ready       (staged_ready),
    .staged             (staged),
    .mask_write_valid   (mask_write_valid),
    .mask_write_ready   (mask_write_ready),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .bus_valid          (bus_valid),
    .bus_row            (bus_row),
    .bus_first          (bus_first),
    .bus_index          (bus_index),
    .bus_far            (bus_far),
    .bus_data           (bus_data),
    .row_free           (row_free),
    .row_hold_valid     (row_hold_valid),
    .row_hold_address   (row_hold_address),
    .staging_empty      (staging_empty)
  );

  // --------------------------------------------------------------------------
  // Mask store and scrubber
  // --------------------------------------------------------------------------
  cfg_mask_store u_mask_store (
    .clk                (clk),
    .rst                (rst[RST_MASK_STORE]),
    .test_enable        (scan_en),
    .verify_request     (verify_request),
    .verify_class       (verify_class),
    .verify_grant       (verify_grant),
    .mask_bus_valid     (mask_bus_valid),
    .mask_bus_row       (mask_bus_row),
    .mask_bus_data      (mask_bus_data),
    .mask_credit        (mask_credit),
    .mask_write_valid   (mask_write_valid),
    .mask_write_ready   (mask_write_ready),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .encoder_request    (encoder_mask_request),
    .encoder_address    (encoder_mask_address),
    .encoder_grant      (encoder_mask_grant),
    .read_data          (mask_read_data),
    .scrub_request      (scrub_mask_request),
    .scrub_address      (scrub_mask_address),
    .scrub_grant        (scrub_mask_grant),
    .mask_loaded        (mask_loaded)
  );

  // The scrubber's start term takes the decompressor and encoder terms of
  // busy as well. Without them it can start while a load word waits in the
  // encoder for its mask, with the staging buffer still empty.
  cfg_scrubber u_scrubber (
    .clk                (clk),
    .rst                (rst[RST_SCRUBBER]),
    .test_enable        (scan_en),
    .ctl_scrub          (ctl_scrub),
    .scrub_first        (scrub_first),
    .scrub_last         (scrub_last),
    .parser_idle        (parser_idle & decomp_quiet & encoder_idle),
    .staging_empty      (staging_empty),
    .row_idle           (row_idle),
    .mask_loaded        (mask_loaded),
    .scrub_valid        (scrub_valid),
    .scrub_row          (scrub_row),
    .scrub_op           (scrub_op),
    .scrub_address      (scrub_address),
    .scrub_flip_valid   (scrub_flip_valid),
    .scrub_flip_index   (scrub_flip_index),
    .scrub_flip_bit     (scrub_flip_bit),
    .scrub_word47       (scrub_word47),
    .scrub_done         (scrub_done),
    .scrub_read_valid   (scrub_read_valid),
    .scrub_read_index   (scrub_read_index),
    .scrub_read_data    (scrub_read_data),
    .scrub_request      (scrub_mask_request),
    .scrub_address_mask (scrub_mask_address),
    .scrub_grant        (scrub_mask_grant),
    .mask_data          (mask_read_data),
    .scrubber_idle      (scrubber_idle),
    .event_valid        (event_valid[EVENT_SCRUBBER]),
    .event_ready        (event_ready[EVENT_SCRUBBER]),
    .event_code         (event_code[EVENT_SCRUBBER*4 +: 4]),
    .event_far          (event_far[EVENT_SCRUBBER*24 +: 24])
  );

  // --------------------------------------------------------------------------
  // Row writer 0
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (0)
  ) u_row_writer_0 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 0]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[0]),
    .row_hold_valid   (row_hold_valid[0]),
    .row_hold_address (row_hold_address[0*18 +: 18]),
    .row_idle         (row_idle[0]),
    .verify_request   (verify_request[0]),
    .verify_class     (verify_class[0*3 +: 3]),
    .verify_grant     (verify_grant[0]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[0]),
    .verify_error     (row_verify_error[0]),
    .event_valid      (event_valid[EVENT_ROW + 0]),
    .event_ready      (event_ready[EVENT_ROW + 0]),
    .event_code       (event_code[(EVENT_ROW + 0)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 0)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[0]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[0*64 +: 64]),
    .wr_valid         (row0_wr_valid),
    .wr_first         (row0_wr_first),
    .wr_keepdyn       (row0_wr_keepdyn),
    .wr_address       (row0_addr),
    .wr_data          (row0_wr_data),
    .rb_req           (row0_rb_req),
    .rb_address       (row0_rb_addr),
    .rb_valid         (row0_rb_valid),
    .rb_data          (row0_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 1
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (1)
  ) u_row_writer_1 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 1]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[1]),
    .row_hold_valid   (row_hold_valid[1]),
    .row_hold_address (row_hold_address[1*18 +: 18]),
    .row_idle         (row_idle[1]),
    .verify_request   (verify_request[1]),
    .verify_class     (verify_class[1*3 +: 3]),
    .verify_grant     (verify_grant[1]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[1]),
    .verify_error     (row_verify_error[1]),
    .event_valid      (event_valid[EVENT_ROW + 1]),
    .event_ready      (event_ready[EVENT_ROW + 1]),
    .event_code       (event_code[(EVENT_ROW + 1)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 1)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[1]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[1*64 +: 64]),
    .wr_valid         (row1_wr_valid),
    .wr_first         (row1_wr_first),
    .wr_keepdyn       (row1_wr_keepdyn),
    .wr_address       (row1_addr),
    .wr_data          (row1_wr_data),
    .rb_req           (row1_rb_req),
    .rb_address       (row1_rb_addr),
    .rb_valid         (row1_rb_valid),
    .rb_data          (row1_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 2
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (2)
  ) u_row_writer_2 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 2]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[2]),
    .row_hold_valid   (row_hold_valid[2]),
    .row_hold_address (row_hold_address[2*18 +: 18]),
    .row_idle         (row_idle[2]),
    .verify_request   (verify_request[2]),
    .verify_class     (verify_class[2*3 +: 3]),
    .verify_grant     (verify_grant[2]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[2]),
    .verify_error     (row_verify_error[2]),
    .event_valid      (event_valid[EVENT_ROW + 2]),
    .event_ready      (event_ready[EVENT_ROW + 2]),
    .event_code       (event_code[(EVENT_ROW + 2)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 2)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[2]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[2*64 +: 64]),
    .wr_valid         (row2_wr_valid),
    .wr_first         (row2_wr_first),
    .wr_keepdyn       (row2_wr_keepdyn),
    .wr_address       (row2_addr),
    .wr_data          (row2_wr_data),
    .rb_req           (row2_rb_req),
    .rb_address       (row2_rb_addr),
    .rb_valid         (row2_rb_valid),
    .rb_data          (row2_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 3
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (3)
  ) u_row_writer_3 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 3]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[3]),
    .row_hold_valid   (row_hold_valid[3]),
    .row_hold_address (row_hold_address[3*18 +: 18]),
    .row_idle         (row_idle[3]),
    .verify_request   (verify_request[3]),
    .verify_class     (verify_class[3*3 +: 3]),
    .verify_grant     (verify_grant[3]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[3]),
    .verify_error     (row_verify_error[3]),
    .event_valid      (event_valid[EVENT_ROW + 3]),
    .event_ready      (event_ready[EVENT_ROW + 3]),
    .event_code       (event_code[(EVENT_ROW + 3)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 3)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[3]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[3*64 +: 64]),
    .wr_valid         (row3_wr_valid),
    .wr_first         (row3_wr_first),
    .wr_keepdyn       (row3_wr_keepdyn),
    .wr_address       (row3_addr),
    .wr_data          (row3_wr_data),
    .rb_req           (row3_rb_req),
    .rb_address       (row3_rb_addr),
    .rb_valid         (row3_rb_valid),
    .rb_data          (row3_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 4
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (4)
  ) u_row_writer_4 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 4]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[4]),
    .row_hold_valid   (row_hold_valid[4]),
    .row_hold_address (row_hold_address[4*18 +: 18]),
    .row_idle         (row_idle[4]),
    .verify_request   (verify_request[4]),
    .verify_class     (verify_class[4*3 +: 3]),
    .verify_grant     (verify_grant[4]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[4]),
    .verify_error     (row_verify_error[4]),
    .event_valid      (event_valid[EVENT_ROW + 4]),
    .event_ready      (event_ready[EVENT_ROW + 4]),
    .event_code       (event_code[(EVENT_ROW + 4)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 4)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[4]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[4*64 +: 64]),
    .wr_valid         (row4_wr_valid),
    .wr_first         (row4_wr_first),
    .wr_keepdyn       (row4_wr_keepdyn),
    .wr_address       (row4_addr),
    .wr_data          (row4_wr_data),
    .rb_req           (row4_rb_req),
    .rb_address       (row4_rb_addr),
    .rb_valid         (row4_rb_valid),
    .rb_data          (row4_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 5
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (5)
  ) u_row_writer_5 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 5]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[5]),
    .row_hold_valid   (row_hold_valid[5]),
    .row_hold_address (row_hold_address[5*18 +: 18]),
    .row_idle         (row_idle[5]),
    .verify_request   (verify_request[5]),
    .verify_class     (verify_class[5*3 +: 3]),
    .verify_grant     (verify_grant[5]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[5]),
    .verify_error     (row_verify_error[5]),
    .event_valid      (event_valid[EVENT_ROW + 5]),
    .event_ready      (event_ready[EVENT_ROW + 5]),
    .event_code       (event_code[(EVENT_ROW + 5)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 5)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[5]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[5*64 +: 64]),
    .wr_valid         (row5_wr_valid),
    .wr_first         (row5_wr_first),
    .wr_keepdyn       (row5_wr_keepdyn),
    .wr_address       (row5_addr),
    .wr_data          (row5_wr_data),
    .rb_req           (row5_rb_req),
    .rb_address       (row5_rb_addr),
    .rb_valid         (row5_rb_valid),
    .rb_data          (row5_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 6
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (6)
  ) u_row_writer_6 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 6]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[6]),
    .row_hold_valid   (row_hold_valid[6]),
    .row_hold_address (row_hold_address[6*18 +: 18]),
    .row_idle         (row_idle[6]),
    .verify_request   (verify_request[6]),
    .verify_class     (verify_class[6*3 +: 3]),
    .verify_grant     (verify_grant[6]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[6]),
    .verify_error     (row_verify_error[6]),
    .event_valid      (event_valid[EVENT_ROW + 6]),
    .event_ready      (event_ready[EVENT_ROW + 6]),
    .event_code       (event_code[(EVENT_ROW + 6)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 6)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[6]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[6*64 +: 64]),
    .wr_valid         (row6_wr_valid),
    .wr_first         (row6_wr_first),
    .wr_keepdyn       (row6_wr_keepdyn),
    .wr_address       (row6_addr),
    .wr_data          (row6_wr_data),
    .rb_req           (row6_rb_req),
    .rb_address       (row6_rb_addr),
    .rb_valid         (row6_rb_valid),
    .rb_data          (row6_rb_data)
  );

  // --------------------------------------------------------------------------
  // Row writer 7
  // --------------------------------------------------------------------------
  cfg_row_writer #(
    .ROW (7)
  ) u_row_writer_7 (
    .clk              (clk),
    .rst              (rst[RST_ROW + 7]),
    .test_enable      (scan_en),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free[7]),
    .row_hold_valid   (row_hold_valid[7]),
    .row_hold_address (row_hold_address[7*18 +: 18]),
    .row_idle         (row_idle[7]),
    .verify_request   (verify_request[7]),
    .verify_class     (verify_class[7*3 +: 3]),
    .verify_grant     (verify_grant[7]),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit[7]),
    .verify_error     (row_verify_error[7]),
    .event_valid      (event_valid[EVENT_ROW + 7]),
    .event_ready      (event_ready[EVENT_ROW + 7]),
    .event_code       (event_code[(EVENT_ROW + 7)*4 +: 4]),
    .event_far        (event_far[(EVENT_ROW + 7)*24 +: 24]),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done[7]),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data[7*64 +: 64]),
    .wr_valid         (row7_wr_valid),
    .wr_first         (row7_wr_first),
    .wr_keepdyn       (row7_wr_keepdyn),
    .wr_address       (row7_addr),
    .wr_data          (row7_wr_data),
    .rb_req           (row7_rb_req),
    .rb_address       (row7_rb_addr),
    .rb_valid         (row7_rb_valid),
    .rb_data          (row7_rb_data)
  );

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------
  // Scrubbing alone does not make the engine busy, nor does a lone first
  // FDRI word that a DESYNC left in the decompressor.
  assign busy = ~parser_idle | ~decomp_quiet | ~encoder_idle | ~staging_empty | ~(&row_idle);

  cfg_status #(
    .SOURCES (EVENT_SOURCES)
  ) u_status (
    .clk              (clk),
    .rst              (rst[RST_STATUS]),
    .row_verify_error (row_verify_error),
    .crc_error        (crc_error),
    .auth_error       (auth_error),
    .flags_clear      (flags_clear),
    .busy             (busy),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_code       (event_code),
    .event_far        (event_far),
    .sts_busy         (sts_busy),
    .sts_verify_error (sts_verify_error),
    .sts_crc_error    (sts_crc_error),
    .sts_auth_error   (sts_auth_error),
    .sts_event_valid  (sts_event_valid),
    .sts_event_code   (sts_event_code),
    .sts_event_far    (sts_event_far)
  );

endmodule
