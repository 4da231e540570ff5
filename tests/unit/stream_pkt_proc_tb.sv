// ============================================================================
// stream_pkt_proc_tb.sv
// Unit test of cfg_pkt_proc: sync, headers, cipher blocks and errors
// ============================================================================

`timescale 1ns/1ps

module stream_pkt_proc_tb;
  import cfg_pkg::*;

  logic        clk = 1'b0;
  logic        rst;
  logic        test_enable = 1'b0;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic        pkt_ready;
  logic        iv_write;
  logic [1:0]  iv_index;
  logic [31:0] iv_data;
  logic        block_start;
  logic [15:0] block_words;
  logic        key_loaded;
  logic        key_hold;
  logic        key_quiet;
  logic        block_open;
  logic        stream_valid;
  logic [31:0] stream_word;
  logic        stream_take;
  logic        hash_start;
  logic        hash_word_valid;
  logic [31:0] hash_word;
  logic        hash_word_ready;
  logic        hash_finish;
  logic [15:0] hash_finish_words;
  logic        tag_valid;
  logic [1:0]  tag_index;
  logic [31:0] tag_word;
  logic        result_valid;
  logic        result_ok;
  logic        crc_write;
  logic [4:0]  crc_address;
  logic [31:0] crc_data;
  logic        crc_clear;
  logic        crc_check;
  logic [31:0] crc_value;
  logic        cmd_valid;
  logic        cmd_ready;
  logic [2:0]  cmd_op;
  logic [31:0] cmd_data;
  logic        decomp_error;
  logic        ctl_scrub;
  logic [23:0] scrub_first;
  logic [23:0] scrub_last;
  logic        parser_idle;
  logic        flags_clear;
  logic        auth_error;
  logic        event_valid;
  logic        event_ready;
  logic [3:0]  event_code;
  logic [23:0] event_far;

  always #0.5 clk = ~clk;

  cfg_pkt_proc dut (.*);

  localparam logic [31:0] BAD_WORD  = 32'hBADB_AD00;
  localparam logic [31:0] BAD_STALL = 32'hBADB_AD01;

  // The engine takes any opcode but NOP and WRITE as a stream error.
  localparam logic [1:0] OP_READ = 2'b01;

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s (cycle %0d)", message, cycle);
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  // ==========================================================================
  // Packet words
  // ==========================================================================
  logic [31:0] packets [$];
  logic        steady;
  int          words_taken = 0;
  int          watch_word = -1;
  realtime     watch_time;

  always @(negedge clk) begin
    if (!rst && packets.size() != 0 && (steady || ($urandom % 4) != 0)) begin
      pkt_valid <= 1'b1;
      pkt_data  <= packets[0];
    end else begin
      pkt_valid <= 1'b0;
      pkt_data  <= {$urandom};
    end
  end

  always @(posedge clk) begin
    if (pkt_valid && pkt_ready) begin
      if (words_taken == watch_word) begin
        watch_time = $realtime;
      end
      void'(packets.pop_front());
      words_taken++;
    end
  end

  function automatic logic [31:0] type1(input logic [1:0] op, input logic [4:0] address, input int count);
    return {HDR_TYPE1, op, 9'd0, address, 2'd0, 11'(count)};
  endfunction

  function automatic logic [31:0] type2(input logic [1:0] op, input int count);
    return {HDR_TYPE2, op, 27'(count)};
  endfunction

  function automatic logic [31:0] keystream(input int index);
    return 32'h3C6E_F372 ^ (32'(index) * 32'h9E37_79B9);
  endfunction

  function automatic logic [31:0] tag_value(input int index);
    return 32'h7A60_0000 + 32'(index);
  endfunction

  // ==========================================================================
  // Records: commands, CRC terms, events, IV, hash and tag words
  // ==========================================================================
  typedef struct packed {
    logic [2:0]  op;
    logic [31:0] data;
  } command_t;

  typedef struct packed {
    logic [1:0]  kind;
    logic [4:0]  address;
    logic [31:0] data;
  } crc_record_t;

  localparam logic [1:0] CRC_ADD   = 2'd0;
  localparam logic [1:0] CRC_CHECK = 2'd1;
  localparam logic [1:0] CRC_CLEAR = 2'd2;

  command_t    seen_commands [$];
  command_t    want_commands [$];
  crc_record_t seen_crc [$];
  crc_record_t want_crc [$];
  logic [3:0]  seen_events [$];
  logic [3:0]  want_events [$];
  logic [33:0] seen_iv [$];
  logic [33:0] want_iv [$];
  logic [31:0] seen_hash [$];
  logic [31:0] want_hash [$];
  int          flags_clears = 0;
  int          auth_errors = 0;

  // decompressor model: random ready, an error on BAD_WORD or on END when
  // asked, drops everything up to the abort
  logic fail_end;
  logic drop;

  int stall = 0;

  always @(negedge clk) begin
    cmd_ready       <= (($urandom % 5) != 0) && (stall == 0);
    hash_word_ready <= ($urandom % 3) != 0;
    event_ready     <= ($urandom % 2) != 0;
  end

  always @(posedge clk) begin
    if (rst) begin
      decomp_error <= 1'b0;
      drop         = 1'b0;
    end else begin
      decomp_error <= 1'b0;
      if (cmd_valid && cmd_ready) begin
        if (!drop) begin
          seen_commands.push_back({cmd_op, cmd_data});
          if ((cmd_op == CMD_OP_WORD && (cmd_data == BAD_WORD || cmd_data == BAD_STALL)) ||
              (cmd_op == CMD_OP_END && fail_end)) begin
            decomp_error <= 1'b1;
            drop = 1'b1;
          end
          if (cmd_op == CMD_OP_WORD && cmd_data == BAD_STALL) begin
            stall = 4;
          end
        end else if (cmd_op == CMD_OP_ABORT) begin
          seen_commands.push_back({cmd_op, cmd_data});
          drop = 1'b0;
        end
      end
      if (stall != 0) begin
        stall--;
      end
      if (crc_write) begin
        seen_crc.push_back({CRC_ADD, crc_address, crc_data});
      end
      if (crc_check) begin
        seen_crc.push_back({CRC_CHECK, 5'd0, crc_value});
      end
      if (crc_clear) begin
        seen_crc.push_back({CRC_CLEAR, 5'd0, 32'd0});
      end
      if (event_valid && event_ready) begin
        seen_events.push_back(event_code);
        if (event_far != 24'd0) begin
          fail("event address not zero");
        end
      end
      if (iv_write) begin
        seen_iv.push_back({iv_index, iv_data});
      end
      if (flags_clear) begin
        flags_clears++;
      end
      if (auth_error) begin
        auth_errors++;
      end
    end
  end

  // keystream model: one word every other cycle on average
  int ks_index;
  int ks_count;

  always @(negedge clk) begin
    stream_valid <= (ks_index < ks_count) && (($urandom % 2) != 0);
    stream_word  <= keystream(ks_index);
  end

  always @(posedge clk) begin
    if (rst) begin
      ks_index = 0;
      ks_count = 0;
    end else begin
      if (stream_take) begin
        if (!stream_valid) begin
          fail("keystream taken while not valid");
        end
        ks_index++;
      end
      if (block_start) begin
        if (ks_index != ks_count) begin
          fail("block started before the previous keystream was used");
        end
        ks_index = 0;
        ks_count = block_words;
      end
    end
  end

  // ghash model: counts words, compares the tag after the length
  int          hash_count;
  logic [31:0] tags [4];
  int          tag_count;
  logic        finished;
  int          result_delay;

  always @(posedge clk) begin
    if (rst) begin
      hash_count   = 0;
      tag_count    = 0;
      finished     = 1'b0;
      result_delay = -1;
      result_valid <= 1'b0;
    end else begin
      result_valid <= 1'b0;
      if (hash_start) begin
        hash_count = 0;
        tag_count  = 0;
        finished   = 1'b0;
      end
      if (hash_word_valid && hash_word_ready) begin
        seen_hash.push_back(hash_word);
        hash_count++;
      end
      if (hash_finish) begin
        finished = 1'b1;
        if (hash_finish_words != 16'(hash_count)) begin
          fail($sformatf("hash length %0d after %0d words", hash_finish_words, hash_count));
        end
      end
      if (tag_valid) begin
        if (!finished) begin
          fail("tag word before the hash length");
        end
        if (tag_index != 2'(tag_count)) begin
          fail("tag words out of order");
        end
        tags[tag_count] = tag_word;
        tag_count++;
        if (tag_count == 4) begin
          result_delay = 6;
        end
      end
      if (result_delay == 0) begin
        result_valid <= 1'b1;
        result_ok    <= tags[0] == tag_value(0) && tags[1] == tag_value(1) && tags[2] == tag_value(2) &&
                        tags[3] == tag_value(3);
      end
      if (result_delay >= 0) begin
        result_delay--;
      end
    end
  end

  // ==========================================================================
  // Key port
  // ==========================================================================
  // key port model: key_ready as the keystream raises it, at most every other
  // cycle and never under the parser's hold, and the pin register that keeps
  // a taken word for a cycle before it clears the loaded key. No word here
  // completes a key, so the hash key terms of key_ready are left out.
  logic    key_valid = 1'b0;
  logic    key_ready;
  logic    key_write;
  realtime key_time;

  always @(posedge clk) begin
    if (rst) begin
      key_ready <= 1'b0;
      key_write <= 1'b0;
    end else begin
      key_ready <= !key_ready && !key_hold;
      key_write <= key_valid && key_ready;
      if (key_valid && key_ready) begin
        key_time = $realtime;
      end
      if (key_write) begin
        key_loaded <= 1'b0;
      end
    end
  end

  assign key_quiet = !key_ready && !key_write;

  // Each CBLK header that the parser reads as a header is recorded with its
  // packet word index. The hold must cover every cycle from the header's
  // arrival at the head register to the block's outcome, and be gone at the
  // outcome unless the next CBLK header is already at the head. The outcome
  // is the stream error of a refused CBLK, or else the first CLOSE or ABORT
  // after the block's OPEN; that command shows a cycle after the hold falls.
  // The head register is read inside the parser.
  typedef struct packed {
    logic refused;
    int   word;
  } cblk_t;

  cblk_t   cblk_headers [$];
  cblk_t   hold_blocks [$];
  int      head_loads;
  logic    block_opened;
  logic    hold_fell;
  logic    event_before;
  logic    outcome;
  realtime outcome_time;

  always @(posedge clk) begin
    if (rst) begin
      head_loads   = 0;
      block_opened = 1'b0;
      hold_fell    = 1'b0;
      event_before = 1'b0;
    end else begin
      if (dut.head_valid && cblk_headers.size() != 0 && cblk_headers[0].word == head_loads - 1) begin
        hold_blocks.push_back(cblk_headers.pop_front());
      end

      outcome = 1'b0;
      if (hold_blocks.size() != 0) begin
        if (hold_blocks[0].refused) begin
          outcome = event_valid && !event_before;
        end else if (!block_opened) begin
          block_opened = cmd_valid && (cmd_op == CMD_OP_OPEN);
        end else begin
          outcome = cmd_valid && (cmd_op == CMD_OP_CLOSE || cmd_op == CMD_OP_ABORT);
        end
      end

      if (hold_blocks.size() == 0) begin
        if (key_hold) begin
          fail("key_hold without a CBLK");
        end
      end else if (outcome) begin
        if (key_hold && hold_blocks.size() == 1) begin
          fail("key_hold still high at the block's outcome");
        end
        void'(hold_blocks.pop_front());
        outcome_time = $realtime;
        block_opened = 1'b0;
        hold_fell    = 1'b0;
      end else begin
        if (hold_fell) begin
          fail("key_hold low before the block's outcome");
        end
        hold_fell = !key_hold;
      end

      event_before = event_valid;
      if (dut.head_load) begin
        head_loads++;
      end
    end
  end

  // ==========================================================================
  // Stream helpers
  // ==========================================================================
  task automatic expect_command(input logic [2:0] op, input logic [31:0] data);
    want_commands.push_back({op, data});
  endtask

  task automatic expect_crc(input logic [1:0] kind, input logic [4:0] address, input logic [31:0] data);
    want_crc.push_back({kind, address, data});
  endtask

  // a clear register write that is accepted
  task automatic write_clear(input logic [4:0] address, input logic [31:0] data);
    packets.push_back(type1(OP_WRITE, address, 1));
    packets.push_back(data);
    expect_crc(CRC_ADD, address, data);
  endtask

  // a CBLK header that the parser reads as a header
  task automatic cblk_header(input logic refused);
    cblk_headers.push_back('{refused: refused, word: words_taken + packets.size()});
    packets.push_back(type1(OP_WRITE, REG_CBLK, 1));
  endtask

  // a cipher block with its tag; the plaintext words are given
  task automatic cipher_block(input logic [31:0] plain [$], input logic good_tag);
    cblk_header(1'b0);
    packets.push_back(32'(plain.size()));
    expect_command(CMD_OP_OPEN, 32'd1);
    for (int index = 0; index < plain.size(); index++) begin
      packets.push_back(plain[index] ^ keystream(index));
      want_hash.push_back(plain[index] ^ keystream(index));
    end
    packets.push_back(type1(OP_WRITE, REG_TAG, 4));
    for (int index = 0; index < 4; index++) begin
      packets.push_back(good_tag ? tag_value(index) : ~tag_value(index));
    end
  endtask

  task automatic settle(input string where);
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if (packets.size() != 0 || cmd_valid || hash_word_valid || event_valid) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycle > 100000) begin
        fail($sformatf("%s: timeout", where));
        return;
      end
    end
    compare(where);
  endtask

  task automatic compare(input string where);
    if (seen_commands != want_commands) begin
      fail($sformatf("%s: commands differ", where));
      foreach (seen_commands[index]) $display("  seen command %0d %h", seen_commands[index].op, seen_commands[index].data);
      foreach (want_commands[index]) $display("  want command %0d %h", want_commands[index].op, want_commands[index].data);
    end
    if (seen_crc != want_crc) begin
      fail($sformatf("%s: CRC terms differ", where));
      foreach (seen_crc[index]) $display("  seen crc %0d %h %h", seen_crc[index].kind, seen_crc[index].address, seen_crc[index].data);
      foreach (want_crc[index]) $display("  want crc %0d %h %h", want_crc[index].kind, want_crc[index].address, want_crc[index].data);
    end
    if (seen_events != want_events) begin
      fail($sformatf("%s: events differ (%0d seen, %0d expected)", where, seen_events.size(), want_events.size()));
    end
    if (seen_iv != want_iv) begin
      fail($sformatf("%s: IV writes differ", where));
    end
    if (seen_hash != want_hash) begin
      fail($sformatf("%s: hash words differ (%0d seen, %0d expected)", where, seen_hash.size(), want_hash.size()));
    end
    seen_commands.delete();
    want_commands.delete();
    seen_crc.delete();
    want_crc.delete();
    seen_events.delete();
    want_events.delete();
    seen_iv.delete();
    want_iv.delete();
    seen_hash.delete();
    want_hash.delete();
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  logic [31:0] plain [$];
  far_t        far;
  int          start_cycle;
  int          start_words;

  initial begin
    rst        = 1'b1;
    steady     = 1'b0;
    key_loaded = 1'b1;
    block_open = 1'b0;
    fail_end   = 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // clear writes after words before the sync word
    packets.push_back(32'h3000_8001);
    packets.push_back(32'h0000_0000);
    packets.push_back(SYNC_WORD ^ 32'h1);
    packets.push_back(SYNC_WORD);
    far = 24'h00_0085;
    write_clear(REG_FAR, 32'(far));
    expect_command(CMD_OP_FAR, 32'(far));
    packets.push_back(type1(OP_WRITE, REG_FDRI, 0));
    packets.push_back(type2(OP_WRITE, 4));
    for (int word = 0; word < 4; word++) begin
      packets.push_back(32'hD000 + 32'(word));
      expect_crc(CRC_ADD, REG_FDRI, 32'hD000 + 32'(word));
      expect_command(CMD_OP_WORD, 32'hD000 + 32'(word));
    end
    write_clear(REG_CMD, 32'(CMD_LFRM));
    expect_command(CMD_OP_CLOSE, 32'(CMD_LFRM));
    packets.push_back(type1(OP_WRITE, REG_CRC, 1));
    packets.push_back(32'h1234_5678);
    expect_crc(CRC_CHECK, 5'd0, 32'h1234_5678);
    packets.push_back(type1(OP_NOP, 5'd0, 0));
    packets.push_back(type1(OP_WRITE, REG_CMD, 1));
    packets.push_back(32'(CMD_RCRC));
    expect_crc(CRC_CLEAR, 5'd0, 32'd0);
    write_clear(REG_CTL, 32'h2);
    write_clear(REG_SCRUB0, 32'h00_0100);
    write_clear(REG_SCRUB1, 32'h20_0202);
    write_clear(REG_CMD, 32'(CMD_DESYNC));
    packets.push_back(type1(OP_WRITE, REG_CTL, 1));
    packets.push_back(32'h0);
    if ($test$plusargs("break")) begin
      expect_command(CMD_OP_FAR, 32'hDEAD);
    end
    settle("clear writes");
    if (!ctl_scrub || scrub_first != 24'h00_0100 || scrub_last != 24'h20_0202 || flags_clears != 1) begin
      fail("control registers");
    end
    if (!parser_idle) begin
      fail("parser not idle after DESYNC");
    end

    // read opcode: stream error, abort, unsynced until the next sync word
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_READ, REG_FAR, 0));
    packets.push_back(type1(OP_WRITE, REG_CTL, 1));
    packets.push_back(32'h0);
    packets.push_back(SYNC_WORD);
    write_clear(REG_CTL, 32'h0);
    expect_command(CMD_OP_ABORT, 32'd0);
    want_events.push_back(EV_STREAM);
    settle("read opcode");
    if (ctl_scrub) begin
      fail("CTL written while unsynced");
    end

    // decompressor error in clear mode: words behind it are not added
    packets.push_back(type1(OP_WRITE, REG_FDRI, 6));
    packets.push_back(32'hE000);
    packets.push_back(BAD_WORD);
    for (int word = 2; word < 6; word++) begin
      packets.push_back(32'hE000 + 32'(word));
    end
    packets.push_back(type1(OP_WRITE, REG_CTL, 1));
    packets.push_back(32'h2);
    packets.push_back(SYNC_WORD);
    expect_crc(CRC_ADD, REG_FDRI, 32'hE000);
    write_clear(REG_CMD, 32'(CMD_NULL));
    expect_command(CMD_OP_WORD, 32'hE000);
    expect_command(CMD_OP_WORD, BAD_WORD);
    expect_command(CMD_OP_ABORT, 32'd0);
    settle("decompressor error");
    if (ctl_scrub) begin
      fail("CTL written after a stream error");
    end

    // the same with the words behind the error held in the command FIFO
    packets.push_back(type1(OP_WRITE, REG_FDRI, 6));
    packets.push_back(32'hE100);
    packets.push_back(BAD_STALL);
    for (int word = 2; word < 6; word++) begin
      packets.push_back(32'hE100 + 32'(word));
    end
    packets.push_back(SYNC_WORD);
    expect_crc(CRC_ADD, REG_FDRI, 32'hE100);
    write_clear(REG_CMD, 32'(CMD_NULL));
    expect_command(CMD_OP_WORD, 32'hE100);
    expect_command(CMD_OP_WORD, BAD_STALL);
    expect_command(CMD_OP_ABORT, 32'd0);
    steady = 1'b1;
    settle("decompressor error, stalled");
    steady = 1'b0;

    // bad headers and register words in clear mode
    packets.push_back(type1(OP_WRITE, REG_IV, 2));
    packets.push_back(SYNC_WORD);
    cblk_header(1'b1);
    packets.push_back(32'd4);
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_WRITE, REG_SCRUB0, 1));
    packets.push_back(32'h00_FFFF);
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_WRITE, 5'h1F, 1));
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_NOP, 5'd0, 1));
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_WRITE, REG_CMD, 1));
    packets.push_back(32'd9);
    for (int error = 0; error < 6; error++) begin
      want_events.push_back(EV_STREAM);
      expect_command(CMD_OP_ABORT, 32'd0);
    end
    settle("clear errors");

    // cipher block with a matching tag
    packets.push_back(SYNC_WORD);
    write_clear(REG_CTL, 32'h1);
    packets.push_back(type1(OP_WRITE, REG_IV, 3));
    for (int word = 0; word < 3; word++) begin
      packets.push_back(32'h1100 + 32'(word));
      expect_crc(CRC_ADD, REG_IV, 32'h1100 + 32'(word));
      want_iv.push_back({2'(word), 32'h1100 + 32'(word)});
    end
    far = 24'h00_0100;
    plain = {type1(OP_WRITE, REG_FAR, 1), 32'(far), type1(OP_WRITE, REG_FDRI, 0), type2(OP_WRITE, 4),
             32'hC000, 32'hC001, 32'hC002, 32'hC003, type1(OP_NOP, 5'd0, 0)};
    expect_crc(CRC_ADD, REG_CBLK, 32'd9);
    cipher_block(plain, 1'b1);
    expect_command(CMD_OP_FAR, 32'(far));
    expect_crc(CRC_ADD, REG_FAR, 32'(far));
    for (int word = 0; word < 4; word++) begin
      expect_command(CMD_OP_WORD, 32'hC000 + 32'(word));
      expect_crc(CRC_ADD, REG_FDRI, 32'hC000 + 32'(word));
    end
    expect_command(CMD_OP_END, 32'd0);
    for (int word = 0; word < 4; word++) begin
      expect_crc(CRC_ADD, REG_TAG, tag_value(word));
    end
    expect_command(CMD_OP_CLOSE, 32'd0);
    settle("cipher block");

    // tag mismatch: abort, EV_AUTH
    plain = {type1(OP_WRITE, REG_ZRUN, 1), 32'd48, type1(OP_NOP, 5'd0, 0)};
    expect_crc(CRC_ADD, REG_CBLK, 32'd3);
    cipher_block(plain, 1'b0);
    expect_command(CMD_OP_ZRUN, 32'd48);
    expect_crc(CRC_ADD, REG_ZRUN, 32'd48);
    expect_command(CMD_OP_END, 32'd0);
    for (int word = 0; word < 4; word++) begin
      expect_crc(CRC_ADD, REG_TAG, ~tag_value(word));
    end
    expect_command(CMD_OP_ABORT, 32'd0);
    want_events.push_back(EV_AUTH);
    settle("tag mismatch");
    if (auth_errors != 1) begin
      fail("no auth_error pulse");
    end

    // illegal write inside a block: dropped with its tag, parser stays synced
    plain = {type1(OP_WRITE, REG_CTL, 1), 32'h0, type1(OP_WRITE, REG_FAR, 1), 32'(far), type1(OP_NOP, 5'd0, 0)};
    expect_crc(CRC_ADD, REG_CBLK, 32'd5);
    cipher_block(plain, 1'b1);
    expect_command(CMD_OP_ABORT, 32'd0);
    want_events.push_back(EV_STREAM);
    write_clear(REG_CMD, 32'(CMD_NULL));
    settle("error in a block");

    // packet running past the end of the block
    plain = {type1(OP_WRITE, REG_FDRI, 2), 32'h1};
    expect_crc(CRC_ADD, REG_CBLK, 32'd2);
    cipher_block(plain, 1'b1);
    expect_command(CMD_OP_ABORT, 32'd0);
    want_events.push_back(EV_STREAM);
    settle("packet past the block");

    // decompressor error inside a block
    plain = {type1(OP_WRITE, REG_FDRI, 2), BAD_WORD, 32'hF001, type1(OP_NOP, 5'd0, 0)};
    expect_crc(CRC_ADD, REG_CBLK, 32'd4);
    cipher_block(plain, 1'b1);
    expect_command(CMD_OP_WORD, BAD_WORD);
    expect_command(CMD_OP_ABORT, 32'd0);
    write_clear(REG_CMD, 32'(CMD_NULL));
    settle("decompressor error in a block");

    // incomplete frame found at END
    fail_end = 1'b1;
    plain = {type1(OP_WRITE, REG_FDRI, 1), 32'hF100};
    expect_crc(CRC_ADD, REG_CBLK, 32'd2);
    cipher_block(plain, 1'b1);
    expect_command(CMD_OP_WORD, 32'hF100);
    expect_crc(CRC_ADD, REG_FDRI, 32'hF100);
    expect_command(CMD_OP_END, 32'd0);
    expect_command(CMD_OP_ABORT, 32'd0);
    settle("error at END");
    fail_end = 1'b0;

    // A key word taken two edges after the CBLK data word's transfer is in
    // the pin register when the data word reaches the head. The parser waits
    // for it to be written, so the CBLK finds no key loaded. The words are
    // queued at the end of a cycle with key_ready high, so that key_ready is
    // high again in the cycle before that edge.
    steady = 1'b1;
    do begin
      @(negedge clk);
    end while (!key_ready);
    @(posedge clk);
    cblk_header(1'b1);
    watch_word = words_taken + packets.size();
    packets.push_back(32'd1);
    packets.push_back(SYNC_WORD);
    expect_command(CMD_OP_ABORT, 32'd0);
    want_events.push_back(EV_STREAM);
    wait (words_taken > watch_word);
    repeat (2) @(negedge clk);
    key_valid = 1'b1;
    @(negedge clk);
    key_valid = 1'b0;
    settle("key word two edges after the CBLK");
    steady = 1'b0;
    if (key_time - watch_time != 2.0) begin
      fail($sformatf("key word taken %0.1f edges after the CBLK data word, not 2", key_time - watch_time));
    end

    // a key word offered from the third edge after the CBLK data word waits
    // for the block's outcome, and the block runs under the loaded key
    key_loaded = 1'b1;
    watch_word = words_taken + packets.size() + 1;
    plain = {type1(OP_WRITE, REG_ZRUN, 1), 32'd16, type1(OP_NOP, 5'd0, 0)};
    expect_crc(CRC_ADD, REG_CBLK, 32'd3);
    cipher_block(plain, 1'b1);
    expect_command(CMD_OP_ZRUN, 32'd16);
    expect_crc(CRC_ADD, REG_ZRUN, 32'd16);
    expect_command(CMD_OP_END, 32'd0);
    for (int word = 0; word < 4; word++) begin
      expect_crc(CRC_ADD, REG_TAG, tag_value(word));
    end
    expect_command(CMD_OP_CLOSE, 32'd0);
    wait (words_taken > watch_word);
    repeat (3) @(negedge clk);
    key_valid = 1'b1;
    start_cycle = cycle;
    while (key_time < watch_time && cycle - start_cycle < 1000) begin
      @(negedge clk);
    end
    key_valid = 1'b0;
    settle("key word after the CBLK");
    if (key_time < outcome_time) begin
      fail("key word taken before the block's outcome");
    end

    // a complete key loaded again
    key_loaded = 1'b1;

    // missing TAG write: stream error, unsynced, ghash still finished
    plain = {type1(OP_NOP, 5'd0, 0)};
    expect_crc(CRC_ADD, REG_CBLK, 32'd1);
    cblk_header(1'b0);
    packets.push_back(32'd1);
    expect_command(CMD_OP_OPEN, 32'd1);
    packets.push_back(plain[0] ^ keystream(0));
    want_hash.push_back(plain[0] ^ keystream(0));
    packets.push_back(type1(OP_WRITE, REG_CTL, 1));
    packets.push_back(32'h2);
    expect_command(CMD_OP_END, 32'd0);
    expect_command(CMD_OP_ABORT, 32'd0);
    want_events.push_back(EV_STREAM);
    settle("missing tag");
    if (ctl_scrub || !parser_idle) begin
      fail("parser not unsynced after a missing tag");
    end

    // clear FDRI with decryption on, then one word a cycle with it off
    packets.push_back(SYNC_WORD);
    packets.push_back(type1(OP_WRITE, REG_FDRI, 1));
    packets.push_back(SYNC_WORD);
    write_clear(REG_CTL, 32'h0);
    want_events.push_back(EV_STREAM);
    expect_command(CMD_OP_ABORT, 32'd0);
    packets.push_back(type1(OP_WRITE, REG_FDRI, 0));
    packets.push_back(type2(OP_WRITE, 960));
    for (int word = 0; word < 960; word++) begin
      packets.push_back(32'h0B00_0000 + 32'(word));
      expect_command(CMD_OP_WORD, 32'h0B00_0000 + 32'(word));
      expect_crc(CRC_ADD, REG_FDRI, 32'h0B00_0000 + 32'(word));
    end
    wait (packets.size() == 962);
    @(negedge clk);
    steady = 1'b1;
    force cmd_ready = 1'b1;
    start_cycle = cycle;
    start_words = words_taken;
    wait (packets.size() == 0);
    $display("INFO 962 clear words in %0d cycles", cycle - start_cycle);
    if (cycle - start_cycle > 962 + 8) begin
      fail("clear stream slower than one word a cycle");
    end
    release cmd_ready;
    steady = 1'b0;
    settle("clear rate");
    if (cblk_headers.size() != 0 || hold_blocks.size() != 0) begin
      fail("CBLK header without an outcome");
    end

    if (errors == 0) begin
      $display("PASS stream_pkt_proc_tb");
    end else begin
      $display("FAIL stream_pkt_proc_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
