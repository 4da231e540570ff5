// ============================================================================
// rows_scrubber_tb.sv
// Directed unit test of cfg_scrubber
// ============================================================================

`timescale 1ns / 1ps

module rows_scrubber_tb;
  import cfg_pkg::*;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   inject;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                rst;
  logic                ctl_scrub;
  logic [23:0]         scrub_first;
  logic [23:0]         scrub_last;
  logic                parser_idle;
  logic                staging_empty;
  logic [ROWS-1:0]     row_idle;
  logic [CLASSES-1:0]  mask_loaded;
  logic                scrub_valid;
  logic [2:0]          scrub_row;
  logic                scrub_op;
  logic [17:0]         scrub_address;
  logic                scrub_flip_valid;
  logic [5:0]          scrub_flip_index;
  logic [5:0]          scrub_flip_bit;
  logic [63:0]         scrub_word47;
  logic [ROWS-1:0]     scrub_done;
  logic                scrub_read_valid;
  logic [5:0]          scrub_read_index;
  logic [ROWS*64-1:0]  scrub_read_data;
  logic                scrub_request;
  logic [7:0]          scrub_address_mask;
  logic                scrub_grant;
  logic [63:0]         mask_data;
  logic                scrubber_idle;
  logic                event_valid;
  logic                event_ready;
  logic [3:0]          event_code;
  logic [23:0]         event_far;

  cfg_scrubber dut (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .ctl_scrub          (ctl_scrub),
    .scrub_first        (scrub_first),
    .scrub_last         (scrub_last),
    .parser_idle        (parser_idle),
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
    .scrub_request      (scrub_request),
    .scrub_address_mask (scrub_address_mask),
    .scrub_grant        (scrub_grant),
    .mask_data          (mask_data),
    .scrubber_idle      (scrubber_idle),
    .event_valid        (event_valid),
    .event_ready        (event_ready),
    .event_code         (event_code),
    .event_far          (event_far)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Reference code
  // --------------------------------------------------------------------------
  // Dynamic bits of mask word w of class c. Word 47 has none.
  function automatic logic [63:0] mask_word(input int frame_class, input int word);
    if (word == CHECK_WORD) begin
      return '0;
    end
    return (64'h0030_0000_0C00_0081 << frame_class) | (64'h1 << (16 + word));
  endfunction

  // Word 47 built bit by bit from the code's definition. The column table
  // and the loop bound are set at run time, because an unrolled bit loop
  // makes the simulator's C++ too large to compile.
  logic [5:0] code_column [FRAME_WORDS];
  int         word_bits = 64;

  initial begin
    for (int word = 0; word < FRAME_WORDS; word++) begin
      code_column[word] = word_code(6'(word));
    end
  end

  function automatic logic [63:0] check_word(input logic [63:0] frame [FRAME_WORDS], input int frame_class,
                                             input logic [1:0] count);
    logic [11:0] code;
    logic        parity;
    code   = '0;
    parity = 1'b0;
    for (int word = 0; word < CHECK_WORD; word++) begin
      for (int bit_index = 0; bit_index < word_bits; bit_index++) begin
        if (frame[word][bit_index] && !mask_word(frame_class, word)[bit_index]) begin
          code   = code ^ {code_column[word], 6'(bit_index)};
          parity = ~parity;
        end
      end
    end
    for (int bit_index = 0; bit_index < 2; bit_index++) begin
      if (count[bit_index]) begin
        code   = code ^ {code_column[CHECK_WORD], 6'(COUNT_LSB + bit_index)};
        parity = ~parity;
      end
    end
    return {48'd0, count, 1'b0, parity ^ (^code), code};
  endfunction

  // --------------------------------------------------------------------------
  // Fabric and row writer models
  // --------------------------------------------------------------------------
  logic [63:0] fabric [longint];
  logic [63:0] slot [FRAME_WORDS];
  int          done_cycle = -1;
  int          done_row;
  bit          claimed = 0;
  int          readbacks = 0;
  int          writebacks = 0;
  int          releases = 0;
  logic [23:0] visited [$];
  logic [23:0] claim_far;
  int          read_queue_cycle [$];
  int          read_queue_index [$];
  int          read_queue_row [$];
  logic [63:0] last_word47;
  logic        last_flip_valid;
  logic [5:0]  last_flip_index;
  logic [5:0]  last_flip_bit;

  function automatic longint fabric_key(input logic [23:0] far, input int word);
    return longint'(far) * 64 + word;
  endfunction

  function automatic logic [23:0] far_of(input logic [2:0] row, input logic [17:0] address);
    far_t far;
    far            = '0;
    far.block_type = address[17:15];
    far.bottom     = row[2];
    far.row        = {3'd0, row[1:0]};
    far.column     = address[14:7];
    far.minor      = address[6:0];
    return far;
  endfunction

  always @(negedge clk) begin
    scrub_done = '0;
    if (done_cycle == cycle) begin
      scrub_done[done_row] = 1'b1;
    end

    // slot reads answer two cycles later from a register
    scrub_read_data = 'x;
    if (read_queue_cycle.size() != 0 && read_queue_cycle[0] == cycle) begin
      void'(read_queue_cycle.pop_front());
      scrub_read_data[read_queue_row[0]*64 +: 64] = slot[read_queue_index[0]];
      void'(read_queue_row.pop_front());
      void'(read_queue_index.pop_front());
    end

    if (!rst && scrub_read_valid) begin
      if (!claimed) begin
        fail("scrub read without a claimed row");
      end else if (scrub_read_index == 6'd63) begin
        claimed = 0;
        releases++;
      end else begin
        read_queue_cycle.push_back(cycle + 2);
        read_queue_index.push_back(int'(scrub_read_index));
        read_queue_row.push_back(done_row);
      end
    end

    if (!rst && scrub_valid) begin
      if (!scrub_op) begin
        if (claimed) begin
          fail("readback on a row that is still claimed");
        end
        claimed   = 1;
        claim_far = far_of(scrub_row, scrub_address);
        visited.push_back(claim_far);
        for (int word = 0; word < FRAME_WORDS; word++) begin
          slot[word] = fabric[fabric_key(claim_far, word)];
        end
        readbacks++;
        done_row   = int'(scrub_row);
        done_cycle = cycle + 30;
      end else begin
        if (!claimed || far_of(scrub_row, scrub_address) != claim_far) begin
          fail("write-back without the matching readback");
        end
        for (int word = 0; word < FRAME_WORDS; word++) begin
          logic [63:0] value;
          value = slot[word];
          if (scrub_flip_valid && word == int'(scrub_flip_index)) begin
            value[scrub_flip_bit] = ~value[scrub_flip_bit];
          end
          if (word == CHECK_WORD) begin
            value = scrub_word47;
          end
          fabric[fabric_key(claim_far, word)] = value;
        end
        last_word47     = scrub_word47;
        last_flip_valid = scrub_flip_valid;
        last_flip_index = scrub_flip_index;
        last_flip_bit   = scrub_flip_bit;
        writebacks++;
        claimed    = 0;
        done_row   = int'(scrub_row);
        done_cycle = cycle + 50;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Mask store model
  // --------------------------------------------------------------------------
  // Grants are withheld now and then, and data comes two cycles after.
  int mask_queue_cycle [$];
  int mask_queue_address [$];

  always @(negedge clk) begin
    if (mask_queue_cycle.size() != 0 && mask_queue_cycle[0] == cycle) begin
      int address;
      void'(mask_queue_cycle.pop_front());
      address   = mask_queue_address.pop_front();
      mask_data = mask_word(address / FRAME_WORDS, address % FRAME_WORDS);
    end
    scrub_grant = scrub_request && (cycle % 7) != 3;
    if (scrub_grant) begin
      mask_queue_cycle.push_back(cycle + 2);
      mask_queue_address.push_back(int'(scrub_address_mask));
    end
  end

  // --------------------------------------------------------------------------
  // Event monitor
  // --------------------------------------------------------------------------
  logic [3:0]  event_codes [$];
  logic [23:0] event_fars [$];

  always @(negedge clk) begin
    event_ready = 1'b0;
    if (event_valid && (cycle % 4) == 1) begin
      event_ready = 1'b1;
      event_codes.push_back(event_code);
      event_fars.push_back(event_far);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus and check tasks
  // --------------------------------------------------------------------------
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic far_t make_far(input int block_type, input int writer, input int column, input int minor);
    far_t far;
    far            = '0;
    far.block_type = 3'(block_type);
    far.bottom     = 1'(writer >> 2);
    far.row        = 5'(writer & 3);
    far.column     = 8'(column);
    far.minor      = 7'(minor);
    return far;
  endfunction

  // A frame with a valid check word and a count, written to the fabric.
  task automatic store_frame(input far_t far, input logic [1:0] count);
    logic [63:0] frame [FRAME_WORDS];
    for (int word = 0; word < CHECK_WORD; word++) begin
      frame[word] = {far, 8'(word), 32'(far) * 32'h9E37_79B9 + 32'(word * 7919)};
    end
    frame[CHECK_WORD] = '0;
    frame[CHECK_WORD] = check_word(frame, int'(far.block_type), count);
    for (int word = 0; word < FRAME_WORDS; word++) begin
      fabric[fabric_key(far, word)] = frame[word];
    end
  endtask

  task automatic flip_bit(input far_t far, input int word, input int bit_index);
    fabric[fabric_key(far, word)][bit_index] = ~fabric[fabric_key(far, word)][bit_index];
  endtask

  // Scrubs one frame alone: runs a single-frame range until that frame has
  // been read back once and finished, then stops the scrubber.
  task automatic scrub_one(input far_t far);
    int start;
    event_codes.delete();
    event_fars.delete();
    readbacks   = 0;
    writebacks  = 0;
    releases    = 0;
    scrub_first = far;
    scrub_last  = far;
    ctl_scrub   = 1'b1;
    start       = cycle;
    while (!(readbacks >= 1 && !claimed) && cycle - start < 2000) begin
      @(negedge clk);
    end
    ctl_scrub = 1'b0;
    while (!scrubber_idle && cycle - start < 2000) begin
      @(negedge clk);
    end
    idle_cycles(10);
    if (!scrubber_idle || readbacks != 1) begin
      fail($sformatf("scrub of %h did not finish alone (%0d readbacks)", far, readbacks));
    end
  endtask

  task automatic expect_events(input string name, input logic [3:0] codes [$], input far_t far);
    if (event_codes.size() != codes.size()) begin
      fail($sformatf("%s: %0d events, expected %0d", name, event_codes.size(), codes.size()));
      return;
    end
    foreach (codes[index]) begin
      if (event_codes[index] != codes[index] || event_fars[index] != far) begin
        fail($sformatf("%s: event %0d code %0d far %h", name, index, event_codes[index], event_fars[index]));
      end
    end
  endtask

  task automatic expect_writeback(input string name, input far_t far, input logic [1:0] count,
                                  input logic flip_valid, input int flip_word, input int flip_bit_index);
    logic [63:0] frame [FRAME_WORDS];
    for (int word = 0; word < FRAME_WORDS; word++) begin
      frame[word] = fabric[fabric_key(far, word)];
    end
    if (writebacks != 1 || releases != 0) begin
      fail($sformatf("%s: %0d write-backs, %0d releases", name, writebacks, releases));
      return;
    end
    if (last_word47 !== check_word(frame, int'(far.block_type), count)) begin
      fail($sformatf("%s: word 47 %h, expected %h", name, last_word47, check_word(frame, int'(far.block_type), count)));
    end
    if (last_flip_valid !== flip_valid
        || (flip_valid && (int'(last_flip_index) != flip_word || int'(last_flip_bit) != flip_bit_index))) begin
      fail($sformatf("%s: flip %b word %0d bit %0d", name, last_flip_valid, last_flip_index, last_flip_bit));
    end
  endtask

  task automatic expect_nothing_written(input string name);
    if (writebacks != 0 || releases != 1) begin
      fail($sformatf("%s: %0d write-backs, %0d releases", name, writebacks, releases));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    far_t frame;
    far_t range_frames [4];
    logic [3:0] none [$];
    logic [3:0] corrected [$];
    logic [3:0] persistent [$];
    logic [3:0] double [$];
    logic [11:0] column;
    int start;

    inject = $test$plusargs("inject");

    none       = {};
    corrected  = {EV_CORRECTED};
    persistent = {EV_CORRECTED, EV_PERSISTENT};
    double     = {EV_DOUBLE};

    rst           = 1'b1;
    ctl_scrub     = 1'b0;
    scrub_first   = '0;
    scrub_last    = '0;
    parser_idle   = 1'b1;
    staging_empty = 1'b1;
    row_idle      = '1;
    mask_loaded   = 5'b11111;
    scrub_done    = '0;
    event_ready   = 1'b0;
    mask_data     = '0;
    idle_cycles(5);
    rst = 1'b0;
    idle_cycles(3);

    // clean frame: nothing written, the row is released
    frame = make_far(0, 3, 5, 11);
    store_frame(frame, 2'd0);
    scrub_one(frame);
    expect_nothing_written("clean");
    expect_events("clean", none, frame);

    // dynamic bits are outside the code
    flip_bit(frame, 2, 0);
    flip_bit(frame, 9, 25);
    scrub_one(frame);
    expect_nothing_written("dynamic");
    expect_events("dynamic", none, frame);

    // single data bit
    frame = make_far(0, 6, 9, 3);
    store_frame(frame, 2'd0);
    flip_bit(frame, 10, 37);
    if (inject) begin
      flip_bit(frame, 30, 3);
    end
    scrub_one(frame);
    expect_writeback("data", frame, 2'd1, 1'b1, 10, 37);
    expect_events("data", corrected, frame);

    // single check bit
    frame = make_far(1, 1, 12, 40);
    store_frame(frame, 2'd1);
    flip_bit(frame, CHECK_WORD, 5);
    scrub_one(frame);
    expect_writeback("check", frame, 2'd2, 1'b0, 0, 0);
    expect_events("check", corrected, frame);

    // overall parity bit
    frame = make_far(2, 4, 0, 1);
    store_frame(frame, 2'd0);
    flip_bit(frame, CHECK_WORD, 12);
    scrub_one(frame);
    expect_writeback("parity", frame, 2'd1, 1'b0, 0, 0);
    expect_events("parity", corrected, frame);

    // single count bit: a stored count of 1 reads as 3 and is restored
    frame = make_far(3, 7, 32, 0);
    store_frame(frame, 2'd1);
    flip_bit(frame, CHECK_WORD, COUNT_LSB + 1);
    scrub_one(frame);
    expect_writeback("count", frame, 2'd2, 1'b0, 0, 0);
    expect_events("count", corrected, frame);

    // the count reaches 3, then saturates without a second report
    frame = make_far(4, 2, 6, 2);
    store_frame(frame, 2'd2);
    flip_bit(frame, 46, 63);
    scrub_one(frame);
    expect_writeback("count 3", frame, 2'd3, 1'b1, 46, 63);
    expect_events("count 3", persistent, frame);
    flip_bit(frame, 0, 8);
    scrub_one(frame);
    expect_writeback("count saturated", frame, 2'd3, 1'b1, 0, 8);
    expect_events("count saturated", corrected, frame);

    // double data error
    frame = make_far(0, 0, 20, 7);
    store_frame(frame, 2'd0);
    flip_bit(frame, 4, 12);
    flip_bit(frame, 33, 50);
    scrub_one(frame);
    expect_nothing_written("double");
    expect_events("double", double, frame);

    // a syndrome that names a dynamic bit is a double error
    frame = make_far(0, 5, 21, 8);
    store_frame(frame, 2'd0);
    column = {word_code(6'd3), 6'd7};
    for (int bit_index = 0; bit_index < 12; bit_index++) begin
      if (column[bit_index]) begin
        flip_bit(frame, CHECK_WORD, bit_index);
      end
    end
    if (!(^column)) begin
      flip_bit(frame, CHECK_WORD, 12);
    end
    scrub_one(frame);
    expect_nothing_written("dynamic syndrome");
    expect_events("dynamic syndrome", double, frame);

    // walk: next_far() order across a block type, the unloaded class
    // skipped, and a wrap from SCRUB1 to SCRUB0
    range_frames[0] = make_far(0, 7, 63, 52);
    range_frames[1] = make_far(0, 7, 63, 53);
    range_frames[2] = make_far(1, 0, 4, 0);
    range_frames[3] = make_far(1, 0, 4, 1);
    foreach (range_frames[index]) begin
      store_frame(range_frames[index], 2'd0);
    end
    mask_loaded = 5'b00011;
    visited.delete();
    scrub_first = range_frames[0];
    scrub_last  = range_frames[3];
    ctl_scrub   = 1'b1;
    start       = cycle;
    while (visited.size() < 5 && cycle - start < 3000) begin
      @(negedge clk);
    end
    ctl_scrub = 1'b0;
    while (!scrubber_idle) begin
      @(negedge clk);
    end
    if (visited.size() != 5 || visited[0] != range_frames[0] || visited[1] != range_frames[1]
        || visited[2] != range_frames[2] || visited[3] != range_frames[3] || visited[4] != range_frames[0]) begin
      fail($sformatf("walk visited %p", visited));
    end
    visited.delete();
    mask_loaded = 5'b00010;
    ctl_scrub   = 1'b1;
    start       = cycle;
    while (visited.size() < 3 && cycle - start < 3000) begin
      @(negedge clk);
    end
    ctl_scrub = 1'b0;
    while (!scrubber_idle) begin
      @(negedge clk);
    end
    if (visited.size() != 3 || visited[0] != range_frames[2] || visited[1] != range_frames[3]
        || visited[2] != range_frames[2]) begin
      fail($sformatf("walk without class 0 visited %p", visited));
    end
    mask_loaded = 5'b11111;

    // a load that starts mid-frame lets the frame finish, then the walk
    // stops and later resumes at the next frame
    frame = make_far(0, 1, 1, 0);
    store_frame(frame, 2'd0);
    flip_bit(frame, 40, 40);
    store_frame(make_far(0, 1, 1, 1), 2'd0);
    visited.delete();
    writebacks  = 0;
    scrub_first = frame;
    scrub_last  = make_far(0, 1, 1, 1);
    ctl_scrub   = 1'b1;
    while (visited.size() < 1) begin
      @(negedge clk);
    end
    parser_idle = 1'b0;
    idle_cycles(400);
    if (writebacks != 1 || visited.size() != 1 || !scrubber_idle) begin
      fail("frame in hand not finished, or the walk went on during a load");
    end
    parser_idle = 1'b1;
    while (visited.size() < 2) begin
      @(negedge clk);
    end
    ctl_scrub = 1'b0;
    while (!scrubber_idle) begin
      @(negedge clk);
    end
    if (visited[1] != make_far(0, 1, 1, 1)) begin
      fail("walk did not resume at the next frame");
    end

    if (errors == 0) begin
      $display("rows_scrubber_tb PASS");
      $finish;
    end else begin
      $fatal(1, "rows_scrubber_tb FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #200000;
    $fatal(1, "rows_scrubber_tb timeout");
  end

endmodule
