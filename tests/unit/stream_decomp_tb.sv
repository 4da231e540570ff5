// ============================================================================
// stream_decomp_tb.sv
// Unit test of cfg_decomp: framing, ZRUN, MFWR and frame errors
// ============================================================================

`timescale 1ns/1ps

module stream_decomp_tb;
  import cfg_pkg::*;

  logic        clk = 1'b0;
  logic        rst;
  logic        test_enable = 1'b0;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_op;
  logic [31:0] cmd_data;
  logic        decomp_error;
  logic [4:0]  mask_loaded;
  logic        fw_valid;
  logic        fw_ready;
  frame_word_t fw;
  logic        decomp_idle;
  logic        event_valid;
  logic        event_ready;
  logic [3:0]  event_code;
  logic [23:0] event_far;

  always #0.5 clk = ~clk;

  cfg_decomp dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // ==========================================================================
  // Command source with expected verdicts
  // ==========================================================================
  typedef struct {
    logic [2:0]  op;
    logic [31:0] data;
    logic        bad;
  } command_t;

  command_t commands [$];
  command_t taken;
  logic     taken_valid;
  int       stream_errors = 0;
  int       stream_events = 0;

  always @(negedge clk) begin
    if (commands.size() != 0 && !rst) begin
      cmd_valid <= 1'b1;
      cmd_op    <= commands[0].op;
      cmd_data  <= commands[0].data;
    end else begin
      cmd_valid <= 1'b0;
    end
    fw_ready    <= ($urandom % 4) != 0;
    event_ready <= ($urandom % 2) != 0;
  end

  // decomp_error must follow the offending command by exactly one cycle
  always @(posedge clk) begin
    if (!rst) begin
      if (decomp_error) begin
        stream_errors++;
        if (!taken_valid || !taken.bad) begin
          fail($sformatf("unexpected stream error after op %0d data %h", taken.op, taken.data));
        end
      end else if (taken_valid && taken.bad) begin
        fail($sformatf("missing stream error after op %0d data %h", taken.op, taken.data));
      end
      taken_valid <= 1'b0;
      if (cmd_valid && cmd_ready) begin
        taken       <= commands.pop_front();
        taken_valid <= 1'b1;
      end
      if (event_valid && event_ready) begin
        stream_events++;
        if (event_code != EV_STREAM || event_far != 24'd0) begin
          fail("wrong event code or address");
        end
      end
    end
  end

  task automatic send(input logic [2:0] op, input logic [31:0] data, input logic bad = 1'b0);
    command_t command;
    command.op   = op;
    command.data = data;
    command.bad  = bad;
    commands.push_back(command);
  endtask

  task automatic send_frame_words(input logic [31:0] base, input int count = 96);
    for (int word = 0; word < count; word++) begin
      send(CMD_OP_WORD, base + 32'(word));
    end
  endtask

  // ==========================================================================
  // Frame word sink
  // ==========================================================================
  frame_word_t sink [$];

  always @(posedge clk) begin
    if (!rst && fw_valid && fw_ready) begin
      sink.push_back(fw);
    end
  end

  task automatic settle();
    int quiet;
    quiet = 0;
    while (quiet < 20) begin
      @(posedge clk);
      if (commands.size() != 0 || fw_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // one frame of 48 words; FDRI data counts up from base, ZRUN data is zero
  task automatic expect_frame(input far_t far, input logic zero_run, input logic [31:0] base);
    frame_word_t word;
    logic [63:0] expected;
    for (int index = 0; index < 48; index++) begin
      if (sink.size() == 0) begin
        fail($sformatf("frame %h ends at word %0d", far, index));
        return;
      end
      word = sink.pop_front();
      expected = zero_run ? 64'd0 : {base + 32'(2 * index + 1), base + 32'(2 * index)};
      if (far.block_type != BLOCK_TYPE_MASK && index == 47) begin
        expected = 64'd0;
      end
      if (word.kind != FW_WORD || word.far != far || word.index != 6'(index) || word.data != expected ||
          word.zero != (expected == 64'd0)) begin
        fail($sformatf("frame %h word %0d: kind %0d far %h index %0d data %h", far, index, word.kind,
                       word.far, word.index, word.data));
        return;
      end
    end
  endtask

  task automatic expect_marker(input logic [1:0] kind, input far_t far = '0);
    frame_word_t word;
    if (sink.size() == 0) begin
      fail($sformatf("missing marker %0d", kind));
      return;
    end
    word = sink.pop_front();
    if (word.kind != kind || word.far != far) begin
      fail($sformatf("marker %0d far %h, expected %0d far %h", word.kind, word.far, kind, far));
    end
  endtask

  task automatic expect_empty(input string where);
    if (sink.size() != 0) begin
      fail($sformatf("%s: %0d unexpected frame words, first kind %0d far %h index %0d", where, sink.size(),
                     sink[0].kind, sink[0].far, sink[0].index));
      sink.delete();
    end
  endtask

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

  function automatic far_t successor(input far_t far);
    return next_far(far);
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  far_t far;
  int   expected_errors;

  initial begin
    rst         = 1'b1;
    mask_loaded = 5'b11111;
    taken_valid = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    expected_errors = 0;

    // FDRI framing over a column end: minor 34, 35, then the next column
    far = make_far(0, 0, 1, 34);
    send(CMD_OP_FAR, 32'(far));
    send_frame_words(32'h1000);
    send_frame_words(32'h2000);
    send_frame_words(32'h3000);
    send(CMD_OP_CLOSE, 32'd3);
    settle();
    expect_frame(far, 1'b0, 32'h1000);
    far = successor(far);
    expect_frame(far, 1'b0, 32'h2000);
    far = successor(far);
    if (far != make_far(0, 0, 2, 0)) begin
      fail("next_far reference changed");
    end
    expect_frame(far, 1'b0, 32'h3000);
    expect_marker(FW_CLOSE);
    expect_empty("framing");

    // ZRUN across the end of row writer 0 into writer 1
    far = make_far(0, 0, 63, 53);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd96);
    send(CMD_OP_MFWR, 32'(make_far(0, 5, 7, 3)));
    send(CMD_OP_CLOSE, 32'd3);
    settle();
    expect_frame(far, 1'b1, 0);
    far = successor(far);
    if (far != make_far(0, 1, 0, 0)) begin
      fail("writer wrap reference changed");
    end
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_COPY, make_far(0, 5, 7, 3));
    expect_marker(FW_CLOSE);
    expect_empty("zero run");

    // ZRUN inside a frame, then FDRI fills the rest
    far = make_far(4, 3, 6, 1);
    send(CMD_OP_FAR, 32'(far));
    send_frame_words(32'h4000, 20);
    send(CMD_OP_ZRUN, 32'd20);
    send_frame_words(32'h4000 + 32'd60, 36);
    send(CMD_OP_CLOSE, 32'd3);
    settle();
    for (int index = 0; index < 48; index++) begin
      frame_word_t word;
      word = sink.pop_front();
      if (word.index != 6'(index) || word.far != far ||
          word.data != ((index < 10) ? {32'h4000 + 32'(2 * index + 1), 32'h4000 + 32'(2 * index)} :
                        (index < 30 || index == 47) ? 64'd0 :
                        {32'h4000 + 32'(2 * index + 1), 32'h4000 + 32'(2 * index)})) begin
        fail($sformatf("mixed frame word %0d: %h", index, word.data));
      end
    end
    expect_marker(FW_CLOSE);

    // clear block closes itself at 16 frames
    far = make_far(0, 2, 1, 0);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd768);
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_CLOSE, 32'd3);
    settle();
    for (int frame = 0; frame < 16; frame++) begin
      expect_frame(far, 1'b1, 0);
      far = successor(far);
    end
    expect_marker(FW_CLOSE);
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_CLOSE);
    expect_empty("sixteen frames");

    // MFWR errors: no frame in the block, other block type, missing address
    send(CMD_OP_MFWR, 32'(make_far(0, 0, 1, 0)), 1'b1);
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_ABORT, 32'd0);
    far = make_far(0, 0, 3, 0);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_MFWR, 32'(make_far(1, 0, 4, 0)), 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_MFWR, 32'(make_far(0, 0, 3, 36)), 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 3;
    settle();
    expect_marker(FW_DISCARD);
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_DISCARD);
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_DISCARD);
    expect_empty("MFWR errors");

    // FAR in the middle of a frame, ZRUN on a half word, bad ZRUN counts
    send(CMD_OP_FAR, 32'(far));
    send_frame_words(32'h5000, 4);
    send(CMD_OP_FAR, 32'(far), 1'b1);
    send_frame_words(32'h5000, 4);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_WORD, 32'd1);
    send(CMD_OP_ZRUN, 32'd2, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_ZRUN, 32'd0, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_ZRUN, 32'd769, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 4;
    settle();
    for (int index = 0; index < 2; index++) begin
      if (sink.pop_front().index != 6'(index)) begin
        fail("partial frame before the FAR error");
      end
    end
    for (int marker = 0; marker < 4; marker++) begin
      expect_marker(FW_DISCARD);
    end
    expect_empty("framing errors");

    // class without a mask: error at the first word
    mask_loaded = 5'b11101;
    send(CMD_OP_FAR, 32'(make_far(1, 0, 4, 0)));
    send(CMD_OP_WORD, 32'd1, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 1;
    settle();
    expect_marker(FW_DISCARD);

    // mask frame of class 1 keeps word 47, then the class is pending
    far = make_far(7, 0, 0, 1);
    send(CMD_OP_FAR, 32'(far));
    send_frame_words(32'h6000);
    send(CMD_OP_CLOSE, 32'd3);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_WORD, 32'd1, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_FAR, 32'(make_far(1, 0, 4, 0)));
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_FAR, 32'(make_far(7, 0, 0, 3)));
    send(CMD_OP_ZRUN, 32'd1, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 2;
    settle();
    expect_frame(far, 1'b0, 32'h6000);
    expect_marker(FW_CLOSE);
    expect_marker(FW_DISCARD);
    expect_frame(make_far(1, 0, 4, 0), 1'b1, 0);
    expect_marker(FW_DISCARD);
    expect_empty("mask frames");
    mask_loaded = 5'b11111;

    // mask minor past class 4
    send(CMD_OP_FAR, 32'(make_far(7, 0, 0, 5)));
    send(CMD_OP_ZRUN, 32'd48, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 1;
    settle();
    expect_marker(FW_DISCARD);

    // cipher block: FAR first, at most 16 frames, no partial frame at END
    send(CMD_OP_OPEN, 32'd1);
    send(CMD_OP_WORD, 32'd1, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_OPEN, 32'd1);
    far = make_far(0, 1, 1, 0);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd768);
    send(CMD_OP_ZRUN, 32'd48, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_OPEN, 32'd1);
    send(CMD_OP_FAR, 32'(far));
    send_frame_words(32'h7000, 7);
    send(CMD_OP_END, 32'd0, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    send(CMD_OP_OPEN, 32'd1);
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_MFWR, 32'(far));
    send(CMD_OP_END, 32'd0);
    send(CMD_OP_CLOSE, 32'd0);
    expected_errors += 3;
    settle();
    expect_marker(FW_DISCARD);
    for (int frame = 0; frame < 16; frame++) begin
      expect_frame(far, 1'b1, 0);
      far = successor(far);
    end
    expect_marker(FW_DISCARD);
    for (int index = 0; index < 3; index++) begin
      if (sink.pop_front().index != 6'(index)) begin
        fail("partial frame before END");
      end
    end
    expect_marker(FW_DISCARD);
    far = make_far(0, 1, 1, 0);
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_COPY, far);
    expect_marker(FW_CLOSE);
    expect_empty("cipher blocks");

    // open clear block when a cipher block starts
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd48);
    send(CMD_OP_OPEN, 32'd1, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 1;
    settle();
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_DISCARD);

    // past the last frame of the device
    far = make_far(4, 7, 62, 3);
    if (!far_exists(far) || (next_far(far) != make_far(0, 0, 0, 0)) || !far_is_last(far)) begin
      fail("last frame reference changed");
    end
    send(CMD_OP_FAR, 32'(far));
    send(CMD_OP_ZRUN, 32'd96, 1'b1);
    send(CMD_OP_ABORT, 32'd0);
    expected_errors += 1;
    settle();
    expect_frame(far, 1'b1, 0);
    expect_marker(FW_DISCARD);
    expect_empty("device end");

    // successor against next_far over one whole row writer of every type
    for (int block_type = 0; block_type < 5; block_type++) begin
      far = make_far(block_type, 6, first_column(3'(block_type), 8'd0, 1'b1), 0);
      send(CMD_OP_FAR, 32'(far));
      for (int frame = 0; frame < 16; frame++) begin
        send(CMD_OP_ZRUN, 32'd48);
        send(CMD_OP_CLOSE, 32'd0);
      end
      settle();
      for (int frame = 0; frame < 16; frame++) begin
        expect_frame(far, 1'b1, 0);
        expect_marker(FW_CLOSE);
        far = successor(far);
      end
      expect_empty("successor walk");
    end

    if (stream_errors != expected_errors) begin
      fail($sformatf("%0d stream errors, expected %0d", stream_errors, expected_errors));
    end
    if (stream_events != expected_errors) begin
      fail($sformatf("%0d events, expected %0d", stream_events, expected_errors));
    end
    if (!decomp_idle) begin
      fail("decompressor not idle at the end");
    end

    if ($test$plusargs("break")) begin
      send(CMD_OP_FAR, 32'(make_far(0, 0, 1, 4)));
      send(CMD_OP_WORD, 32'd1, 1'b1);
      send(CMD_OP_WORD, 32'd1);
      settle();
    end

    if (errors == 0) begin
      $display("PASS stream_decomp_tb");
    end else begin
      $display("FAIL stream_decomp_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
