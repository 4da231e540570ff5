// ============================================================================
// cfg_keystream.sv
// Key store, GCM counter blocks and keystream FIFO
// ============================================================================

module cfg_keystream
  import cfg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         key_valid,
  input  logic [2:0]   key_index,
  input  logic [31:0]  key_data,
  output logic         key_ready,
  input  logic         iv_write,
  input  logic [1:0]   iv_index,
  input  logic [31:0]  iv_data,
  input  logic         block_start,
  input  logic [15:0]  block_words,
  output logic         key_loaded,
  input  logic         key_hold,
  output logic         key_quiet,
  output logic         block_open,
  output logic         stream_valid,
  output logic [31:0]  stream_word,
  input  logic         stream_take,
  output logic         hash_key_load,
  output logic [127:0] hash_key,
  output logic         tag_mask_valid,
  output logic [127:0] tag_mask
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int ENGINES     = CIPHER_ENGINES;
  localparam int SLOTS       = ENGINES + 1;
  localparam int WORDS       = 4 * SLOTS;
  localparam int ENGINE_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;
  localparam int SLOT_BITS   = $clog2(SLOTS);
  localparam int FILL_BITS   = $clog2(WORDS + 1);

  typedef enum logic [1:0] {
    JOB_HASH   = 2'd0,
    JOB_MASK   = 2'd1,
    JOB_STREAM = 2'd2
  } job_t;

  logic clock_gate_enable;
  logic gated_clk;

  // ==========================================================================
  // Key port
  // ==========================================================================
  logic         pin_key_valid;
  logic [2:0]   pin_key_index;
  logic [31:0]  pin_key_data;
  logic         pin_key_ready;
  logic         key_write;
  logic         key_complete;
  logic [255:0] cipher_key;
  logic         hash_pending;
  logic         hash_busy;
  logic         key_gate_enable;
  logic         key_clk;

  // pin registers
  always_ff @(posedge clk) begin
    pin_key_valid <= key_valid;
    pin_key_index <= key_index;
    pin_key_data <= key_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_key_ready <= 1'b0;
    end else begin
      pin_key_ready <= key_ready;
    end
  end

  assign key_write = pin_key_valid & pin_key_ready;
  assign key_complete = key_write & (pin_key_index == 3'd7);

  // The pin registers delay a word by one cycle, so key_ready can't react to
  // the word in the cycle after it. It is therefore raised at most every
  // other cycle, which lets the last word stop the port before another
  // word is taken. The parser's hold covers a cipher block from its CBLK
  // header to its outcome, so no key word enters an open block.
  always_ff @(posedge clk) begin
    if (rst) begin
      key_ready <= 1'b0;
    end else begin
      key_ready <= ~key_ready & ~key_complete & ~hash_pending & ~hash_busy & ~key_hold;
    end
  end

  // no key word can still reach the key store
  assign key_quiet = ~key_ready & ~key_write;

  assign key_gate_enable = rst | key_write;

  cfg_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (key_clk)
  );

  // A word that was never written since reset stays zero, so index 7 alone
  // completes a key with zero in the missing words.
  always_ff @(posedge key_clk) begin
    if (rst) begin
      cipher_key <= '0;
    end else if (key_write) begin
      for (int index = 0; index < 8; index++) begin
        if (pin_key_index == 3'(index)) begin
          cipher_key[255 - 32 * index -: 32] <= pin_key_data;
        end
      end
    end
  end

  // ==========================================================================
  // IV and block bookkeeping
  // ==========================================================================
  logic [95:0]          iv;
  logic                 advance_iv;
  logic [14:0]          counter;
  logic                 mask_pending;
  logic [15:0]          issue_words;
  logic [15:0]          take_words;
  logic [FILL_BITS-1:0] reserved;
  logic [FILL_BITS-1:0] fill;
  logic                 take;
  logic                 iv_gate_enable;
  logic                 iv_clk;

  assign iv_gate_enable = rst | (iv_write & (iv_index != 2'd3)) | advance_iv;

  cfg_clock_gate u_iv_gate (
    .clk         (clk),
    .enable      (iv_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (iv_clk)
  );

  // IV register, advanced once the last counter block of a block is issued
  always_ff @(posedge iv_clk) begin
    if (rst) begin
      iv <= '0;
    end else if (iv_write && iv_index != 2'd3) begin
      for (int index = 0; index < 3; index++) begin
        if (iv_index == 2'(index)) begin
          iv[95 - 32 * index -: 32] <= iv_data;
        end
      end
    end else if (advance_iv) begin
      iv <= iv + 96'd1;
    end
  end

  assign take = stream_take & stream_valid;

  // ==========================================================================
  // Engine issue
  // ==========================================================================
  logic [ENGINES-1:0]     engine_start;
  logic [ENGINES-1:0]     engine_ready;
  logic [ENGINES-1:0]     engine_done;
  logic [127:0]           engine_result [ENGINES];
  job_t                   engine_job [ENGINES];
  logic [2:0]             engine_words [ENGINES];
  logic [ENGINE_BITS-1:0] issue_engine;
  logic                   issue;
  logic                   stream_room;
  job_t                   issue_job;
  logic                   issue_wanted;
  logic                   issue_last;
  logic [2:0]             issue_count;
  logic [127:0]           counter_block;

  assign stream_room = reserved <= FILL_BITS'(WORDS - 4);

  // the hash key first, then the tag mask, then the keystream in order
  always_comb begin
    issue_job = JOB_STREAM;
    issue_wanted = (issue_words != 16'd0) & stream_room;
    if (hash_pending) begin
      issue_job = JOB_HASH;
      issue_wanted = 1'b1;
    end else if (mask_pending) begin
      issue_job = JOB_MASK;
      issue_wanted = 1'b1;
    end
  end

  // No job starts while a key word is written, so that every counter block
  // of a block is encrypted under one key.
  assign issue = issue_wanted & engine_ready[issue_engine] & ~key_write & ~rst;

  assign issue_count = (issue_words < 16'd4) ? issue_words[2:0] : 3'd4;

  always_comb begin
    issue_last = 1'b0;
    if (issue_job == JOB_MASK) begin
      issue_last = issue_words == 16'd0;
    end else if (issue_job == JOB_STREAM) begin
      issue_last = issue_words <= 16'd4;
    end
  end

  assign advance_iv = issue & issue_last;
  assign counter_block = (issue_job == JOB_HASH) ? 128'd0 : {iv, 17'd0, counter};

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      engine_start[e] = issue & (issue_engine == ENGINE_BITS'(e));
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_start[e]) begin
        engine_job[e] <= issue_job;
        engine_words[e] <= issue_count;
      end
    end
  end

  // ==========================================================================
  // Engines
  // ==========================================================================
  for (genvar e = 0; e < ENGINES; e++) begin : engine
    cfg_aes_engine cipher (
      .clk         (clk),
      .rst         (rst),
      .test_enable (test_enable),
      .start       (engine_start[e]),
      .key         (cipher_key),
      .block_in    (counter_block),
      .ready       (engine_ready[e]),
      .done        (engine_done[e]),
      .block_out   (engine_result[e])
    );
  end

  // ==========================================================================
  // Unit clock gate
  // ==========================================================================
  // The engines keep their own gates on the root clock, so that no register
  // is clocked through two gates.
  assign clock_gate_enable = rst | key_write | block_start | block_open | hash_pending | hash_busy
                           | mask_pending | ~(&engine_ready) | (|engine_done);

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Results
  // ==========================================================================
  // Every job takes the same number of cycles and at most one starts a
  // cycle, so results arrive in issue order and never two at once.
  logic [127:0] result;
  logic         result_hash;
  logic         result_mask;
  logic         result_stream;
  logic [2:0]   result_words;

  always_comb begin
    result = '0;
    result_hash = 1'b0;
    result_mask = 1'b0;
    result_stream = 1'b0;
    result_words = '0;
    for (int e = 0; e < ENGINES; e++) begin
      if (engine_done[e]) begin
        result = result | engine_result[e];
        result_hash = result_hash | (engine_job[e] == JOB_HASH);
        result_mask = result_mask | (engine_job[e] == JOB_MASK);
        result_stream = result_stream | (engine_job[e] == JOB_STREAM);
        result_words = result_words | engine_words[e];
      end
    end
  end

  assign hash_key_load = result_hash;
  assign hash_key = result;

  // The tag and slot banks load at every edge that their gates pass.
  logic tag_gate_enable;
  logic tag_clk;

  assign tag_gate_enable = result_mask;

  cfg_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      (tag_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (tag_clk)
  );

  always_ff @(posedge tag_clk) begin
    tag_mask <= result;
  end

  // ==========================================================================
  // Keystream FIFO
  // ==========================================================================
  logic [127:0]         slot [SLOTS];
  logic [SLOT_BITS-1:0] write_slot;
  logic [SLOT_BITS-1:0] read_slot;
  logic [1:0]           read_word;
  logic [SLOTS-1:0]     slot_gate_enable;
  logic [SLOTS-1:0]     slot_clk;

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_gate_enable[k] = result_stream & (write_slot == SLOT_BITS'(k));
    end
  end

  cfg_clock_gate u_slot_gate [SLOTS-1:0] (
    .clk         (clk),
    .enable      (slot_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (slot_clk)
  );

  for (genvar k = 0; k < SLOTS; k++) begin : gen_slot
    logic [127:0] slot_q;

    always_ff @(posedge slot_clk[k]) begin
      slot_q <= result;
    end

    assign slot[k] = slot_q;
  end

  assign stream_valid = fill != '0;
  assign stream_word = slot[read_slot][127 - 32 * read_word -: 32];

  // ==========================================================================
  // Control
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hash_pending <= 1'b0;
      hash_busy <= 1'b0;
      key_loaded <= 1'b0;
      block_open <= 1'b0;
      mask_pending <= 1'b0;
      tag_mask_valid <= 1'b0;
      issue_words <= '0;
      take_words <= '0;
      issue_engine <= '0;
      counter <= '0;
      reserved <= '0;
      fill <= '0;
      write_slot <= '0;
      read_slot <= '0;
      read_word <= '0;
    end else begin
      // key and hash key
      if (key_write) begin
        key_loaded <= 1'b0;
      end else if (result_hash) begin
        key_loaded <= 1'b1;
      end
      if (key_complete) begin
        hash_pending <= 1'b1;
      end else if (issue && issue_job == JOB_HASH) begin
        hash_pending <= 1'b0;
      end
      if (issue && issue_job == JOB_HASH) begin
        hash_busy <= 1'b1;
      end else if (result_hash) begin
        hash_busy <= 1'b0;
      end

      // block start
      if (block_start) begin
        block_open <= 1'b1;
        mask_pending <= 1'b1;
        tag_mask_valid <= 1'b0;
        issue_words <= block_words;
        take_words <= block_words;
        issue_engine <= '0;
        counter <= 15'd1;
        reserved <= '0;
        fill <= '0;
        write_slot <= '0;
        read_slot <= '0;
        read_word <= '0;
      end else begin
        if (take_words == 16'd0 && tag_mask_valid) begin
          block_open <= 1'b0;
        end
        if (result_mask) begin
          tag_mask_valid <= 1'b1;
        end

        // issue
        if (issue) begin
          issue_engine <= (issue_engine == ENGINE_BITS'(ENGINES - 1)) ? '0 : issue_engine + 1'b1;
        end
        if (issue && issue_job != JOB_HASH) begin
          counter <= counter + 15'd1;
        end
        if (issue && issue_job == JOB_MASK) begin
          mask_pending <= 1'b0;
        end
        if (issue && issue_job == JOB_STREAM) begin
          issue_words <= issue_words - 16'(issue_count);
        end

        // FIFO occupancy
        if (issue && issue_job == JOB_STREAM) begin
          reserved <= reserved + FILL_BITS'(4) - FILL_BITS'(take);
        end else begin
          reserved <= reserved - FILL_BITS'(take);
        end
        fill <= fill + FILL_BITS'(result_stream ? result_words : 3'd0) - FILL_BITS'(take);
        if (result_stream) begin
          write_slot <= (write_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : write_slot + 1'b1;
        end

        // reads
        if (take) begin
          take_words <= take_words - 16'd1;
          read_word <= read_word + 2'd1;
          if (read_word == 2'd3) begin
            read_slot <= (read_slot == SLOT_BITS'(SLOTS - 1)) ? '0 : read_slot + 1'b1;
          end
        end
      end
    end
  end

endmodule
