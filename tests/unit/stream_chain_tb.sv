// ============================================================================
// stream_chain_tb.sv
// Packet processor to staging bus, clear mode
// ============================================================================

`timescale 1ns/1ps

module stream_chain_tb;
  import cfg_pkg::*;

  logic clk = 1'b0;
  logic rst;

  always #0.5 clk = ~clk;

  // ==========================================================================
  // Units
  // ==========================================================================
  logic          pkt_valid;
  logic [31:0]   pkt_data;
  logic          pkt_ready;
  logic          crc_write;
  logic [4:0]    crc_address;
  logic [31:0]   crc_data;
  logic          crc_clear;
  logic          crc_check;
  logic [31:0]   crc_value;
  logic          crc_error;
  logic          cmd_valid;
  logic          cmd_ready;
  logic [2:0]    cmd_op;
  logic [31:0]   cmd_data;
  logic          decomp_error;
  logic          parser_idle;
  logic          decomp_idle;
  logic          encoder_idle;
  logic          staging_empty;
  logic          fw_valid;
  logic          fw_ready;
  frame_word_t   fw;
  logic          staged_valid;
  logic          staged_ready;
  frame_word_t   staged;
  logic          mask_request;
  logic [7:0]    mask_address;
  logic [63:0]   mask_data;
  logic          bus_valid;
  logic [2:0]    bus_row;
  logic          bus_first;
  logic [5:0]    bus_index;
  logic [23:0]   bus_far;
  logic [63:0]   bus_data;
  logic          parser_event;
  logic          decomp_event;
  logic          encoder_event;
  logic [3:0]    parser_code;
  logic [3:0]    decomp_code;
  logic [3:0]    encoder_code;

  cfg_pkt_proc u_pkt_proc (
    .clk               (clk),
    .rst               (rst),
    .test_enable       (1'b0),
    .pkt_valid         (pkt_valid),
    .pkt_data          (pkt_data),
    .pkt_ready         (pkt_ready),
    .iv_write          (),
    .iv_index          (),
    .iv_data           (),
    .block_start       (),
    .block_words       (),
    .key_loaded        (1'b0),
    .key_quiet         (1'b1),
    .block_open        (1'b0),
    .stream_valid      (1'b0),
    .stream_word       (32'd0),
    .stream_take       (),
    .hash_start        (),
    .hash_word_valid   (),
    .hash_word         (),
    .hash_word_ready   (1'b1),
    .hash_finish       (),
    .hash_finish_words (),
    .tag_valid         (),
    .tag_index         (),
    .tag_word          (),
    .result_valid      (1'b0),
    .result_ok         (1'b0),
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
    .ctl_scrub         (),
    .scrub_first       (),
    .scrub_last        (),
    .parser_idle       (parser_idle),
    .flags_clear       (),
    .auth_error        (),
    .event_valid       (parser_event),
    .event_ready       (1'b1),
    .event_code        (parser_code),
    .event_far         ()
  );

  cfg_decomp u_decomp (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .cmd_valid    (cmd_valid),
    .cmd_ready    (cmd_ready),
    .cmd_op       (cmd_op),
    .cmd_data     (cmd_data),
    .decomp_error (decomp_error),
    .mask_loaded  (5'b11111),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw           (fw),
    .decomp_idle  (decomp_idle),
    .event_valid  (decomp_event),
    .event_ready  (1'b1),
    .event_code   (decomp_code),
    .event_far    ()
  );

  cfg_encoder u_encoder (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (1'b0),
    .fw_valid     (fw_valid),
    .fw_ready     (fw_ready),
    .fw           (fw),
    .staged_valid (staged_valid),
    .staged_ready (staged_ready),
    .staged       (staged),
    .mask_loaded  (5'b11111),
    .mask_request (mask_request),
    .mask_address (mask_address),
    .mask_grant   (1'b1),
    .mask_data    (mask_data),
    .crc_write    (crc_write),
    .crc_address  (crc_address),
    .crc_data     (crc_data),
    .crc_clear    (crc_clear),
    .crc_check    (crc_check),
    .crc_value    (crc_value),
    .crc_error    (crc_error),
    .encoder_idle (encoder_idle),
    .event_valid  (encoder_event),
    .event_ready  (1'b1),
    .event_code   (encoder_code),
    .event_far    ()
  );

  cfg_staging u_staging (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .staged_valid       (staged_valid),
    .staged_ready       (staged_ready),
    .staged             (staged),
    .mask_write_valid   (),
    .mask_write_ready   (1'b1),
    .mask_write_address (),
    .mask_write_data    (),
    .bus_valid          (bus_valid),
    .bus_row            (bus_row),
    .bus_first          (bus_first),
    .bus_index          (bus_index),
    .bus_far            (bus_far),
    .bus_data           (bus_data),
    .row_free           (8'hFF),
    .row_hold_valid     (8'h00),
    .row_hold_address   ('0),
    .staging_empty      (staging_empty)
  );

  // no dynamic bits
  always_ff @(posedge clk) begin
    mask_data <= 64'd0;
  end

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // ==========================================================================
  // Stream and bus
  // ==========================================================================
  logic [31:0] packets [$];
  logic [63:0] frames [$];
  far_t        frame_fars [$];
  int          decomp_events = 0;
  int          other_events = 0;

  always @(negedge clk) begin
    if (!rst && packets.size() != 0 && ($urandom % 6) != 0) begin
      pkt_valid <= 1'b1;
      pkt_data  <= packets[0];
    end else begin
      pkt_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (pkt_valid && pkt_ready) begin
      void'(packets.pop_front());
    end
    if (bus_valid) begin
      frames.push_back(bus_data);
      if (bus_first) begin
        frame_fars.push_back(far_t'(bus_far));
      end
    end
    if (decomp_event) begin
      decomp_events++;
    end
    if (parser_event || encoder_event || crc_error) begin
      other_events++;
    end
  end

  function automatic logic [31:0] type1(input logic [1:0] op, input logic [4:0] address, input int count);
    return {HDR_TYPE1, op, 9'd0, address, 2'd0, 11'(count)};
  endfunction

  function automatic logic [31:0] type2(input logic [1:0] op, input int count);
    return {HDR_TYPE2, op, 27'(count)};
  endfunction

  function automatic far_t make_far(input int block_type, input int writer, input int column, input int minor);
    far_t far;
    far            = '0;
    far.block_type = 3'(block_type);
    far.bottom     = writer[2];
    far.row        = {3'd0, 2'(writer)};
    far.column     = 8'(column);
    far.minor      = 7'(minor);
    return far;
  endfunction

  // check word with an all-zero mask
  function automatic logic [63:0] check_word(input logic [63:0] words [48]);
    logic [11:0] check;
    logic        parity;
    check  = 12'd0;
    parity = 1'b0;
    for (int word = 0; word < 47; word++) begin
      for (int position = 0; position < 64; position++) begin
        if (words[word][position]) begin
          check  = check ^ {word_code(6'(word)), 6'(position)};
          parity = ~parity;
        end
      end
    end
    return {51'd0, parity ^ (^check), check};
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [63:0] expected [48];
  logic [63:0] source [2][48];
  far_t        far;

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // two FDRI frames, a copy of the second, LFRM
    far = make_far(0, 2, 1, 35);
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_WRITE, REG_FAR, 1));
    packets.push_back(32'(far));
    packets.push_back(type1(OP_WRITE, REG_FDRI, 0));
    packets.push_back(type2(OP_WRITE, 192));
    for (int frame = 0; frame < 2; frame++) begin
      for (int word = 0; word < 48; word++) begin
        source[frame][word] = (word == 47) ? 64'd0 : {$urandom, $urandom};
        packets.push_back(source[frame][word][31:0]);
        packets.push_back(source[frame][word][63:32]);
      end
    end
    packets.push_back(type1(OP_WRITE, REG_MFWR, 1));
    packets.push_back(32'(make_far(0, 6, 9, 3)));
    packets.push_back(type1(OP_WRITE, REG_CMD, 1));
    packets.push_back(32'(CMD_LFRM));

    // a frame at a missing address: stream error, block discarded
    packets.push_back(type1(OP_WRITE, REG_FAR, 1));
    packets.push_back(32'(make_far(0, 0, 1, 40)));
    packets.push_back(type1(OP_WRITE, REG_FDRI, 4));
    for (int word = 0; word < 4; word++) begin
      packets.push_back(32'h5EED_0000 + 32'(word));
    end

    // resynchronized: one zero frame
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_WRITE, REG_FAR, 1));
    packets.push_back(32'(make_far(0, 7, 62, 0)));
    packets.push_back(type1(OP_WRITE, REG_ZRUN, 1));
    packets.push_back(32'd48);
    packets.push_back(type1(OP_WRITE, REG_CMD, 2));
    packets.push_back(32'(CMD_LFRM));
    packets.push_back(32'(CMD_DESYNC));

    wait (packets.size() == 0);
    repeat (40) @(posedge clk);
    wait (staging_empty && decomp_idle && encoder_idle);
    repeat (10) @(posedge clk);

    if (frame_fars.size() != 4 || frames.size() != 4 * 48) begin
      fail($sformatf("%0d frames (%0d words) on the bus, expected 4", frame_fars.size(), frames.size()));
    end else begin
      if (frame_fars[0] != far || frame_fars[1] != next_far(far) || frame_fars[2] != make_far(0, 6, 9, 3) ||
          frame_fars[3] != make_far(0, 7, 62, 0)) begin
        fail("frame addresses");
      end
      for (int frame = 0; frame < 4; frame++) begin
        for (int word = 0; word < 48; word++) begin
          expected[word] = (frame == 3) ? 64'd0 : source[(frame == 0) ? 0 : 1][word];
        end
        expected[47] = check_word(expected);
        if ($test$plusargs("break") && frame == 1) begin
          expected[47][0] = ~expected[47][0];
        end
        for (int word = 0; word < 48; word++) begin
          if (frames[frame * 48 + word] != expected[word]) begin
            fail($sformatf("frame %0d word %0d: %h, expected %h", frame, word, frames[frame * 48 + word],
                           expected[word]));
            break;
          end
        end
      end
    end
    if (decomp_events != 1 || other_events != 0) begin
      fail($sformatf("%0d decompressor events and %0d others, expected 1 and 0", decomp_events, other_events));
    end
    if (!parser_idle) begin
      fail("parser not idle");
    end

    if (errors == 0) begin
      $display("PASS stream_chain_tb");
    end else begin
      $display("FAIL stream_chain_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
