// ============================================================================
// squall_cfg_tb.sv
// Self-checking top-level testbench of the frame engine
// ============================================================================

`timescale 1ns/1ps

module squall_cfg_tb;

  import cfg_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int STIMULUS_DEPTH = 1 << 17;
  localparam int EVENT_LINES    = 1 << 14;
  localparam int RESET_CYCLES   = 20;
  localparam int RESET_ENTRY    = 3;
  localparam int RESET_EXIT     = 2;
  localparam int QUIET_CYCLES   = 200;
  localparam int VERIFY_LIMIT   = 5;
  localparam int VERIFY_CYCLES  = 4;
  localparam int VERIFY_CAUSE   = 8;
  localparam int KEY_BUSY_LIMIT = 40;
  localparam int SCRUB_GRACE    = 64;
  localparam int EVENT_FLUSH    = 64;
  localparam int DRAIN_LIMIT    = 30000;
  localparam int BLOCK_SPAN     = 3;
  localparam int KEY_CHECK_EDGE = 2;
  localparam int TAG_WORDS      = 5;

  localparam real THROTTLE_SHARE = 0.95;

  localparam logic [7:0] KIND_PACKET    = 8'h01;
  localparam logic [7:0] KIND_KEY       = 8'h02;
  localparam logic [7:0] KIND_IDLE      = 8'h03;
  localparam logic [7:0] KIND_QUIET     = 8'h04;
  localparam logic [7:0] KIND_RESET     = 8'h05;
  localparam logic [7:0] KIND_WAIT      = 8'h06;
  localparam logic [7:0] KIND_MARK      = 8'h07;
  localparam logic [7:0] KIND_CHECK     = 8'h08;
  localparam logic [7:0] KIND_KEY_AFTER = 8'h09;
  localparam logic [7:0] KIND_END       = 8'hFF;

  localparam logic [27:0] EVENT_END = 28'hFFF_FFFF;

  string  case_name;
  string  folder;
  string  tests;
  real    period_ns     = 1.0;
  int     throttle      = 0;
  bit     throttled     = 1'b0;
  int     latency       = RB_LATENCY;
  longint stall_limit   = 20000;
  longint max_cycles    = 100000;

  // ==========================================================================
  // Engine pins
  // ==========================================================================
  logic        cfg_clk          = 1'b0;
  logic        scan_clk         = 1'b0;
  logic        rst_n            = 1'b0;
  logic        pkt_valid        = 1'b0;
  logic [31:0] pkt_data         = '0;
  logic        pkt_ready;
  logic        key_valid        = 1'b0;
  logic [2:0]  key_index        = '0;
  logic [31:0] key_data         = '0;
  logic        key_ready;
  logic        sts_busy;
  logic        sts_verify_error;
  logic        sts_crc_error;
  logic        sts_auth_error;
  logic        sts_event_valid;
  logic [3:0]  sts_event_code;
  logic [23:0] sts_event_far;
  logic        scan_en          = 1'b0;
  logic        scan_mode        = 1'b0;
  logic [15:0] scan_in          = '0;
  logic [15:0] scan_out;

  logic        row_wr_valid   [ROWS];
  logic        row_wr_first   [ROWS];
  logic        row_wr_keepdyn [ROWS];
  logic [17:0] row_addr       [ROWS];
  logic [63:0] row_wr_data    [ROWS];
  logic        row_rb_req     [ROWS];
  logic [17:0] row_rb_addr    [ROWS];
  logic        row_rb_valid   [ROWS];
  logic [63:0] row_rb_data    [ROWS];

  // ==========================================================================
  // Fabric row state
  // ==========================================================================
  logic   row_active          [ROWS];
  int     row_mismatch_words  [ROWS];
  longint row_mismatch_cycle  [ROWS];
  int     row_verified_frames [ROWS];
  int     row_verified_number [ROWS];
  longint row_verified_cycle  [ROWS];
  int     row_frames_left     [ROWS];
  int     row_frames_pending  [ROWS];
  int     row_upsets_waiting  [ROWS];
  int     row_frames_written  [ROWS];
  int     row_frames_cut      [ROWS];
  int     row_stray_words     [ROWS];
  int     row_scrub_reads     [ROWS];

  longint       now           = 0;
  logic         rst_sampled   = 1'b0;
  logic [255:0] marks_passed  = '0;
  logic         scrub_allowed = 1'b0;

  // ==========================================================================
  // Verify latency state
  // ==========================================================================
  int     mismatch_seen [ROWS];
  bit     unanswered     = 1'b0;
  longint unanswered_at  = 0;
  int     unanswered_row = 0;
  longint last_mismatch  = -1000;
  bit     verify_before  = 1'b0;
  longint verify_slowest = -1;

  // ==========================================================================
  // Engine
  // ==========================================================================
  `define ROW_PINS(N) \
    .row``N``_wr_valid   (row_wr_valid[N]),   \
    .row``N``_wr_first   (row_wr_first[N]),   \
    .row``N``_wr_keepdyn (row_wr_keepdyn[N]), \
    .row``N``_addr       (row_addr[N]),       \
    .row``N``_wr_data    (row_wr_data[N]),    \
    .row``N``_rb_req     (row_rb_req[N]),     \
    .row``N``_rb_addr    (row_rb_addr[N]),    \
    .row``N``_rb_valid   (row_rb_valid[N]),   \
    .row``N``_rb_data    (row_rb_data[N]),

  squall_cfg dut (
    .cfg_clk          (cfg_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .pkt_valid        (pkt_valid),
    .pkt_data         (pkt_data),
    .pkt_ready        (pkt_ready),
    .key_valid        (key_valid),
    .key_index        (key_index),
    .key_data         (key_data),
    .key_ready        (key_ready),
    .sts_busy         (sts_busy),
    .sts_verify_error (sts_verify_error),
    .sts_crc_error    (sts_crc_error),
    .sts_auth_error   (sts_auth_error),
    .sts_event_valid  (sts_event_valid),
    .sts_event_code   (sts_event_code),
    .sts_event_far    (sts_event_far),
    `ROW_PINS(0)
    `ROW_PINS(1)
    `ROW_PINS(2)
    `ROW_PINS(3)
    `ROW_PINS(4)
    `ROW_PINS(5)
    `ROW_PINS(6)
    `ROW_PINS(7)
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  `undef ROW_PINS

  // ==========================================================================
  // Fabric rows
  // ==========================================================================
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    fabric_row #(
      .ROW (row)
    ) u_row (
      .clk             (cfg_clk),
      .rst_n           (rst_n),
      .now             (now),
      .marks_passed    (marks_passed),
      .scrub_allowed   (scrub_allowed),
      .wr_valid        (row_wr_valid[row]),
      .wr_first        (row_wr_first[row]),
      .wr_keepdyn      (row_wr_keepdyn[row]),
      .wr_addr         (row_addr[row]),
      .wr_data         (row_wr_data[row]),
      .rb_req          (row_rb_req[row]),
      .rb_addr         (row_rb_addr[row]),
      .rb_valid        (row_rb_valid[row]),
      .rb_data         (row_rb_data[row]),
      .active          (row_active[row]),
      .mismatch_words  (row_mismatch_words[row]),
      .mismatch_cycle  (row_mismatch_cycle[row]),
      .verified_frames (row_verified_frames[row]),
      .verified_number (row_verified_number[row]),
      .verified_cycle  (row_verified_cycle[row]),
      .frames_left     (row_frames_left[row]),
      .frames_pending  (row_frames_pending[row]),
      .upsets_waiting  (row_upsets_waiting[row]),
      .frames_written  (row_frames_written[row]),
      .frames_cut      (row_frames_cut[row]),
      .stray_words     (row_stray_words[row]),
      .scrub_reads     (row_scrub_reads[row])
    );
  end

  // ==========================================================================
  // Clock and cycle count
  // ==========================================================================
  // Testbench processes sample and drive on the falling edge, so every pin
  // is stable around the rising edge that the engine uses. Monitors read
  // rst_n as the last rising edge sampled it, since the player drives it on
  // the same falling edge.
  initial begin
    real half;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    forever begin
      #(half) cfg_clk = ~cfg_clk;
    end
  end

  always @(posedge cfg_clk) begin
    now         <= now + 1;
    rst_sampled <= rst_n;
  end

  // ==========================================================================
  // Helpers
  // ==========================================================================
  function automatic void fail(input string reason);
    $display("BENCH FAIL %s (case %s, cycle %0d)", reason, case_name, now);
    $fatal(1, "%s", reason);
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
    int start;
    start = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        if (tests.substr(start, index - 1) == name) begin
          return 1'b1;
        end
        start = index + 1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit rows_active();
    for (int row = 0; row < ROWS; row++) begin
      if (row_wr_valid[row] || row_rb_req[row] || row_active[row]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic bit rows_drained();
    for (int row = 0; row < ROWS; row++) begin
      if (row_frames_left[row] != 0 || row_frames_pending[row] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [47:0] stimulus        [STIMULUS_DEPTH];
  logic [31:0] params          [4];
  logic [27:0] event_list      [EVENT_LINES];
  logic [2:0]  flags_expected  [1];
  int          events_expected [logic [27:0]];
  int          event_total     = 0;
  int          packet_words    = 0;
  longint      stimulus_waits  = 0;

  string case_files [7] = '{"stimulus.hex", "params.hex", "masks.hex", "expect_frames.hex", "expect_events.hex",
                            "expect_flags.hex", "upsets.hex"};

  task automatic load_case();
    string path;
    string name;
    int    value;
    int    start;

    if (!$value$plusargs("case=%s", case_name)) begin
      fail("no +case given");
    end
    if (!$value$plusargs("case_dir=%s", folder)) begin
      folder = {"tests/cases/", case_name};
    end
    if (!$value$plusargs("test=%s", tests)) begin
      tests = "";
    end
    start = 0;
    for (int index = 0; index <= tests.len(); index++) begin
      if (index == tests.len() || tests[index] == ",") begin
        name = tests.substr(start, index - 1);
        if (name != "" && name != "latency_bound" && name != "reset_in_write") begin
          fail({"unknown +test switch ", name});
        end
        start = index + 1;
      end
    end

    foreach (case_files[index]) begin
      path = {folder, "/", case_files[index]};
      if (!file_exists(path)) begin
        fail({"missing case file ", path});
      end
    end

    for (int index = 0; index < STIMULUS_DEPTH; index++) begin
      stimulus[index] = {KIND_END, 40'd0};
    end
    $readmemh({folder, "/stimulus.hex"}, stimulus);
    foreach (params[index]) begin
      params[index] = '0;
    end
    $readmemh({folder, "/params.hex"}, params);
    for (int index = 0; index < EVENT_LINES; index++) begin
      event_list[index] = EVENT_END;
    end
    $readmemh({folder, "/expect_events.hex"}, event_list);
    $readmemh({folder, "/expect_flags.hex"}, flags_expected);

    for (int index = 0; event_list[index] != EVENT_END; index++) begin
      if (index == EVENT_LINES - 1) begin
        fail("expect_events.hex has no terminator");
      end
      if (events_expected.exists(event_list[index])) begin
        events_expected[event_list[index]]++;
      end else begin
        events_expected[event_list[index]] = 1;
      end
      event_total++;
    end
    for (int index = 0; stimulus[index][47:40] != KIND_END; index++) begin
      if (index == STIMULUS_DEPTH - 1) begin
        fail("stimulus.hex has no end record");
      end
      if (stimulus[index][47:40] == KIND_PACKET) begin
        packet_words++;
      end
      if (stimulus[index][47:40] == KIND_IDLE || stimulus[index][47:40] == KIND_WAIT) begin
        stimulus_waits += longint'(stimulus[index][31:0]);
      end
    end

    throttle = int'(params[3]);
    if ($value$plusargs("throttle=%d", value)) begin
      throttled = 1'b1;
      throttle  = value;
    end else if ($test$plusargs("throttle")) begin
      fail("+throttle needs a word spacing in cycles, as +throttle=N");
    end
    if ($value$plusargs("latency=%d", value)) begin
      latency = value;
    end else begin
      latency = int'(params[0]);
    end
    // The watchdog allows twenty cycles a packet word at the offered rate.
    max_cycles += stimulus_waits + 20 * longint'(packet_words) * longint'((throttle > 1) ? throttle : 1);
    void'($value$plusargs("stall_limit=%d", stall_limit));
    void'($value$plusargs("max_cycles=%d", max_cycles));

    $display("case %s: %0d packet words, %0d expected events, flags %b", case_name, packet_words, event_total,
             flags_expected[0]);
    $display("latency %0d, gaps %0d%%, dynamic flips %0d, throttle %0d, watchdog %0d cycles", latency, params[1],
             params[2], throttle, max_cycles);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  longint next_packet_cycle = 0;
  longint packet_edges [$];
  logic [31:0] packet_sent [$];
  bit     key_after_busy    = 1'b0;
  int     write_depth [ROWS];
  bit     key_busy          = 1'b0;
  longint key_busy_since    = 0;
  longint key_busy_longest  = -1;

  task automatic send_packet(input logic [31:0] word);
    longint offered;
    bit     ready;
    while (now < next_packet_cycle) begin
      @(negedge cfg_clk);
    end
    offered = now;
    pkt_valid = 1'b1;
    pkt_data  = word;
    do begin
      ready = pkt_ready;
      @(negedge cfg_clk);
      if (now - offered > stall_limit) begin
        fail($sformatf("packet word %h not taken within %0d cycles", word, stall_limit));
      end
    end while (!ready);
    packet_edges.push_back(now);
    packet_sent.push_back(word);
    pkt_valid = 1'b0;
    pkt_data  = $urandom();
    next_packet_cycle = now + throttle - 1;
  endtask

  task automatic send_key(input logic [2:0] index, input logic [31:0] word);
    longint offered;
    bit     ready;
    while (key_after_busy) begin
      @(negedge cfg_clk);
    end
    offered = now;
    key_valid = 1'b1;
    key_index = index;
    key_data  = word;
    do begin
      ready = key_ready;
      @(negedge cfg_clk);
      if (now - offered > stall_limit) begin
        fail($sformatf("key word %0d not taken within %0d cycles", index, stall_limit));
      end
    end while (!ready);
    key_valid = 1'b0;
    key_index = 3'($urandom());
    key_data  = $urandom();
    if (index == 3'd7) begin
      key_busy_since = now;
      key_busy       = 1'b1;
    end
  endtask

  // A key word offered 'delay' cycles after the CBLK word P transfers may
  // transfer by edge P+2, before the parser's key check, or must wait for
  // the block's outcome. The record says which of the two the case's
  // expectations are built for, and the word's transfer edge is checked
  // against it. The offer runs beside the packet stream, which it must not
  // hold up.
  task automatic offer_key_after(input logic [7:0] argument, input logic [31:0] word);
    int     cblk;
    longint cblk_edge;
    int     tag_last;
    longint transfer;
    bit     ready;
    int     delay;
    bit     before_check;

    delay        = int'(argument[5:3]);
    before_check = argument[6];
    cblk         = packet_edges.size();
    while (packet_edges.size() == cblk) begin
      @(negedge cfg_clk);
    end
    cblk_edge = packet_edges[cblk];
    tag_last  = cblk + int'(packet_sent[cblk][11:0]) + TAG_WORDS;
    while (now < cblk_edge + delay - 1) begin
      @(negedge cfg_clk);
    end

    key_valid = 1'b1;
    key_index = argument[2:0];
    key_data  = word;
    do begin
      ready = key_ready;
      @(negedge cfg_clk);
      if (now - cblk_edge > stall_limit) begin
        fail($sformatf("key word offered %0d cycles after a CBLK not taken within %0d cycles", delay, stall_limit));
      end
    end while (!ready);
    transfer  = now;
    key_valid = 1'b0;
    key_index = 3'($urandom());
    key_data  = $urandom();

    $display("key word offered %0d cycles after the CBLK word transferred at edge P+%0d", delay, transfer - cblk_edge);
    if (before_check && transfer - cblk_edge > KEY_CHECK_EDGE) begin
      fail($sformatf("key word offered %0d cycles after a CBLK transferred at P+%0d, the case expects it by P+%0d", delay,
                     transfer - cblk_edge, KEY_CHECK_EDGE));
    end
    if (!before_check && transfer - cblk_edge <= KEY_CHECK_EDGE) begin
      fail($sformatf("key word offered %0d cycles after a CBLK transferred at P+%0d, before the CBLK's key check",
                     delay, transfer - cblk_edge));
    end
    if (!before_check && (packet_edges.size() <= tag_last || packet_edges[tag_last] >= transfer)) begin
      fail($sformatf("key word offered %0d cycles after a CBLK transferred at P+%0d, before the block's TAG", delay,
                     transfer - cblk_edge));
    end
    key_after_busy = 1'b0;
  endtask

  task automatic wait_quiet(input longint limit);
    longint start;
    int     quiet;
    start = now;
    quiet = 0;
    while (quiet < QUIET_CYCLES) begin
      @(negedge cfg_clk);
      quiet = (!sts_busy && !rows_active()) ? quiet + 1 : 0;
      if (now - start > limit) begin
        fail($sformatf("engine not quiet within %0d cycles (sts_busy %0b, row activity %0b)", limit, sts_busy,
                       rows_active()));
      end
    end
  endtask

  // With reset_in_write the pulse waits for a row to be halfway through a
  // frame, which the stream alone can't place.
  task automatic pulse_reset(input int cycles);
    longint start;
    if (cycles < 8) begin
      fail($sformatf("reset pulse of %0d cycles in the stimulus, at least 8 are needed", cycles));
    end
    if (has_test("reset_in_write")) begin
      start = now;
      while (!mid_write()) begin
        @(negedge cfg_clk);
        if (now - start > DRAIN_LIMIT) begin
          fail("no frame write to reset in");
        end
      end
      $display("reset during a frame write at cycle %0d", now);
    end
    rst_n = 1'b0;
    repeat (cycles) @(negedge cfg_clk);
    rst_n = 1'b1;
  endtask

  function automatic bit mid_write();
    for (int row = 0; row < ROWS; row++) begin
      if (write_depth[row] == FRAME_WORDS / 2) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic play();
    logic [7:0]  kind;
    logic [7:0]  argument;
    logic [31:0] data;
    for (int index = 0; ; index++) begin
      {kind, argument, data} = stimulus[index];
      case (kind)
        KIND_PACKET: send_packet(data);
        KIND_KEY:    send_key(argument[2:0], data);
        KIND_IDLE:   repeat (data) @(negedge cfg_clk);
        KIND_WAIT:   repeat (data) @(negedge cfg_clk);
        KIND_QUIET:  wait_quiet(longint'(data));
        KIND_RESET:  pulse_reset(int'(data));
        KIND_MARK: begin
          $display("MARK %0d at cycle %0d", argument, now);
          marks_passed[argument] = 1'b1;
        end
        KIND_CHECK:  check_events(int'(data), index);
        KIND_KEY_AFTER: begin
          key_after_busy = 1'b1;
          fork
            offer_key_after(argument, data);
          join_none
        end
        KIND_END:    return;
        default:     fail($sformatf("stimulus record %0d has unknown kind %h", index, kind));
      endcase
    end
  endtask

  // ==========================================================================
  // Reset window
  // ==========================================================================
  // The engine's outputs are idle from the fourth edge that samples rst_n low
  // (E4) to the third that samples it high (F3).
  int     low_run   = 0;
  int     high_run  = 0;
  bit     entered   = 1'b0;
  bit     armed     = 1'b0;
  longint last_idle = 0;

  function automatic void track_reset();
    if (!rst_sampled) begin
      low_run++;
      high_run = 0;
      if (low_run == 1) begin
        unanswered = 1'b0;
      end
      if (low_run == RESET_ENTRY + 1) begin
        entered = 1'b1;
        armed   = 1'b1;
      end
    end else begin
      low_run = 0;
      high_run++;
      if (high_run > RESET_EXIT + 1) begin
        entered = 1'b0;
      end
    end
  endfunction

  // ==========================================================================
  // Port checks
  // ==========================================================================
  function automatic void check_unknown();
    if ($isunknown({pkt_ready, key_ready, sts_busy, sts_verify_error, sts_crc_error, sts_auth_error,
                    sts_event_valid})) begin
      fail("unknown value on a packet, key or status output");
    end
    if (sts_event_valid && $isunknown({sts_event_code, sts_event_far})) begin
      fail("unknown event code or far");
    end
    for (int row = 0; row < ROWS; row++) begin
      if ($isunknown({row_wr_valid[row], row_rb_req[row]})) begin
        fail($sformatf("unknown rowN_wr_valid or rowN_rb_req on row %0d", row));
      end
      if (row_wr_valid[row]
          && $isunknown({row_wr_first[row], row_wr_keepdyn[row], row_addr[row], row_wr_data[row]})) begin
        fail($sformatf("unknown write word on row %0d", row));
      end
      if (row_rb_req[row] && $isunknown(row_rb_addr[row])) begin
        fail($sformatf("unknown readback address on row %0d", row));
      end
    end
  endfunction

  function automatic void check_reset_ports();
    if (pkt_ready || key_ready) begin
      fail("pkt_ready or key_ready high while the engine is in reset");
    end
    if (!sts_busy) begin
      fail("sts_busy low while the engine is in reset");
    end
    if (sts_verify_error || sts_crc_error || sts_auth_error || sts_event_valid) begin
      fail("error flag or event while the engine is in reset");
    end
  endfunction

  function automatic void check_busy();
    for (int row = 0; row < ROWS; row++) begin
      if (row_wr_valid[row] && !row_wr_keepdyn[row] && !sts_busy) begin
        fail($sformatf("frame written to row %0d while sts_busy is low", row));
      end
    end
  endfunction

  // The hash key takes at most KEY_BUSY_LIMIT cycles after key index 7. No
  // case opens a cipher block that soon, so key_ready must be back by then.
  function automatic void check_key_ready();
    if (!key_busy) begin
      return;
    end
    if (key_ready) begin
      key_busy = 1'b0;
      if (now - key_busy_since > key_busy_longest) begin
        key_busy_longest = now - key_busy_since;
      end
    end else if (now - key_busy_since > KEY_BUSY_LIMIT) begin
      fail($sformatf("key_ready still low %0d cycles after key index 7", now - key_busy_since));
    end
  endfunction

  // Outside reset the row and event outputs change only with their valid,
  // and the write flags are 0 without rowN_wr_valid.
  logic        hold_ready      = 1'b0;
  logic [17:0] held_addr       [ROWS];
  logic [63:0] held_data       [ROWS];
  logic [17:0] held_rb_addr    [ROWS];
  logic [3:0]  held_event_code = '0;
  logic [23:0] held_event_far  = '0;

  function automatic void check_quiet_outputs();
    if (hold_ready) begin
      for (int row = 0; row < ROWS; row++) begin
        if (!row_wr_valid[row] && (row_wr_first[row] || row_wr_keepdyn[row])) begin
          fail($sformatf("rowN_wr_first or rowN_wr_keepdyn high without rowN_wr_valid on row %0d", row));
        end
        if (!row_wr_valid[row] && (row_addr[row] != held_addr[row] || row_wr_data[row] != held_data[row])) begin
          fail($sformatf("rowN_addr or rowN_wr_data changed without rowN_wr_valid on row %0d", row));
        end
        if (!row_rb_req[row] && row_rb_addr[row] != held_rb_addr[row]) begin
          fail($sformatf("rowN_rb_addr changed from %h to %h without rowN_rb_req on row %0d", held_rb_addr[row],
                         row_rb_addr[row], row));
        end
      end
      if (!sts_event_valid && (sts_event_code != held_event_code || sts_event_far != held_event_far)) begin
        fail("sts_event_code or sts_event_far changed without sts_event_valid");
      end
    end
    for (int row = 0; row < ROWS; row++) begin
      held_addr[row]    = row_addr[row];
      held_data[row]    = row_wr_data[row];
      held_rb_addr[row] = row_rb_addr[row];
    end
    held_event_code = sts_event_code;
    held_event_far  = sts_event_far;
    hold_ready      = 1'b1;
  endfunction

  // ==========================================================================
  // Events
  // ==========================================================================
  int events_seen    = 0;
  int events_repeated = 0;
  int events_by_key  [logic [27:0]];

  // The scrubber raises EV_DOUBLE on every visit to a frame with a double
  // error, so a listed EV_DOUBLE may come any number of times more.
  function automatic void collect_event();
    logic [27:0] key;
    if (!sts_event_valid) begin
      return;
    end
    key = {sts_event_code, sts_event_far};
    events_seen++;
    if (events_by_key.exists(key)) begin
      events_by_key[key]++;
    end else begin
      events_by_key[key] = 1;
    end
    if (events_expected.exists(key) && events_expected[key] > 0) begin
      events_expected[key]--;
    end else if (events_expected.exists(key) && sts_event_code == EV_DOUBLE) begin
      events_repeated++;
    end else begin
      fail($sformatf("unexpected event code %0d far %h", sts_event_code, sts_event_far));
    end
  endfunction

  // An event check in the stimulus pins events to the stimulus before it.
  // The events seen by then must be the first 'listed' of the list, each as
  // often as listed, apart from the usual EV_DOUBLE repeats.
  function automatic void check_events(input int listed, input int record);
    int    due [logic [27:0]];
    int    seen;
    int    wrong;
    string first;

    if (listed > event_total) begin
      fail($sformatf("event check at stimulus record %0d names %0d events, the list has %0d", record, listed,
                     event_total));
    end
    for (int index = 0; index < listed; index++) begin
      if (due.exists(event_list[index])) begin
        due[event_list[index]]++;
      end else begin
        due[event_list[index]] = 1;
      end
    end

    wrong = 0;
    foreach (due[entry]) begin
      seen = events_by_key.exists(entry) ? events_by_key[entry] : 0;
      if (seen < due[entry] || (seen > due[entry] && entry[27:24] != EV_DOUBLE)) begin
        $display("event code %0d far %h seen %0d times by the check, expected %0d", entry[27:24], entry[23:0],
                 seen, due[entry]);
        if (wrong == 0) begin
          first = $sformatf("code %0d far %h seen %0d times, expected %0d", entry[27:24], entry[23:0], seen,
                            due[entry]);
        end
        wrong++;
      end
    end
    foreach (events_by_key[entry]) begin
      if (!due.exists(entry)) begin
        $display("event code %0d far %h seen %0d times by the check, expected none yet", entry[27:24],
                 entry[23:0], events_by_key[entry]);
        if (wrong == 0) begin
          first = $sformatf("code %0d far %h seen %0d times, expected none yet", entry[27:24], entry[23:0],
                            events_by_key[entry]);
        end
        wrong++;
      end
    end
    if (wrong != 0) begin
      fail($sformatf("event check at stimulus record %0d (first %0d listed): %0d differ, %s", record, listed,
                     wrong, first));
    end
    $display("CHECK %0d events at cycle %0d", listed, now);
  endfunction

  // ==========================================================================
  // Verify latency
  // ==========================================================================
  // A mismatching readback word must show on sts_verify_error at most
  // VERIFY_LIMIT cycles after it is at the pins, and the flag must not rise
  // without one. The check is procedural so that it stays on in every build.
  function automatic void check_verify_timing();
    bit rise;
    for (int row = 0; row < ROWS; row++) begin
      if (row_mismatch_words[row] != mismatch_seen[row]) begin
        mismatch_seen[row] = row_mismatch_words[row];
        if (!unanswered || row_mismatch_cycle[row] < unanswered_at) begin
          unanswered_at  = row_mismatch_cycle[row];
          unanswered_row = row;
        end
        unanswered = 1'b1;
        if (row_mismatch_cycle[row] > last_mismatch) begin
          last_mismatch = row_mismatch_cycle[row];
        end
      end
    end
    rise = sts_verify_error && !verify_before;
    if (rise && !unanswered && now - last_mismatch > VERIFY_CAUSE) begin
      fail("sts_verify_error rose with no mismatching readback word");
    end
    if (sts_verify_error) begin
      if (rise && unanswered && now - unanswered_at != VERIFY_CYCLES) begin
        fail($sformatf("sts_verify_error rose %0d cycles after the mismatching word on row %0d, not %0d",
                       now - unanswered_at, unanswered_row, VERIFY_CYCLES));
      end
      if (rise && unanswered && now - unanswered_at > verify_slowest) begin
        verify_slowest = now - unanswered_at;
      end
      unanswered = 1'b0;
    end else if (unanswered && now - unanswered_at >= VERIFY_LIMIT) begin
      fail($sformatf("sts_verify_error still low %0d cycles after the mismatching word on row %0d at cycle %0d",
                     now - unanswered_at, unanswered_row, unanswered_at));
    end
    verify_before = sts_verify_error;
  endfunction

  // ==========================================================================
  // Verified frames
  // ==========================================================================
  int     verified_seen [ROWS];
  longint block_first   [int];
  int     verified_total = 0;
  longint verified_first = 0;
  longint verified_last  = 0;
  int     block_previous = -1;
  longint inside_sum     = 0;
  int     inside_count   = 0;

  function automatic void collect_verified();
    longint at;
    int     block;
    for (int row = 0; row < ROWS; row++) begin
      if (row_verified_frames[row] != verified_seen[row]) begin
        verified_seen[row] = row_verified_frames[row];
        at = row_verified_cycle[row] + VERIFY_LIMIT;
        block = row_verified_number[row] / BLOCK_FRAMES;
        if (!block_first.exists(block) || at < block_first[block]) begin
          block_first[block] = at;
        end
        if (verified_total == 0 || at < verified_first) begin
          verified_first = at;
        end
        if (block == block_previous) begin
          inside_sum += at - verified_last;
          inside_count++;
        end
        if (at > verified_last) begin
          verified_last = at;
        end
        block_previous = block;
        verified_total++;
      end
    end
  endfunction

  // ==========================================================================
  // Monitor
  // ==========================================================================
  always @(negedge cfg_clk) begin
    track_reset();
    for (int row = 0; row < ROWS; row++) begin
      if (row_wr_valid[row]) begin
        write_depth[row] <= row_wr_first[row] ? 1 : write_depth[row] + 1;
      end else begin
        write_depth[row] <= 0;
      end
    end
    if (armed) begin
      check_unknown();
      if (entered) begin
        check_reset_ports();
      end else begin
        check_busy();
      end
      if (entered || low_run > 0) begin
        hold_ready = 1'b0;
        key_busy   = 1'b0;
      end else begin
        check_quiet_outputs();
        check_key_ready();
      end
      collect_event();
      check_verify_timing();
      collect_verified();
    end
    if (!sts_busy) begin
      last_idle = now;
    end
    scrub_allowed <= armed && !entered && now - last_idle <= SCRUB_GRACE;
    if (now > max_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d cycles", max_cycles));
    end
  end

  // ==========================================================================
  // Results
  // ==========================================================================
  function automatic void report_figures();
    real interval;
    $display("FIGURE cycles %0d", now);
    if (case_name == "workload") begin
      if (!block_first.exists(0) || !block_first.exists(BLOCK_SPAN)) begin
        fail($sformatf("workload verified frames of only %0d blocks", block_first.num()));
      end
      interval = real'(block_first[BLOCK_SPAN] - block_first[0]) / real'(BLOCK_SPAN * BLOCK_FRAMES);
      $display("FIGURE frame_interval %0.1f", interval);
      $display("FIGURE cipher_engines %0d", CIPHER_ENGINES);
      // A frame needs 96 packet words, so throttled words bound the mean
      // from below, where a burst spacing would not.
      if (throttled && interval < THROTTLE_SHARE * real'(2 * FRAME_WORDS * throttle)) begin
        fail($sformatf("throttled frame_interval %0.1f is below %0.0f%% of the source's %0d cycles a frame",
                       interval, 100.0 * THROTTLE_SHARE, 2 * FRAME_WORDS * throttle));
      end
    end else if (case_name == "compress" && verified_total > 1) begin
      interval = real'(verified_last - verified_first) / real'(verified_total - 1);
      $display("FIGURE clear_frame_interval %0.1f", interval);
    end else if (case_name == "one_row" && inside_count > 0) begin
      // Inside a released block the frames wait only for their row, so this
      // is the row's own rate at the case's readback latency.
      interval = real'(inside_sum) / real'(inside_count);
      if (latency > RB_LATENCY) begin
        $display("FIGURE one_row_late_frame_interval %0.1f", interval);
      end else begin
        $display("FIGURE one_row_frame_interval %0.1f", interval);
      end
    end
  endfunction

  task automatic finish_run();
    longint start;
    int     missing;
    int     waiting;

    if (key_after_busy) begin
      fail("key word offered after a CBLK still not taken at the end of the stimulus");
    end
    start = now;
    while (!rows_drained()) begin
      @(negedge cfg_clk);
      if (now - start > DRAIN_LIMIT) begin
        for (int row = 0; row < ROWS; row++) begin
          $display("row %0d: %0d expected frames not written, %0d written frames not verified", row,
                   row_frames_left[row], row_frames_pending[row]);
        end
        fail("expected frames not written or not verified at the end");
      end
    end
    repeat (EVENT_FLUSH) @(negedge cfg_clk);

    missing = 0;
    foreach (events_expected[key]) begin
      if (events_expected[key] != 0) begin
        $display("missing event code %0d far %h (%0d times)", key[27:24], key[23:0], events_expected[key]);
        missing += events_expected[key];
      end
    end
    if (missing != 0) begin
      fail($sformatf("%0d expected events were not raised", missing));
    end
    if ({sts_verify_error, sts_crc_error, sts_auth_error} != flags_expected[0]) begin
      fail($sformatf("flags {verify, crc, auth} are %b, expected %b", {sts_verify_error, sts_crc_error, sts_auth_error},
                     flags_expected[0]));
    end
    waiting = 0;
    for (int row = 0; row < ROWS; row++) begin
      waiting += row_upsets_waiting[row];
      $display("row %0d: %0d frames written, %0d verified, %0d scrub reads, %0d incomplete writes, %0d stray words",
               row, row_frames_written[row], row_verified_frames[row], row_scrub_reads[row], row_frames_cut[row],
               row_stray_words[row]);
    end
    if (waiting != 0) begin
      fail($sformatf("%0d upsets never reached a stored frame", waiting));
    end
    $display("%0d events (%0d repeated EV_DOUBLE), %0d frames verified", events_seen, events_repeated, verified_total);
    if (verify_slowest >= 0) begin
      $display("sts_verify_error rose %0d cycles after the first mismatching word at the pins", verify_slowest);
    end
    if (key_busy_longest >= 0) begin
      $display("key_ready rose at most %0d cycles after key index 7", key_busy_longest);
    end
    report_figures();
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      write_depth[row]   = 0;
      mismatch_seen[row] = 0;
      verified_seen[row] = 0;
    end
  end

  initial begin : player
    load_case();
    repeat (RESET_CYCLES) @(negedge cfg_clk);
    rst_n = 1'b1;
    play();
    finish_run();
  end

endmodule
