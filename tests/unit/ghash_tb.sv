// ============================================================================
// ghash_tb.sv
// Unit testbench for cfg_ghash
// ============================================================================

module ghash_tb;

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
  localparam logic [127:0] TC15_HASH_KEY = 128'hacbef20579b4b8ebce889bac8732dad7;
  localparam logic [127:0] TC15_TAG_MASK = 128'hfd2caa16a5832e76aa132c1453eeda7e;
  localparam logic [511:0] TC15_CIPHER   = {128'h522dc1f099567d07f47f37a32a84427d, 128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
                                            128'h8cb08e48590dbb3da7b08b1056828838, 128'hc5f61e6393ba7a0abcc9f662898015ad};
  localparam logic [127:0] TC15_TAG      = 128'hb094dac5d93471bdec1a502270e3cc6c;

  localparam int MAX_WORDS      = 64;
  localparam int RESULT_LATENCY = 16;
  localparam int BLOCK_CYCLES   = (CIPHER_ENGINES == 1) ? 8 : 4;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk;
  logic         rst;
  logic         hash_key_load;
  logic [127:0] hash_key;
  logic         start;
  logic         word_valid;
  logic [31:0]  word;
  logic         word_ready;
  logic         finish;
  logic [15:0]  finish_words;
  logic         tag_mask_valid;
  logic [127:0] tag_mask;
  logic         tag_valid;
  logic [1:0]   tag_index;
  logic [31:0]  tag_word;
  logic         result_valid;
  logic         result_ok;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  cfg_ghash dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .hash_key_load  (hash_key_load),
    .hash_key       (hash_key),
    .start          (start),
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

  // ==========================================================================
  // Reference
  // ==========================================================================
  // bit-serial multiply in GCM bit order
  function automatic logic [127:0] gf_multiply(input logic [127:0] x, input logic [127:0] y);
    logic [127:0] z;
    logic [127:0] v;
    z = '0;
    v = y;
    for (int i = 0; i < 128; i++) begin
      if (x[127 - i]) begin
        z = z ^ v;
      end
      if (v[0]) begin
        v = (v >> 1) ^ {8'he1, 120'd0};
      end else begin
        v = v >> 1;
      end
    end
    return z;
  endfunction

  logic [31:0] message [MAX_WORDS];

  function automatic logic [127:0] reference_hash(input logic [127:0] key_value, input int count);
    logic [127:0] y;
    logic [127:0] block;
    y = '0;
    for (int first = 0; first < count; first += 4) begin
      block = '0;
      for (int i = 0; i < 4; i++) begin
        if (first + i < count) begin
          block[127 - 32 * i -: 32] = message[first + i];
        end
      end
      y = gf_multiply(y ^ block, key_value);
    end
    return gf_multiply(y ^ {64'd0, 64'(count) * 64'd32}, key_value);
  endfunction

  // xorshift, so that both simulators see the same sequence
  logic [31:0] seed = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    seed = seed ^ (seed << 13);
    seed = seed ^ (seed >> 17);
    seed = seed ^ (seed << 5);
    return seed;
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;
  int results = 0;
  int clock_cycles = 0;

  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("FAIL %s: got %032h, expected %032h", name, actual, expected);
    end
  endtask

  always @(posedge clk) begin
    clock_cycles++;
    if (result_valid === 1'b1) begin
      results++;
    end
  end

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // ==========================================================================
  // Drivers
  // ==========================================================================
  task automatic load_key(input logic [127:0] key_value);
    hash_key_load = 1'b1;
    hash_key = key_value;
    cycles(1);
    hash_key_load = 1'b0;
    hash_key = ~key_value;
  endtask

  task automatic open_message();
    start = 1'b1;
    cycles(1);
    start = 1'b0;
  endtask

  // Words with up to max_gap idle cycles between them. word_ready is read
  // between edges, so a word leaves at the edge that takes it.
  task automatic send_words(input int count, input int max_gap);
    for (int i = 0; i < count; i++) begin
      word_valid = 1'b1;
      word = message[i];
      while (!word_ready) begin
        cycles(1);
      end
      cycles(1);
      word_valid = 1'b0;
      word = 32'hx;
      if (max_gap != 0) begin
        cycles(int'(next_random() % 32'(max_gap + 1)));
      end
    end
  endtask

  // finish, then the four tag words in a rotated order, then the result
  task automatic close_message(input string name, input int count, input logic [127:0] tag_value,
                               input int rotation, input logic expected_ok);
    int waited;
    int seen;
    finish = 1'b1;
    finish_words = 16'(count);
    cycles(1);
    finish = 1'b0;
    finish_words = 16'hx;
    seen = results;
    for (int i = 0; i < 4; i++) begin
      tag_valid = 1'b1;
      tag_index = 2'((i + rotation) % 4);
      tag_word = tag_value[127 - 32 * ((i + rotation) % 4) -: 32];
      cycles(1);
    end
    tag_valid = 1'b0;
    tag_index = 2'hx;
    tag_word = 32'hx;
    waited = 0;
    while (result_valid !== 1'b1 && waited < 2 * RESULT_LATENCY) begin
      cycles(1);
      waited++;
    end
    checks++;
    if (waited >= RESULT_LATENCY) begin
      errors++;
      $display("FAIL %s: no result within %0d cycles of the last tag word", name, RESULT_LATENCY);
    end
    check({name, " result_ok"}, 128'(result_ok), 128'(expected_ok));
    cycles(1);
    check({name, " one result"}, 128'(results - seen), 128'(1));
    check({name, " result pulse"}, 128'(result_valid), 128'(0));
  endtask

  task automatic message_from_block(input logic [511:0] blocks, input int count);
    for (int i = 0; i < count; i++) begin
      message[i] = blocks[511 - 32 * i -: 32];
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [127:0] key_value;
    logic [127:0] mask_value;
    logic [127:0] expected_tag;
    int           count;
    int           seen;
    int           first_cycle;

    rst = 1'b1;
    hash_key_load = 1'b0;
    hash_key = '0;
    start = 1'b0;
    word_valid = 1'b0;
    word = '0;
    finish = 1'b0;
    finish_words = '0;
    tag_mask_valid = 1'b0;
    tag_mask = '0;
    tag_valid = 1'b0;
    tag_index = '0;
    tag_word = '0;
    cycles(3);
    rst = 1'b0;
    cycles(1);
    check("result after reset", 128'(result_valid), 128'(0));

    // test case 13: empty message
    load_key(ZERO_HASH_KEY);
    tag_mask_valid = 1'b1;
    tag_mask = ZERO_TAG_MASK;
    open_message();
    close_message("TC13", 0, TC13_TAG, 0, 1'b1);

    // test case 14: one block
    message_from_block({TC14_CIPHER, 384'd0}, 4);
    open_message();
    send_words(4, 0);
    close_message("TC14", 4, TC14_TAG, 0, 1'b1);

    // test case 15: four blocks, with gaps and the tag words out of order
    load_key(TC15_HASH_KEY);
    tag_mask = TC15_TAG_MASK;
    message_from_block(TC15_CIPHER, 16);
    open_message();
    first_cycle = clock_cycles;
    send_words(16, 0);
    check("TC15 word rate", 128'(clock_cycles - first_cycle), 128'(1 + 15 * BLOCK_CYCLES / 4));
    close_message("TC15", 16, TC15_TAG, 0, 1'b1);
    open_message();
    send_words(16, 3);
    close_message("TC15 with gaps", 16, TC15_TAG, 2, 1'b1);
    open_message();
    send_words(16, 0);
    close_message("TC15 wrong tag", 16, TC15_TAG ^ 128'h1, 1, 1'b0);
    open_message();
    send_words(15, 0);
    close_message("TC15 short", 15, TC15_TAG, 0, 1'b0);
    tag_mask_valid = 1'b0;
    open_message();
    send_words(16, 0);
    close_message("TC15 without mask", 16, TC15_TAG, 0, 1'b0);
    tag_mask_valid = 1'b1;

    // random lengths, keys and gaps against the reference
    for (int trial = 0; trial < 40; trial++) begin
      key_value = {next_random(), next_random(), next_random(), next_random()};
      mask_value = {next_random(), next_random(), next_random(), next_random()};
      count = int'(next_random() % 41);
      for (int i = 0; i < count; i++) begin
        message[i] = next_random();
      end
      expected_tag = reference_hash(key_value, count) ^ mask_value;
      load_key(key_value);
      tag_mask = mask_value;
      open_message();
      send_words(count, trial % 3);
      close_message($sformatf("random %0d (%0d words)", trial, count), count, expected_tag, trial % 4, 1'b1);
      if (trial % 5 == 0) begin
        open_message();
        send_words(count, 0);
        close_message($sformatf("random %0d bad tag", trial), count, expected_tag ^ (128'h1 << (trial % 128)), 0,
                      1'b0);
      end
    end

    // a start in mid-message abandons it
    load_key(TC15_HASH_KEY);
    tag_mask = TC15_TAG_MASK;
    message_from_block(TC15_CIPHER, 16);
    open_message();
    send_words(7, 0);
    open_message();
    send_words(16, 1);
    close_message("TC15 after abandon", 16, TC15_TAG, 3, 1'b1);

    // abandon after the finish, with a tag word in
    open_message();
    send_words(16, 0);
    finish = 1'b1;
    finish_words = 16'd16;
    cycles(1);
    finish = 1'b0;
    tag_valid = 1'b1;
    tag_index = 2'd0;
    tag_word = TC15_TAG[127:96];
    cycles(1);
    tag_valid = 1'b0;
    seen = results;
    open_message();
    cycles(20);
    check("no result after abandon", 128'(results - seen), 128'(0));
    send_words(16, 0);
    close_message("TC15 after late abandon", 16, TC15_TAG, 1, 1'b1);

    // reset in mid-message; the hash key survives it
    open_message();
    send_words(9, 0);
    rst = 1'b1;
    cycles(2);
    rst = 1'b0;
    start = 1'b1;
    cycles(1);
    start = 1'b0;
    send_words(16, 0);
    close_message("TC15 in first cycle after reset", 16, TC15_TAG, 0, 1'b1);

    $display("ghash_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "ghash_tb FAILED");
    end
    $display("ghash_tb PASSED");
    $finish;
  end

endmodule
