// ============================================================================
// rows_row_writer_tb.sv
// Directed unit test of cfg_row_writer
// ============================================================================

`timescale 1ns / 1ps

module rows_row_writer_tb;
  import cfg_pkg::*;

  localparam int         ROW           = 5;
  localparam logic [2:0] ROW_INDEX     = 3'(ROW);
  localparam int         ERROR_LATENCY = 2;

  typedef struct {
    logic [17:0] address;
    logic [63:0] data;
    logic        first;
    logic        keepdyn;
  } pin_word_t;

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

  logic        rst;
  logic        bus_valid;
  logic [2:0]  bus_row;
  logic        bus_first;
  logic [5:0]  bus_index;
  logic [23:0] bus_far;
  logic [63:0] bus_data;
  logic        row_free;
  logic        row_hold_valid;
  logic [17:0] row_hold_address;
  logic        row_idle;
  logic        verify_request;
  logic [2:0]  verify_class;
  logic        verify_grant;
  logic        mask_bus_valid;
  logic [2:0]  mask_bus_row;
  logic [63:0] mask_bus_data;
  logic        mask_credit;
  logic        verify_error;
  logic        event_valid;
  logic        event_ready;
  logic [3:0]  event_code;
  logic [23:0] event_far;
  logic        scrub_valid;
  logic [2:0]  scrub_row;
  logic        scrub_op;
  logic [17:0] scrub_address;
  logic        scrub_flip_valid;
  logic [5:0]  scrub_flip_index;
  logic [5:0]  scrub_flip_bit;
  logic [63:0] scrub_word47;
  logic        scrub_done;
  logic        scrub_read_valid;
  logic [5:0]  scrub_read_index;
  logic [63:0] scrub_read_data;
  logic        wr_valid;
  logic        wr_first;
  logic        wr_keepdyn;
  logic [17:0] wr_address;
  logic [63:0] wr_data;
  logic        rb_req;
  logic [17:0] rb_address;
  logic        rb_valid;
  logic [63:0] rb_data;

  cfg_row_writer #(
    .ROW (ROW)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .test_enable      (1'b0),
    .bus_valid        (bus_valid),
    .bus_row          (bus_row),
    .bus_first        (bus_first),
    .bus_index        (bus_index),
    .bus_far          (bus_far),
    .bus_data         (bus_data),
    .row_free         (row_free),
    .row_hold_valid   (row_hold_valid),
    .row_hold_address (row_hold_address),
    .row_idle         (row_idle),
    .verify_request   (verify_request),
    .verify_class     (verify_class),
    .verify_grant     (verify_grant),
    .mask_bus_valid   (mask_bus_valid),
    .mask_bus_row     (mask_bus_row),
    .mask_bus_data    (mask_bus_data),
    .mask_credit      (mask_credit),
    .verify_error     (verify_error),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_code       (event_code),
    .event_far        (event_far),
    .scrub_valid      (scrub_valid),
    .scrub_row        (scrub_row),
    .scrub_op         (scrub_op),
    .scrub_address    (scrub_address),
    .scrub_flip_valid (scrub_flip_valid),
    .scrub_flip_index (scrub_flip_index),
    .scrub_flip_bit   (scrub_flip_bit),
    .scrub_word47     (scrub_word47),
    .scrub_done       (scrub_done),
    .scrub_read_valid (scrub_read_valid),
    .scrub_read_index (scrub_read_index),
    .scrub_read_data  (scrub_read_data),
    .wr_valid         (wr_valid),
    .wr_first         (wr_first),
    .wr_keepdyn       (wr_keepdyn),
    .wr_address       (wr_address),
    .wr_data          (wr_data),
    .rb_req           (rb_req),
    .rb_address       (rb_address),
    .rb_valid         (rb_valid),
    .rb_data          (rb_data)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Mask store model
  // --------------------------------------------------------------------------
  // Mask word w of class c; a few bits of each word are dynamic.
  function automatic logic [63:0] mask_word(input int frame_class, input int word);
    return (64'h00F0_0000_0000_0300 << frame_class) ^ (64'(word) << 40);
  endfunction

  bit granted = 0;
  int credits = 0;
  int sent = 0;

  always @(negedge clk) begin
    mask_bus_valid = 1'b0;
    mask_bus_row   = ROW_INDEX;
    if (mask_credit) begin
      credits++;
    end
    if (!granted && verify_request && !rst) begin
      granted = 1;
      credits = 8;
      sent    = 0;
    end else if (granted && !verify_request) begin
      granted = 0;
    end
    verify_grant = granted;
    if (granted && sent < FRAME_WORDS && credits > 0) begin
      mask_bus_valid = 1'b1;
      mask_bus_data  = mask_word(int'(verify_class), sent);
      sent++;
      credits--;
    end
    if (rb_req && verify_request && !(granted && sent >= 8)) begin
      fail("readback request without the grant and a full mask FIFO");
    end
    if (dut.mask_count > 4'd8) begin
      fail("mask FIFO overflow");
    end
  end

  // --------------------------------------------------------------------------
  // Fabric row model
  // --------------------------------------------------------------------------
  logic [63:0] fabric [int];
  pin_word_t   expected [$];
  int          pin_cycles [$];
  int          write_index = 0;
  int          latency = 8;
  int          gap_every = 0;
  int          bad_word = -1;
  int          bad_word2 = -1;
  int          bad_word_cycle = -1;
  int          pending_reads [$];
  int          readback_word = 0;
  int          readback_start = 0;
  bit          readback_busy = 0;
  logic [17:0] readback_address;
  int          requests = 0;
  int          request_cycle = 0;
  bit          stale_words = 0;

  function automatic int fabric_key(input logic [17:0] address, input int word);
    return int'(address) * 64 + word;
  endfunction

  // pin writes against the expected sequence
  always @(negedge clk) begin
    if (wr_valid && !rst) begin
      if (wr_first) begin
        write_index = 0;
      end
      fabric[fabric_key(wr_address, write_index)] = wr_data;
      write_index++;
      pin_cycles.push_back(cycle);
      if (expected.size() == 0) begin
        fail($sformatf("unexpected row write %h %h first %b keep %b", wr_address, wr_data, wr_first, wr_keepdyn));
      end else begin
        pin_word_t want;
        want = expected.pop_front();
        if (wr_address !== want.address || wr_data !== want.data || wr_first !== want.first
            || wr_keepdyn !== want.keepdyn) begin
          fail($sformatf("row write %h %h first %b keep %b, expected %h %h first %b keep %b",
                         wr_address, wr_data, wr_first, wr_keepdyn,
                         want.address, want.data, want.first, want.keepdyn));
        end
      end
    end
  end

  // readback with latency, gaps, dynamic bits and injected upsets
  always @(negedge clk) begin
    rb_valid = 1'b0;
    rb_data  = '0;
    if (stale_words) begin
      rb_valid = 1'b1;
      rb_data  = 64'hDEAD_BEEF_0000_0000 ^ 64'(cycle);
    end
    if (rb_req) begin
      requests++;
      request_cycle    = cycle;
      readback_busy    = 1;
      readback_address = rb_address;
      readback_word    = 0;
      readback_start   = cycle + latency;
    end else if (readback_busy && cycle >= readback_start) begin
      if (gap_every == 0 || (cycle % gap_every) != 0) begin
        logic [63:0] word;
        word = fabric[fabric_key(readback_address, readback_word)];
        word = word ^ (mask_word(int'(readback_address[17:15]), readback_word) & {16{4'(cycle)}});
        if (readback_word == bad_word || readback_word == bad_word2) begin
          word = word ^ 64'h0000_0001_0000_0000;
          if (readback_word == bad_word) begin
            bad_word_cycle = cycle;
          end
        end
        rb_valid = 1'b1;
        rb_data  = word;
        readback_word++;
        if (readback_word == FRAME_WORDS) begin
          readback_busy = 0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Event and error monitors
  // --------------------------------------------------------------------------
  int          error_pulses = 0;
  int          first_error_cycle = -1;
  int          events = 0;
  logic [23:0] last_event_far;

  always @(negedge clk) begin
    if (verify_error) begin
      error_pulses++;
      if (first_error_cycle < 0) begin
        first_error_cycle = cycle;
      end
    end
    event_ready = 1'b0;
    if (event_valid && (cycle % 3) == 0) begin
      event_ready = 1'b1;
      events++;
      last_event_far = event_far;
      if (event_code != EV_VERIFY) begin
        fail("wrong event code");
      end
    end
  end

  int gated_edges = 0;

  always @(posedge dut.gated_clk) begin
    gated_edges++;
  end

  // --------------------------------------------------------------------------
  // Stimulus tasks
  // --------------------------------------------------------------------------
  function automatic logic [63:0] frame_word(input far_t far, input int word);
    return {far, 8'(word), 32'h5A00_0000 ^ 32'(word * 32'h0101_0301)};
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // waits up to a limit for a one-bit condition
  `define WAIT_FOR(condition, limit, what) \
    begin \
      int waited; \
      waited = 0; \
      while (!(condition) && waited <= (limit)) begin \
        @(negedge clk); \
        waited++; \
      end \
      if (!(condition)) begin \
        fail({"timeout waiting for ", what}); \
      end \
    end

  // One frame on the staging bus, its 48 words on consecutive cycles
  task automatic send_frame(input far_t far, output int first_cycle);
    for (int word = 0; word < FRAME_WORDS; word++) begin
      pin_word_t want;
      @(negedge clk);
      bus_valid = 1'b1;
      bus_row   = ROW_INDEX;
      bus_first = word == 0;
      bus_index = 6'(word);
      bus_far   = far;
      bus_data  = frame_word(far, word);
      if (word == 0) begin
        first_cycle = cycle;
      end
      want.address = far_row_addr(far);
      want.data    = frame_word(far, word);
      want.first   = word == 0;
      want.keepdyn = 1'b0;
      expected.push_back(want);
    end
    @(negedge clk);
    bus_valid = 1'b0;
  endtask

  // Waits for the readback of the current frame to finish and the row to
  // drop its verify request.
  task automatic wait_verified(input int limit);
    int waited = 0;
    @(negedge clk);
    while (verify_request !== 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    while (verify_request === 1'b1 && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail("frame not verified in time");
    end
    idle_cycles(6);
  endtask

  function automatic far_t make_far(input int block_type, input int column, input int minor);
    far_t far;
    far            = '0;
    far.block_type = 3'(block_type);
    far.bottom     = ROW_INDEX[2];
    far.row        = {3'd0, ROW_INDEX[1:0]};
    far.column     = 8'(column);
    far.minor      = 7'(minor);
    return far;
  endfunction

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    far_t frame_a;
    far_t frame_b;
    far_t frame_c;
    far_t frame_d;
    far_t frame_e;
    logic [17:0] scrub_target;
    int first_cycle;
    int pins_before;
    int reset_end;
    int edges_before;

    inject = $test$plusargs("inject");

    rst              = 1'b1;
    bus_valid        = 1'b0;
    bus_row          = '0;
    bus_first        = 1'b0;
    bus_index        = '0;
    bus_far          = '0;
    bus_data         = '0;
    verify_grant     = 1'b0;
    event_ready      = 1'b0;
    scrub_valid      = 1'b0;
    scrub_row        = '0;
    scrub_op         = 1'b0;
    scrub_address    = '0;
    scrub_flip_valid = 1'b0;
    scrub_flip_index = '0;
    scrub_flip_bit   = '0;
    scrub_word47     = '0;
    scrub_read_valid = 1'b0;
    scrub_read_index = '0;

    frame_a = make_far(0, 3, 2);
    frame_b = make_far(0, 6, 9);
    frame_c = make_far(1, 4, 17);
    frame_d = make_far(0, 9, 1);
    frame_e = make_far(4, 14, 3);

    // reset, with stale readback words during the drain
    idle_cycles(10);
    rst = 1'b0;
    reset_end = cycle;
    stale_words = 1;
    idle_cycles(3);
    if (row_free !== 1'b1 || row_idle !== 1'b1 || row_hold_valid !== 1'b0) begin
      fail("row not free and idle after reset");
    end

    // write path: each bus word is at the pins one cycle later
    send_frame(frame_a, first_cycle);
    idle_cycles(4);
    if (pin_cycles.size() != FRAME_WORDS || pin_cycles[0] != first_cycle + 1
        || pin_cycles[FRAME_WORDS-1] != first_cycle + FRAME_WORDS) begin
      fail("frame words not written on consecutive cycles one cycle after the bus");
    end
    if (row_free !== 1'b1 || row_hold_valid !== 1'b1 || row_hold_address !== far_row_addr(frame_a)) begin
      fail("hold outputs do not name the unverified frame");
    end
    if (row_idle !== 1'b0) begin
      fail("row idle with a frame in it");
    end
    if (error_pulses != 0) begin
      fail("stale readback words were compared");
    end
    stale_words = 0;

    // verify pass, with dynamic bits changing and gaps in the readback
    latency   = 20;
    gap_every = 5;
    if (inject) begin
      bad_word = 3;
    end
    wait_verified(600);
    if (requests != 1 || request_cycle - reset_end < RB_DRAIN) begin
      fail($sformatf("first readback request %0d cycles after reset", request_cycle - reset_end));
    end
    if (error_pulses != 0 || events != 0) begin
      fail("verify error on a matching readback");
    end
    if (row_idle !== 1'b1 || row_hold_valid !== 1'b0 || row_free !== 1'b1) begin
      fail("row not released after verify");
    end

    // words outside a request are ignored
    stale_words = 1;
    idle_cycles(6);
    stale_words = 0;
    if (error_pulses != 0) begin
      fail("word outside a request was compared");
    end

    // verify mismatch: error two edges after the word, one event per frame
    bad_word          = 5;
    bad_word2         = 30;
    gap_every         = 0;
    latency           = 12;
    first_error_cycle = -1;
    send_frame(frame_b, first_cycle);
    wait_verified(400);
    if (first_error_cycle - bad_word_cycle != ERROR_LATENCY) begin
      fail($sformatf("verify error %0d cycles after the word", first_error_cycle - bad_word_cycle));
    end
    idle_cycles(10);
    if (error_pulses != 2 || events != 1 || last_event_far !== frame_b) begin
      fail($sformatf("mismatch gave %0d errors, %0d events, far %h", error_pulses, events, last_event_far));
    end
    bad_word     = -1;
    bad_word2    = -1;
    error_pulses = 0;
    events       = 0;

    // overlap: the next frame is written while the previous one reads back
    latency = 30;
    send_frame(frame_c, first_cycle);
    `WAIT_FOR(row_free === 1'b1, 20, "row free")
    send_frame(frame_d, first_cycle);
    if (row_free !== 1'b0) begin
      fail("row free with both slots in use");
    end
    if (requests != 3 || first_cycle >= request_cycle + latency + FRAME_WORDS) begin
      fail("second frame did not overlap the first frame's readback");
    end
    wait_verified(400);
    wait_verified(400);
    if (error_pulses != 0 || requests != 4) begin
      fail("overlapped frames not verified cleanly");
    end

    // a load frame is written to the pins once and verified once
    latency     = 5;
    pins_before = pin_cycles.size();
    send_frame(frame_e, first_cycle);
    wait_verified(400);
    if (pin_cycles.size() - pins_before != FRAME_WORDS || pin_cycles[pins_before] != first_cycle + 1
        || pin_cycles[pin_cycles.size()-1] != first_cycle + FRAME_WORDS) begin
      fail($sformatf("frame gave %0d row writes, expected %0d on consecutive cycles one cycle after the bus",
                     pin_cycles.size() - pins_before, FRAME_WORDS));
    end
    if (expected.size() != 0 || requests != 5 || error_pulses != 0) begin
      fail("frame not written and verified once");
    end

    // scrub readback into slot 0
    scrub_target = far_row_addr(frame_a);
    @(negedge clk);
    scrub_valid   = 1'b1;
    scrub_row     = ROW_INDEX;
    scrub_op      = 1'b0;
    scrub_address = scrub_target;
    @(negedge clk);
    scrub_valid = 1'b0;
    `WAIT_FOR(scrub_done === 1'b1, 200, "scrub readback")
    if (rb_address !== scrub_target || verify_request !== 1'b0 || row_free !== 1'b0 || row_idle !== 1'b1) begin
      fail("scrub readback state");
    end

    // slot reads return the stored words two cycles later
    for (int word = 0; word < FRAME_WORDS; word += 9) begin
      logic [63:0] want;
      want = fabric[fabric_key(scrub_target, word)];
      @(negedge clk);
      scrub_read_valid = 1'b1;
      scrub_read_index = 6'(word);
      @(negedge clk);
      scrub_read_valid = 1'b0;
      @(negedge clk);
      if ((scrub_read_data & ~mask_word(0, word)) !== (want & ~mask_word(0, word))) begin
        fail($sformatf("scrub read of word %0d", word));
      end
    end

    // write-back with one flipped bit and a new word 47
    for (int word = 0; word < FRAME_WORDS; word++) begin
      pin_word_t want;
      want.address = scrub_target;
      want.data    = dut.u_sram.u_macro.memory[word];
      want.first   = word == 0;
      want.keepdyn = 1'b1;
      if (word == 7) begin
        want.data[33] = ~want.data[33];
      end
      if (word == FRAME_WORDS - 1) begin
        want.data = 64'h0000_0000_0000_5123;
      end
      expected.push_back(want);
    end
    @(negedge clk);
    scrub_valid      = 1'b1;
    scrub_op         = 1'b1;
    scrub_flip_valid = 1'b1;
    scrub_flip_index = 6'd7;
    scrub_flip_bit   = 6'd33;
    scrub_word47     = 64'h0000_0000_0000_5123;
    @(negedge clk);
    scrub_valid = 1'b0;
    `WAIT_FOR(scrub_done === 1'b1, 200, "scrub write-back")
    idle_cycles(3);
    if (expected.size() != 0 || row_free !== 1'b1) begin
      fail("scrub write-back incomplete or row still claimed");
    end

    // a claim without write-back ends with a release read
    @(negedge clk);
    scrub_valid = 1'b1;
    scrub_op    = 1'b0;
    @(negedge clk);
    scrub_valid = 1'b0;
    `WAIT_FOR(scrub_done === 1'b1, 200, "scrub readback")
    idle_cycles(3);
    if (row_free !== 1'b0) begin
      fail("row free during a scrub claim");
    end
    scrub_read_valid = 1'b1;
    scrub_read_index = 6'd63;
    @(negedge clk);
    scrub_read_valid = 1'b0;
    idle_cycles(3);
    if (row_free !== 1'b1) begin
      fail("release read did not end the claim");
    end

    // idle row: the clock gate is closed
    idle_cycles(5);
    edges_before = gated_edges;
    idle_cycles(50);
    if (gated_edges != edges_before) begin
      fail($sformatf("gated clock ran %0d edges on an idle row", gated_edges - edges_before));
    end

    if (expected.size() != 0) begin
      fail("expected row writes missing");
    end
    if (errors == 0) begin
      $display("rows_row_writer_tb PASS");
      $finish;
    end else begin
      $fatal(1, "rows_row_writer_tb FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #100000;
    $fatal(1, "rows_row_writer_tb timeout");
  end

endmodule
