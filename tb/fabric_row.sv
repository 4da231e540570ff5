// ============================================================================
// fabric_row.sv
// Fabric row model with readback and protocol checks
// ============================================================================

`timescale 1ns/1ps

module fabric_row
  import cfg_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       now,
  input  logic [255:0] marks_passed,
  input  logic         scrub_allowed,

  // row pins of the engine
  input  logic         wr_valid,
  input  logic         wr_first,
  input  logic         wr_keepdyn,
  input  logic [17:0]  wr_addr,
  input  logic [63:0]  wr_data,
  input  logic         rb_req,
  input  logic [17:0]  rb_addr,
  output logic         rb_valid,
  output logic [63:0]  rb_data,

  // state for the testbench
  output logic         active,
  output int           mismatch_words,
  output longint       mismatch_cycle,
  output int           verified_frames,
  output int           verified_number,
  output longint       verified_cycle,
  output int           frames_left,
  output int           frames_pending,
  output int           upsets_waiting,
  output int           frames_written,
  output int           frames_cut,
  output int           stray_words,
  output int           scrub_reads
);

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int EXPECT_DEPTH = 1 << 17;
  localparam int UPSET_DEPTH  = 4096;
  localparam int MASK_WORDS   = CLASSES * FRAME_WORDS;
  localparam int HOLD_DEPTH   = 4;
  localparam int RESET_ENTRY  = 3;
  localparam int RESET_LEAST  = 8;
  localparam int RESET_EXIT   = 2;
  localparam int BURST_MARGIN = 8;

  localparam logic [63:0] FRAME_END = 64'hFFFF_FFFF_FFFF_FFFF;
  localparam logic [47:0] UPSET_END = 48'hFFFF_FFFF_FFFF;

  string folder;
  int    latency      = RB_LATENCY;
  int    gap_percent  = 0;
  bit    flip_dynamic = 1'b0;
  bit    fixed_latency = 1'b0;

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [63:0] masks      [MASK_WORDS];
  logic [63:0] expected   [EXPECT_DEPTH];
  logic [31:0] params     [4];
  logic [47:0] upset_list [UPSET_DEPTH];

  int expect_lines   [$];
  int expect_numbers [$];
  int expect_next = 0;

  int          upset_count = 0;
  int          upset_phase [UPSET_DEPTH];
  logic [17:0] upset_addr  [UPSET_DEPTH];
  int          upset_word  [UPSET_DEPTH];
  int          upset_bit   [UPSET_DEPTH];
  int          upset_state [UPSET_DEPTH];

  // ==========================================================================
  // Fabric contents
  // ==========================================================================
  logic [63:0] stored        [int];
  bit          stored_frames [int];

  // ==========================================================================
  // Frame being written
  // ==========================================================================
  bit          writing       = 1'b0;
  bit          write_cut     = 1'b0;
  bit          write_again   = 1'b0;
  int          write_count   = 0;
  logic [17:0] write_addr    = '0;
  logic        write_keepdyn = 1'b0;
  logic [63:0] write_words   [FRAME_WORDS];

  // an incomplete frame, which the row must drive again in full
  bit          redo_due      = 1'b0;
  logic [17:0] redo_addr     = '0;
  logic        redo_keepdyn  = 1'b0;

  // ==========================================================================
  // Written frames awaiting verification, oldest first
  // ==========================================================================
  int          hold_count = 0;
  logic [17:0] hold_addr      [HOLD_DEPTH];
  int          hold_number    [HOLD_DEPTH];
  bit          hold_requested [HOLD_DEPTH];
  logic [63:0] hold_words     [HOLD_DEPTH][FRAME_WORDS];

  // ==========================================================================
  // Readback in progress
  // ==========================================================================
  bit          burst_on      = 1'b0;
  bit          burst_orphan  = 1'b0;
  bit          burst_verify  = 1'b0;
  bit          burst_bad     = 1'b0;
  int          burst_number  = 0;
  logic [17:0] burst_addr    = '0;
  int          burst_word    = 0;
  int          burst_wait    = 0;
  longint      burst_start   = 0;
  logic [63:0] burst_expect  [FRAME_WORDS];
  logic        readback_valid = 1'b0;
  logic [63:0] readback_data  = '0;

  // ==========================================================================
  // Reset window and counters
  // ==========================================================================
  logic         rst_sampled = 1'b0;
  logic [255:0] marks_seen  = '0;
  int           low_run     = 0;
  int           high_run    = 0;
  bit           entered     = 1'b0;
  bit           armed       = 1'b0;
  bit           in_window   = 1'b0;
  longint       drain_until = 0;

  int     mismatch_count = 0;
  longint mismatch_last  = 0;
  int     verified_count = 0;
  int     verified_last  = 0;
  longint verified_at    = 0;
  int     checked_count  = 0;
  int     cut_count      = 0;
  int     stray_count    = 0;
  int     scrub_count    = 0;

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(input string reason);
    $display("BENCH FAIL row %0d: %s (cycle %0d)", ROW, reason, now);
    $fatal(1, "row %0d: %s", ROW, reason);
  endfunction

  function automatic logic [23:0] full_far(input logic [17:0] address);
    logic [2:0] writer;
    writer = 3'(ROW);
    return {address[17:15], writer[2], 3'b000, writer[1:0], address[14:7], address[6:0]};
  endfunction

  function automatic logic [63:0] mask_word(input logic [17:0] address, input int word);
    int kind;
    kind = int'(address[17:15]);
    if (kind >= CLASSES) begin
      return '0;
    end
    return masks[kind * FRAME_WORDS + word];
  endfunction

  function automatic int store_key(input logic [17:0] address, input int word);
    return (int'(address) << 6) | word;
  endfunction

  function automatic logic [63:0] fabric_word(input logic [17:0] address, input int word);
    int key;
    key = store_key(address, word);
    if (stored.exists(key)) begin
      return stored[key];
    end
    return '0;
  endfunction

  function automatic logic [63:0] random_word();
    return {$urandom(), $urandom()};
  endfunction

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit has_test(input string name);
    string list;
    int    start;
    if (!$value$plusargs("test=%s", list)) begin
      return 1'b0;
    end
    start = 0;
    for (int index = 0; index <= list.len(); index++) begin
      if (index == list.len() || list[index] == ",") begin
        if (list.substr(start, index - 1) == name) begin
          return 1'b1;
        end
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

  // ==========================================================================
  // Loading
  // ==========================================================================
  initial begin
    string name;
    int    value;
    int    line;
    int    number;

    rb_valid        = 1'b0;
    rb_data         = '0;
    active          = 1'b0;
    mismatch_words  = 0;
    mismatch_cycle  = 0;
    verified_frames = 0;
    verified_number = 0;
    verified_cycle  = 0;
    frames_left     = 0;
    frames_pending  = 0;
    upsets_waiting  = 0;
    frames_written  = 0;
    frames_cut      = 0;
    stray_words     = 0;
    scrub_reads     = 0;

    if (!$value$plusargs("case_dir=%s", folder)) begin
      if (!$value$plusargs("case=%s", name)) begin
        fail("no +case given");
      end
      folder = {"tests/cases/", name};
    end

    // masks and behaviour
    if (!file_exists({folder, "/masks.hex"})) begin
      fail({"missing ", folder, "/masks.hex"});
    end
    foreach (masks[index]) begin
      masks[index] = '0;
    end
    $readmemh({folder, "/masks.hex"}, masks);
    if (!file_exists({folder, "/params.hex"})) begin
      fail({"missing ", folder, "/params.hex"});
    end
    foreach (params[index]) begin
      params[index] = '0;
    end
    $readmemh({folder, "/params.hex"}, params);
    latency      = int'(params[0]);
    gap_percent  = int'(params[1]);
    flip_dynamic = params[2] != 0;
    if ($value$plusargs("latency=%d", value)) begin
      latency = value;
    end
    fixed_latency = has_test("latency_bound");
    if (latency < 1 || latency > RB_DRAIN - FRAME_WORDS - BURST_MARGIN) begin
      fail($sformatf("readback latency %0d leaves no room inside RB_DRAIN", latency));
    end
    if (gap_percent < 0 || gap_percent > 90) begin
      fail($sformatf("gap percent %0d out of range", gap_percent));
    end
    if ($value$plusargs("seed=%d", value)) begin
      void'($urandom(value * 8 + ROW));
    end

    // expected frames of this row
    if (!file_exists({folder, "/expect_frames.hex"})) begin
      fail({"missing ", folder, "/expect_frames.hex"});
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expected[index] = FRAME_END;
    end
    $readmemh({folder, "/expect_frames.hex"}, expected);
    line = 0;
    number = 0;
    while (expected[line] != FRAME_END) begin
      if (line + FRAME_WORDS >= EXPECT_DEPTH) begin
        fail("expect_frames.hex has no terminator");
      end
      if (expected[line][63:33] != '0 || expected[line][31:27] != '0) begin
        fail($sformatf("bad frame header %h at line %0d", expected[line], line));
      end
      if (int'(expected[line][26:24]) == ROW) begin
        expect_lines.push_back(line);
        expect_numbers.push_back(number);
      end
      line += FRAME_WORDS + 1;
      number++;
    end
    frames_left = expect_lines.size();

    // upsets of this row
    if (!file_exists({folder, "/upsets.hex"})) begin
      fail({"missing ", folder, "/upsets.hex"});
    end
    for (int index = 0; index < UPSET_DEPTH; index++) begin
      upset_list[index] = UPSET_END;
    end
    $readmemh({folder, "/upsets.hex"}, upset_list);
    for (int index = 0; upset_list[index] != UPSET_END; index++) begin
      logic [23:0] far;
      if (index == UPSET_DEPTH - 1) begin
        fail("upsets.hex has no terminator");
      end
      far = upset_list[index][23:0];
      if (int'({far[20], far[16:15]}) == ROW) begin
        upset_phase[upset_count] = int'(upset_list[index][47:40]);
        upset_word[upset_count]  = int'(upset_list[index][37:32]);
        upset_bit[upset_count]   = int'(upset_list[index][29:24]);
        upset_addr[upset_count]  = far_row_addr(far_t'(far));
        upset_state[upset_count] = 0;
        upset_count++;
      end
    end
    upsets_waiting = upset_count;
  end

  // ==========================================================================
  // Upsets
  // ==========================================================================
  // An upset flips the stored copy when its mark is passed. A frame that is
  // not yet stored then takes the flip when its next write completes, so an
  // upset armed ahead of a load reaches that load's readback.
  function automatic void flip_stored(input int index);
    int key;
    key = store_key(upset_addr[index], upset_word[index]);
    stored[key] = fabric_word(upset_addr[index], upset_word[index]) ^ (64'd1 << upset_bit[index]);
    upset_state[index] = 2;
  endfunction

  function automatic void arm_upsets();
    for (int index = 0; index < upset_count; index++) begin
      if (upset_state[index] == 0 && marks_seen[upset_phase[index]]) begin
        upset_state[index] = 1;
        if (stored_frames.exists(int'(upset_addr[index]))) begin
          flip_stored(index);
        end
      end
    end
  endfunction

  // ==========================================================================
  // Frame writes
  // ==========================================================================
  function automatic void finish_frame();
    int          line;
    logic [63:0] header;
    logic [63:0] difference;
    logic [23:0] far;

    far = full_far(write_addr);
    if (expect_next >= expect_lines.size()) begin
      fail($sformatf("unexpected frame, far %h keepdyn %0b (all %0d expected frames already seen)",
                     far, write_keepdyn, expect_lines.size()));
    end
    line = expect_lines[expect_next];
    header = expected[line];
    if (header[23:0] != far || header[32] != write_keepdyn) begin
      fail($sformatf("frame %0d of the row is far %h keepdyn %0b, expected far %h keepdyn %0b",
                     expect_next, far, write_keepdyn, header[23:0], header[32]));
    end
    for (int word = 0; word < FRAME_WORDS; word++) begin
      difference = write_words[word] ^ expected[line + 1 + word];
      if (write_keepdyn) begin
        difference &= ~mask_word(write_addr, word);
      end
      if (difference != '0) begin
        fail($sformatf("far %h word %0d is %h, expected %h", far, word, write_words[word],
                       expected[line + 1 + word]));
      end
    end
    expect_next++;
    checked_count++;

    // store, keeping dynamic bits on a write-back
    for (int word = 0; word < FRAME_WORDS; word++) begin
      logic [63:0] mask;
      mask = write_keepdyn ? mask_word(write_addr, word) : '0;
      stored[store_key(write_addr, word)] = (write_words[word] & ~mask) | (fabric_word(write_addr, word) & mask);
    end
    stored_frames[int'(write_addr)] = 1'b1;
    for (int index = 0; index < upset_count; index++) begin
      if (upset_state[index] == 1 && upset_addr[index] == write_addr) begin
        flip_stored(index);
      end
    end

    if (!write_keepdyn) begin
      hold_addr[hold_count]      = write_addr;
      hold_number[hold_count]    = expect_numbers[expect_next - 1];
      hold_requested[hold_count] = 1'b0;
      for (int word = 0; word < FRAME_WORDS; word++) begin
        hold_words[hold_count][word] = write_words[word];
      end
      hold_count++;
    end
  endfunction

  function automatic void start_frame();
    write_again = redo_due;
    if (redo_due) begin
      if (wr_addr != redo_addr || wr_keepdyn != redo_keepdyn) begin
        fail($sformatf("incomplete frame %h not driven again before frame %h", redo_addr, wr_addr));
      end
      redo_due = 1'b0;
    end
    if (!wr_keepdyn) begin
      if (hold_count >= 2) begin
        fail($sformatf("frame %h started while the row holds %0d unverified frames", wr_addr, hold_count));
      end
      for (int index = 0; index < hold_count; index++) begin
        if (hold_addr[index] == wr_addr) begin
          fail($sformatf("frame %h written again before its earlier write was verified (%0s)", wr_addr,
                         hold_requested[index] ? $sformatf("%0d words read back", burst_word)
                                               : "no readback requested"));
        end
      end
    end
    writing       = 1'b1;
    write_cut     = low_run > 0;
    write_count   = 0;
    write_addr    = wr_addr;
    write_keepdyn = wr_keepdyn;
  endfunction

  // A row that misses a staging word stops and later drives the whole frame
  // again from word 0, and a reset may cut a frame. Any other short write is
  // an error.
  function automatic void drop_frame();
    writing = 1'b0;
    cut_count++;
    if (write_cut) begin
      return;
    end
    if (write_again) begin
      fail($sformatf("frame %h driven again with a gap after %0d words", write_addr, write_count));
    end
    redo_due     = 1'b1;
    redo_addr    = write_addr;
    redo_keepdyn = write_keepdyn;
  endfunction

  function automatic void watch_write();
    if (wr_valid) begin
      if (wr_first) begin
        if (writing) begin
          drop_frame();
        end
        start_frame();
      end else if (!writing) begin
        fail($sformatf("write word at %h without rowN_wr_first", wr_addr));
      end else if (wr_addr != write_addr || wr_keepdyn != write_keepdyn) begin
        fail($sformatf("address or keepdyn changed inside frame %h (now %h, %0b)", write_addr, wr_addr, wr_keepdyn));
      end
      write_words[write_count] = wr_data;
      write_count++;
      if (write_count == FRAME_WORDS) begin
        writing = 1'b0;
        finish_frame();
      end
    end else if (writing) begin
      drop_frame();
    end
  endfunction

  // ==========================================================================
  // Readback requests
  // ==========================================================================
  function automatic void watch_request();
    int next;
    if (!rb_req) begin
      return;
    end
    if (burst_on) begin
      fail($sformatf("readback request %h while the readback of %h is outstanding", rb_addr, burst_addr));
    end
    if (now < drain_until) begin
      fail($sformatf("readback request %h only %0d cycles after reset", rb_addr, now - (drain_until - RB_DRAIN)));
    end
    if (writing && rb_addr == write_addr) begin
      fail($sformatf("readback request %h while that frame is being written", rb_addr));
    end

    next = -1;
    for (int index = hold_count - 1; index >= 0; index--) begin
      if (!hold_requested[index]) begin
        next = index;
      end
    end

    burst_on     = 1'b1;
    burst_orphan = low_run > 0;
    burst_bad    = 1'b0;
    burst_addr   = rb_addr;
    burst_word   = 0;
    burst_start  = now;
    burst_wait   = fixed_latency ? latency : $urandom_range(latency, 1);

    if (next >= 0) begin
      if (hold_addr[next] != rb_addr) begin
        fail($sformatf("readback request %h, but the next written frame to verify is %h", rb_addr, hold_addr[next]));
      end
      hold_requested[next] = 1'b1;
      burst_verify = 1'b1;
      burst_number = hold_number[next];
      for (int word = 0; word < FRAME_WORDS; word++) begin
        burst_expect[word] = hold_words[next][word];
      end
    end else begin
      // Scrub reads come only from an idle engine and only for real frames.
      if (!scrub_allowed) begin
        fail($sformatf("readback request %h for a frame the row has not written, while the engine is busy", rb_addr));
      end
      if (!far_exists(far_t'(full_far(rb_addr)))) begin
        fail($sformatf("scrub readback of %h, which does not exist", full_far(rb_addr)));
      end
      burst_verify = 1'b0;
      scrub_count++;
    end
  endfunction

  // ==========================================================================
  // Readback words
  // ==========================================================================
  function automatic void drive_readback();
    logic [63:0] value;
    logic [63:0] mask;
    bit          pause;

    readback_valid = 1'b0;
    readback_data  = random_word();

    // Stray words from E4 until shortly before the drain ends, which the
    // engine must ignore because no readback of its own is outstanding.
    if (!burst_on && armed && (in_window || now < drain_until - BURST_MARGIN)) begin
      readback_valid = $urandom_range(1, 0) != 0;
      stray_count += int'(readback_valid);
      return;
    end
    if (!burst_on || burst_start == now) begin
      return;
    end
    if (burst_wait > 1) begin
      burst_wait--;
      return;
    end

    // Gaps stop short of RB_DRAIN, so no burst outlives the engine's drain.
    pause = burst_word > 0 && $urandom_range(99, 0) < gap_percent
            && now + (FRAME_WORDS - burst_word) < burst_start + RB_DRAIN - BURST_MARGIN;
    if (pause) begin
      return;
    end

    mask  = mask_word(burst_addr, burst_word);
    value = fabric_word(burst_addr, burst_word);
    if (flip_dynamic) begin
      value ^= random_word() & mask;
    end
    readback_valid = 1'b1;
    readback_data  = value;

    if (burst_verify && !burst_orphan && ((value ^ burst_expect[burst_word]) & ~mask) != '0) begin
      mismatch_count++;
      mismatch_last = now;
      burst_bad = 1'b1;
    end

    burst_word++;
    if (burst_word == FRAME_WORDS) begin
      burst_on = 1'b0;
      if (burst_verify && !burst_orphan) begin
        for (int index = 0; index < hold_count - 1; index++) begin
          hold_addr[index]      = hold_addr[index + 1];
          hold_number[index]    = hold_number[index + 1];
          hold_requested[index] = hold_requested[index + 1];
          hold_words[index]     = hold_words[index + 1];
        end
        hold_count--;
        if (!burst_bad) begin
          verified_count++;
          verified_last = burst_number;
          verified_at   = now;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Reset window
  // ==========================================================================
  // The engine samples rst_n through two flops and a tree register. Its
  // outputs are idle from the fourth edge that samples rst_n low (E4) to the
  // third that samples it high (F3), and its rows wait RB_DRAIN after that.
  function automatic void track_reset();
    if (!rst_sampled) begin
      low_run++;
      high_run = 0;
      if (low_run == 1) begin
        burst_orphan = 1'b1;
        write_cut    = 1'b1;
      end
      if (low_run == RESET_ENTRY + 1) begin
        entered      = 1'b1;
        armed        = 1'b1;
        if (writing) begin
          cut_count++;
        end
        writing      = 1'b0;
        redo_due     = 1'b0;
        hold_count   = 0;
      end
    end else begin
      if (low_run > 0) begin
        drain_until = now + RESET_EXIT + RB_DRAIN;
      end
      if (low_run > 0 && low_run < RESET_LEAST) begin
        fail($sformatf("rst_n held low for only %0d cycles", low_run));
      end
      low_run = 0;
      high_run++;
      if (high_run > RESET_EXIT + 1) begin
        entered = 1'b0;
      end
    end
    in_window = entered;
  endfunction

  // ==========================================================================
  // Per cycle
  // ==========================================================================
  // rst_n and the marks change on the falling edge, so they are read as the
  // last rising edge sampled them.
  always @(posedge clk) begin
    rst_sampled <= rst_n;
    marks_seen  <= marks_passed;
  end

  always @(negedge clk) begin
    track_reset();
    if (armed && in_window) begin
      if (wr_valid || rb_req) begin
        fail("row write or readback request while the engine is in reset");
      end
    end else if (armed) begin
      watch_write();
      watch_request();
    end
    arm_upsets();
    drive_readback();

    rb_valid        <= readback_valid;
    rb_data         <= readback_data;
    active          <= wr_valid || rb_req || writing || burst_on;
    mismatch_words  <= mismatch_count;
    mismatch_cycle  <= mismatch_last;
    verified_frames <= verified_count;
    verified_number <= verified_last;
    verified_cycle  <= verified_at;
    frames_left     <= expect_lines.size() - expect_next;
    frames_pending  <= hold_count;
    upsets_waiting  <= count_waiting();
    frames_written  <= checked_count;
    frames_cut      <= cut_count;
    stray_words     <= stray_count;
    scrub_reads     <= scrub_count;
  end

  function automatic int count_waiting();
    int waiting;
    waiting = 0;
    for (int index = 0; index < upset_count; index++) begin
      if (upset_state[index] != 2) begin
        waiting++;
      end
    end
    return waiting;
  endfunction

endmodule
