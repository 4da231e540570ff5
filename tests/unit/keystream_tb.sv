// ============================================================================
// keystream_tb.sv
// Unit testbench for cfg_keystream with cfg_ghash
// ============================================================================

module keystream_tb;

  import cfg_pkg::*;

  // ==========================================================================
  // Known answers
  // ==========================================================================
  // The Galois/Counter Mode of Operation (GCM), test cases 13 and 14
  localparam logic [127:0] ZERO_HASH_KEY = 128'hdc95c078a2408989ad48a21492842087;
  localparam logic [127:0] ZERO_TAG_MASK = 128'h530f8afbc74536b9a963b4f1c4cb738b;
  localparam logic [127:0] TC13_TAG      = 128'h530f8afbc74536b9a963b4f1c4cb738b;
  localparam logic [127:0] TC14_CIPHER   = 128'hcea7403d4d606b6e074ec5d3baf39d18;
  localparam logic [127:0] TC14_TAG      = 128'hd0d1c8a799996bf0265b98b5d48ab919;

  // The Galois/Counter Mode of Operation (GCM), test case 15
  localparam logic [255:0] TC15_KEY      = 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308;
  localparam logic [95:0]  TC15_IV       = 96'hcafebabefacedbaddecaf888;
  localparam logic [127:0] TC15_HASH_KEY = 128'hacbef20579b4b8ebce889bac8732dad7;
  localparam logic [127:0] TC15_TAG_MASK = 128'hfd2caa16a5832e76aa132c1453eeda7e;
  localparam logic [511:0] TC15_PLAIN    = {128'hd9313225f88406e5a55909c5aff5269a, 128'h86a7a9531534f7da2e4c303d8a318a72,
                                            128'h1c3c0c95956809532fcf0e2449a6b525, 128'hb16aedf5aa0de657ba637b391aafd255};
  localparam logic [511:0] TC15_CIPHER   = {128'h522dc1f099567d07f47f37a32a84427d, 128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
                                            128'h8cb08e48590dbb3da7b08b1056828838, 128'hc5f61e6393ba7a0abcc9f662898015ad};
  localparam logic [127:0] TC15_TAG      = 128'hb094dac5d93471bdec1a502270e3cc6c;

  localparam int MAX_WORDS    = 1536;
  localparam int LATENCY      = 15;
  localparam int TIMEOUT      = 20000;

  // ==========================================================================
  // Devices under test
  // ==========================================================================
  logic         clk;
  logic         rst;
  logic         key_valid;
  logic [2:0]   key_index;
  logic [31:0]  key_data;
  logic         key_ready;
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
  logic         word_valid;
  logic [31:0]  word;
  logic         word_ready;
  logic         finish;
  logic [15:0]  finish_words;
  logic         tag_valid;
  logic [1:0]   tag_index;
  logic [31:0]  tag_word;
  logic         result_valid;
  logic         result_ok;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  cfg_keystream dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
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

  cfg_ghash hash (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .hash_key_load  (hash_key_load),
    .hash_key       (hash_key),
    .start          (block_start),
    .word_valid     (word_valid),
    .word           (word),
    .word_ready     (word_ready),
    .finish         (finish),
    .finish_words   (finish_words),
    .tag_mask_valid (tag_mask_valid),
    .tag_mask       (tag_mask),
    .tag_valid      (tag_valid),
    .tag_index      (tag_index),
    .tag_word       (tag_word),
    .result_valid   (result_valid),
    .result_ok      (result_ok)
  );

  // Reference engine for counter blocks that no published vector covers.
  // The engine itself is checked against FIPS-197 in its own testbench.
  logic         reference_start;
  logic [255:0] reference_key;
  logic [127:0] reference_block;
  logic         reference_ready;
  logic         reference_done;
  logic [127:0] reference_result;

  cfg_aes_engine reference (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (reference_start),
    .key         (reference_key),
    .block_in    (reference_block),
    .ready       (reference_ready),
    .done        (reference_done),
    .block_out   (reference_result)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int           checks = 0;
  int           errors = 0;
  int           hash_loads = 0;
  int           key_transfers = 0;
  logic [127:0] last_hash_key;
  logic         key_ready_before = 1'b0;
  logic         key_taken = 1'b0;

  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("FAIL %s: got %032h, expected %032h", name, actual, expected);
    end
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // port monitors, sampled between edges
  always @(negedge clk) begin
    if (hash_key_load === 1'b1) begin
      hash_loads++;
      last_hash_key = hash_key;
    end
    if (key_valid === 1'b1 && key_ready === 1'b1) begin
      key_transfers++;
    end
    if (key_ready === 1'b1 && key_ready_before === 1'b1) begin
      errors++;
      $display("FAIL key_ready high in two consecutive cycles at %0t", $time);
    end
    if (rst === 1'b1 && key_ready === 1'b1 && key_ready_before === 1'b1) begin
      errors++;
      $display("FAIL key_ready high in reset at %0t", $time);
    end
    key_ready_before = key_ready;
    if (key_quiet !== (!key_ready && !key_taken)) begin
      errors++;
      $display("FAIL key_quiet %b with key_ready %b and a word taken %b at %0t", key_quiet, key_ready, key_taken,
               $time);
    end
  end

  // a word taken at an edge is in the pin register for the next cycle
  always @(posedge clk) begin
    key_taken <= key_valid === 1'b1 && key_ready === 1'b1;
  end

  // ==========================================================================
  // Drivers
  // ==========================================================================
  logic [31:0] expected [MAX_WORDS];
  logic [31:0] plain [MAX_WORDS];

  // xorshift, so that both simulators see the same sequence
  logic [31:0] seed = 32'h9e37_79b9;

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  task automatic reference_encrypt(input logic [255:0] key_value, input logic [127:0] block,
                                   output logic [127:0] result);
    reference_start = 1'b1;
    reference_key = key_value;
    reference_block = block;
    cycles(1);
    reference_start = 1'b0;
    while (!reference_done) begin
      cycles(1);
    end
    result = reference_result;
  endtask

  // keystream words of one block from the reference engine
  task automatic expect_keystream(input logic [255:0] key_value, input logic [95:0] iv_value, input int count,
                                  output logic [127:0] mask);
    logic [127:0] result;
    reference_encrypt(key_value, {iv_value, 32'd1}, mask);
    for (int first = 0; first < count; first += 4) begin
      reference_encrypt(key_value, {iv_value, 32'(first / 4 + 2)}, result);
      for (int i = 0; i < 4 && first + i < count; i++) begin
        expected[first + i] = result[127 - 32 * i -: 32];
      end
    end
  endtask

  task automatic expect_published(input logic [511:0] plain_blocks, input logic [511:0] cipher_blocks,
                                  input int count);
    for (int i = 0; i < count; i++) begin
      plain[i] = plain_blocks[511 - 32 * i -: 32];
      expected[i] = plain[i] ^ cipher_blocks[511 - 32 * i -: 32];
    end
  endtask

  // key store: each word is held until key_ready takes it
  task automatic write_key_word(input logic [2:0] index, input logic [31:0] data);
    key_valid = 1'b1;
    key_index = index;
    key_data = data;
    while (!key_ready) begin
      cycles(1);
    end
    cycles(1);
    key_valid = 1'b0;
    key_index = 3'hx;
    key_data = 32'hx;
  endtask

  task automatic load_key(input string name, input logic [255:0] key_value, input logic [127:0] expected_hash_key);
    int loads;
    int waited;
    loads = hash_loads;
    for (int i = 0; i < 8; i++) begin
      write_key_word(3'(i), key_value[255 - 32 * i -: 32]);
    end
    check({name, " key_loaded drops"}, 128'(key_loaded), 128'(0));
    waited = 0;
    while (!key_loaded && waited < 4 * LATENCY) begin
      check({name, " key_ready during hash"}, 128'(key_ready), 128'(0));
      cycles(1);
      waited++;
    end
    check({name, " key_loaded"}, 128'(key_loaded), 128'(1));
    check({name, " hash key loads"}, 128'(hash_loads - loads), 128'(1));
    check({name, " hash key"}, last_hash_key, expected_hash_key);
  endtask

  task automatic write_iv(input logic [95:0] iv_value);
    for (int i = 0; i < 3; i++) begin
      iv_write = 1'b1;
      iv_index = 2'(i);
      iv_data = iv_value[95 - 32 * i -: 32];
      cycles(1);
    end
    iv_write = 1'b0;
    iv_index = 2'hx;
    iv_data = 32'hx;
  endtask

  // One cipher block: take the keystream as the packet processor would,
  // stalling on a pattern and while GHASH is busy, and hash plain xor
  // keystream. Returns the cycles from block_start to the last word taken.
  // The hold follows the parser: it rises with the CBLK header at the head,
  // the data word is taken once the port is quiet, and it falls after the
  // parser acts on the tag result.
  task automatic run_block(input string name, input int count, input int stall, input logic [127:0] expected_mask,
                           input logic [127:0] tag_value, input logic expected_ok, output int elapsed);
    int taken;
    int waited;
    key_hold = 1'b1;
    cycles(1);
    waited = 0;
    while (!key_quiet && waited < 4) begin
      cycles(1);
      waited++;
    end
    check({name, " key_quiet after the hold"}, 128'(waited <= 1), 128'(1));
    check({name, " key_ready at the CBLK"}, 128'(key_ready), 128'(0));
    cycles(1);

    block_start = 1'b1;
    block_words = 16'(count);
    cycles(1);
    block_start = 1'b0;
    block_words = 16'hx;
    taken = 0;
    elapsed = 1;
    while (taken < count && elapsed < TIMEOUT) begin
      check({name, " block_open"}, 128'(block_open), 128'(1));
      check({name, " key_ready in block"}, 128'(key_ready), 128'(0));
      if (stream_valid && word_ready && (stall == 0 || next_random() % 32'(stall + 1) == 0)) begin
        stream_take = 1'b1;
        check($sformatf("%s word %0d", name, taken), 128'(stream_word), 128'(expected[taken]));
        word_valid = 1'b1;
        word = plain[taken] ^ stream_word;
        taken++;
      end else begin
        stream_take = 1'b0;
        word_valid = 1'b0;
      end
      cycles(1);
      elapsed++;
    end
    stream_take = 1'b0;
    word_valid = 1'b0;
    elapsed--;
    check({name, " words taken"}, 128'(taken), 128'(count));
    waited = 0;
    while (block_open && waited < 2 * LATENCY) begin
      check({name, " no word past the block"}, 128'(stream_valid), 128'(0));
      check({name, " key_ready until the outcome"}, 128'(key_ready), 128'(0));
      cycles(1);
      waited++;
    end
    check({name, " block_open falls"}, 128'(block_open), 128'(0));
    check({name, " tag_mask_valid"}, 128'(tag_mask_valid), 128'(1));
    check({name, " tag_mask"}, tag_mask, expected_mask);

    // length and tag
    finish = 1'b1;
    finish_words = 16'(count);
    cycles(1);
    finish = 1'b0;
    for (int i = 0; i < 4; i++) begin
      check({name, " key_ready until the outcome"}, 128'(key_ready), 128'(0));
      tag_valid = 1'b1;
      tag_index = 2'(i);
      tag_word = tag_value[127 - 32 * i -: 32];
      cycles(1);
    end
    tag_valid = 1'b0;
    waited = 0;
    while (!result_valid && waited < 16) begin
      check({name, " key_ready until the outcome"}, 128'(key_ready), 128'(0));
      cycles(1);
      waited++;
    end
    check({name, " result"}, 128'(result_valid), 128'(1));
    check({name, " tag"}, 128'(result_ok), 128'(expected_ok));
    check({name, " key_ready at the outcome"}, 128'(key_ready), 128'(0));
    cycles(1);
    key_hold = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [127:0] mask;
    logic [127:0] result;
    logic [95:0]  iv_value;
    int           elapsed;
    int           bound;
    int           transfers;
    int           loads;

    rst = 1'b1;
    key_hold = 1'b0;
    key_valid = 1'b0;
    key_index = '0;
    key_data = '0;
    iv_write = 1'b0;
    iv_index = '0;
    iv_data = '0;
    block_start = 1'b0;
    block_words = '0;
    stream_take = 1'b0;
    word_valid = 1'b0;
    word = '0;
    finish = 1'b0;
    finish_words = '0;
    tag_valid = 1'b0;
    tag_index = '0;
    tag_word = '0;
    reference_start = 1'b0;
    reference_key = '0;
    reference_block = '0;
    cycles(4);
    check("key_ready in reset", 128'(key_ready), 128'(0));
    rst = 1'b0;
    cycles(1);
    check("key_loaded after reset", 128'(key_loaded), 128'(0));
    check("block_open after reset", 128'(block_open), 128'(0));
    check("stream_valid after reset", 128'(stream_valid), 128'(0));
    check("tag_mask_valid after reset", 128'(tag_mask_valid), 128'(0));

    // ------------------------------------------------------------------------
    // Published vectors
    // ------------------------------------------------------------------------
    load_key("TC15 key", TC15_KEY, TC15_HASH_KEY);
    write_iv(TC15_IV);
    expect_published(TC15_PLAIN, TC15_CIPHER, 16);
    run_block("TC15", 16, 0, TC15_TAG_MASK, TC15_TAG, 1'b1, elapsed);

    load_key("zero key", 256'd0, ZERO_HASH_KEY);
    write_iv(96'd0);
    run_block("TC13", 0, 0, ZERO_TAG_MASK, TC13_TAG, 1'b1, elapsed);
    write_iv(96'd0);
    expect_published(512'd0, {TC14_CIPHER, 384'd0}, 4);
    run_block("TC14", 4, 2, ZERO_TAG_MASK, TC14_TAG, 1'b1, elapsed);
    write_iv(96'd0);
    run_block("TC14 wrong tag", 4, 0, ZERO_TAG_MASK, TC14_TAG ^ {1'b1, 127'd0}, 1'b0, elapsed);

    // ------------------------------------------------------------------------
    // IV + k, partial blocks and stalls
    // ------------------------------------------------------------------------
    load_key("TC15 key again", TC15_KEY, TC15_HASH_KEY);
    write_iv(TC15_IV);
    expect_published(TC15_PLAIN, TC15_CIPHER, 16);
    run_block("TC15 15 words", 15, 1, TC15_TAG_MASK, TC15_TAG, 1'b0, elapsed);
    iv_value = TC15_IV + 96'd1;
    for (int block = 0; block < 6; block++) begin
      int count;
      count = (block == 0) ? 1 : int'(next_random() % 40);
      for (int i = 0; i < count; i++) begin
        plain[i] = next_random();
      end
      expect_keystream(TC15_KEY, iv_value, count, mask);
      run_block($sformatf("IV+%0d (%0d words)", block + 1, count), count, block % 4, mask, 128'd0, 1'b0, elapsed);
      iv_value = iv_value + 96'd1;
    end

    // 96-bit IV carry
    iv_value = {96{1'b1}};
    write_iv(iv_value);
    for (int block = 0; block < 2; block++) begin
      expect_keystream(TC15_KEY, iv_value, 6, mask);
      run_block($sformatf("IV wrap %0d", block), 6, 0, mask, 128'd0, 1'b0, elapsed);
      iv_value = iv_value + 96'd1;
    end

    // ------------------------------------------------------------------------
    // Sustained rate
    // ------------------------------------------------------------------------
    iv_value = 96'h0123_4567_89ab_cdef_0011_2233;
    write_iv(iv_value);
    expect_keystream(TC15_KEY, iv_value, MAX_WORDS, mask);
    for (int i = 0; i < MAX_WORDS; i++) begin
      plain[i] = 32'd0;
    end
    run_block("sustained", MAX_WORDS, 0, mask, 128'd0, 1'b0, elapsed);
    bound = (MAX_WORDS / 4 + 1 + CIPHER_ENGINES - 1) / CIPHER_ENGINES * LATENCY + 2 * LATENCY;
    $display("keystream_tb: %0d words in %0d cycles with %0d engines (bound %0d)", MAX_WORDS, elapsed, CIPHER_ENGINES,
             bound);
    check("sustained rate", 128'(elapsed <= bound), 128'(1));
    iv_value = iv_value + 96'd1;
    expect_keystream(TC15_KEY, iv_value, 200, mask);
    run_block("sustained with stalls", 200, 3, mask, 128'd0, 1'b0, elapsed);

    // ------------------------------------------------------------------------
    // Key port
    // ------------------------------------------------------------------------
    // a key word waits while a block is open
    iv_value = iv_value + 96'd1;
    expect_keystream(TC15_KEY, iv_value, 24, mask);
    transfers = key_transfers;
    fork
      run_block("block with key word waiting", 24, 0, mask, 128'd0, 1'b0, elapsed);
      begin
        cycles(2);
        write_key_word(3'd0, TC15_KEY[255:224]);
      end
    join
    check("key word after block", 128'(key_transfers - transfers), 128'(1));

    // the word is written an edge after its transfer
    cycles(1);
    check("key_loaded after partial write", 128'(key_loaded), 128'(0));
    loads = hash_loads;
    write_key_word(3'd7, TC15_KEY[31:0]);
    while (!key_loaded) begin
      cycles(1);
    end
    check("hash key after index 7 alone", last_hash_key, TC15_HASH_KEY);
    check("one hash key load", 128'(hash_loads - loads), 128'(1));

    // a word taken in the cycle the hold rises is written a cycle later, and
    // the port is quiet only from then on
    key_valid = 1'b1;
    key_index = 3'd0;
    key_data = TC15_KEY[255:224];
    while (!key_ready) begin
      cycles(1);
    end
    key_hold = 1'b1;
    cycles(1);
    key_valid = 1'b0;
    key_index = 3'hx;
    key_data = 32'hx;
    check("word taken as the hold rises", 128'(key_taken), 128'(1));
    check("key_quiet with a word in the pin register", 128'(key_quiet), 128'(0));
    check("key_loaded with a word in the pin register", 128'(key_loaded), 128'(1));
    cycles(1);
    check("key_quiet once the word is written", 128'(key_quiet), 128'(1));
    check("key_loaded once the word is written", 128'(key_loaded), 128'(0));
    for (int i = 0; i < 8; i++) begin
      check("key_ready under the hold", 128'(key_ready), 128'(0));
      check("key_quiet under the hold", 128'(key_quiet), 128'(1));
      cycles(1);
    end
    key_hold = 1'b0;
    cycles(1);
    check("key_ready after the hold", 128'(key_ready), 128'(1));

    // only index 7 after reset: the other words are zero
    rst = 1'b1;
    cycles(2);
    rst = 1'b0;
    reference_encrypt({224'd0, 32'hdead_beef}, 128'd0, result);
    write_key_word(3'd7, 32'hdead_beef);
    while (!key_loaded) begin
      cycles(1);
    end
    check("hash key of index 7 alone", last_hash_key, result);

    // ------------------------------------------------------------------------
    // Reset in mid-block, and a key word in the first cycle after it
    // ------------------------------------------------------------------------
    load_key("TC15 key before reset", TC15_KEY, TC15_HASH_KEY);
    write_iv(TC15_IV);
    key_hold = 1'b1;
    cycles(2);
    block_start = 1'b1;
    block_words = 16'd400;
    cycles(1);
    block_start = 1'b0;
    for (int i = 0; i < 60; i++) begin
      stream_take = stream_valid;
      cycles(1);
    end
    stream_take = 1'b0;
    rst = 1'b1;
    key_hold = 1'b0;
    key_valid = 1'b1;
    key_index = 3'd0;
    key_data = TC15_KEY[255:224];
    transfers = key_transfers;
    cycles(3);
    check("key transfers in reset", 128'(key_transfers - transfers), 128'(0));
    rst = 1'b0;
    #1;
    check("key_ready in first cycle after reset", 128'(key_ready), 128'(0));
    check("key_loaded after mid-block reset", 128'(key_loaded), 128'(0));
    check("block_open after mid-block reset", 128'(block_open), 128'(0));
    check("stream_valid after mid-block reset", 128'(stream_valid), 128'(0));
    check("tag_mask_valid after mid-block reset", 128'(tag_mask_valid), 128'(0));
    write_key_word(3'd0, TC15_KEY[255:224]);
    check("word held over reset taken once", 128'(key_transfers - transfers), 128'(1));
    for (int i = 1; i < 8; i++) begin
      write_key_word(3'(i), TC15_KEY[255 - 32 * i -: 32]);
    end
    while (!key_loaded) begin
      cycles(1);
    end
    check("hash key after reset", last_hash_key, TC15_HASH_KEY);
    write_iv(TC15_IV);
    expect_published(TC15_PLAIN, TC15_CIPHER, 16);
    run_block("TC15 after reset", 16, 0, TC15_TAG_MASK, TC15_TAG, 1'b1, elapsed);

    $display("keystream_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "keystream_tb FAILED");
    end
    $display("keystream_tb PASSED");
    $finish;
  end

endmodule
