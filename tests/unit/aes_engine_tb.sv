// ============================================================================
// aes_engine_tb.sv
// Unit testbench for cfg_aes_engine
// ============================================================================

module aes_engine_tb;

  // ==========================================================================
  // Known answers
  // ==========================================================================
  // FIPS-197 appendix C.3
  localparam logic [255:0] FIPS_KEY        = 256'h000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f;
  localparam logic [127:0] FIPS_PLAIN      = 128'h00112233445566778899aabbccddeeff;
  localparam logic [127:0] FIPS_CIPHER     = 128'h8ea2b7ca516745bfeafc49904b496089;

  // The Galois/Counter Mode of Operation (GCM), test cases 13 and 14
  localparam logic [255:0] ZERO_KEY        = 256'h0;
  localparam logic [127:0] ZERO_HASH_KEY   = 128'hdc95c078a2408989ad48a21492842087;
  localparam logic [127:0] ZERO_J0         = 128'h00000000000000000000000000000001;
  localparam logic [127:0] ZERO_TAG_MASK   = 128'h530f8afbc74536b9a963b4f1c4cb738b;
  localparam logic [127:0] ZERO_KEYSTREAM  = 128'hcea7403d4d606b6e074ec5d3baf39d18;

  // The Galois/Counter Mode of Operation (GCM), test case 15
  localparam logic [255:0] TC15_KEY        = 256'hfeffe9928665731c6d6a8f9467308308feffe9928665731c6d6a8f9467308308;
  localparam logic [95:0]  TC15_IV         = 96'hcafebabefacedbaddecaf888;
  localparam logic [127:0] TC15_HASH_KEY   = 128'hacbef20579b4b8ebce889bac8732dad7;
  localparam logic [511:0] TC15_PLAIN      = {128'hd9313225f88406e5a55909c5aff5269a, 128'h86a7a9531534f7da2e4c303d8a318a72,
                                              128'h1c3c0c95956809532fcf0e2449a6b525, 128'hb16aedf5aa0de657ba637b391aafd255};
  localparam logic [511:0] TC15_CIPHER     = {128'h522dc1f099567d07f47f37a32a84427d, 128'h643a8cdcbfe5c0c97598a2bd2555d1aa,
                                              128'h8cb08e48590dbb3da7b08b1056828838, 128'hc5f61e6393ba7a0abcc9f662898015ad};

  localparam int LATENCY = 15;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk;
  logic         rst = 1'b1;
  logic         start = 1'b0;
  logic [255:0] key = '0;
  logic [127:0] block_in = '0;
  logic         ready;
  logic         done;
  logic [127:0] block_out;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  cfg_aes_engine dut (
    .clk         (clk),
    .rst         (rst),
    .test_enable (1'b0),
    .start       (start),
    .key         (key),
    .block_in    (block_in),
    .ready       (ready),
    .done        (done),
    .block_out   (block_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================
  int checks = 0;
  int errors = 0;

  task automatic check(input string name, input logic [127:0] actual, input logic [127:0] expected);
    checks++;
    if (actual !== expected) begin
      errors++;
      $display("FAIL %s: got %032h, expected %032h", name, actual, expected);
    end
  endtask

  // Stimulus changes and samples are taken at the falling edge.
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // one block: start when ready, then expect done exactly LATENCY cycles on
  task automatic encrypt(input string name, input logic [255:0] block_key, input logic [127:0] block,
                         input logic [127:0] expected);
    int waited;
    while (!ready) begin
      cycles(1);
    end
    start = 1'b1;
    key = block_key;
    block_in = block;
    cycles(1);
    start = 1'b0;
    key = ~block_key;
    block_in = ~block;
    waited = 1;
    while (!done && waited < 40) begin
      cycles(1);
      waited++;
    end
    check({name, " latency"}, 128'(waited), 128'(LATENCY));
    check(name, block_out, expected);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    logic [127:0] expected [4];
    logic [127:0] held;
    int           done_count;
    int           done_cycle;

    cycles(3);
    check("ready in reset", 128'(ready), 128'(0));
    rst = 1'b0;
    #1;
    check("ready after reset", 128'(ready), 128'(1));
    check("done after reset", 128'(done), 128'(0));

    // known answers
    encrypt("FIPS-197 C.3", FIPS_KEY, FIPS_PLAIN, FIPS_CIPHER);
    encrypt("zero key H", ZERO_KEY, 128'h0, ZERO_HASH_KEY);
    encrypt("zero key E(J0)", ZERO_KEY, ZERO_J0, ZERO_TAG_MASK);
    encrypt("zero key E(J0+1)", ZERO_KEY, ZERO_J0 + 128'd1, ZERO_KEYSTREAM);
    encrypt("TC15 H", TC15_KEY, 128'h0, TC15_HASH_KEY);

    // back to back at the full rate, TC15 keystream blocks (P xor C)
    for (int i = 0; i < 4; i++) begin
      expected[i] = TC15_PLAIN[511 - 128 * i -: 128] ^ TC15_CIPHER[511 - 128 * i -: 128];
    end
    while (!ready) begin
      cycles(1);
    end
    done_count = 0;
    done_cycle = LATENCY;
    for (int cycle = 0; cycle < 4 * LATENCY + 1; cycle++) begin
      if (done && cycle != 0) begin
        check($sformatf("TC15 block %0d", done_count), block_out, expected[done_count]);
        check("done period", 128'(cycle), 128'(done_cycle));
        done_cycle += LATENCY;
        done_count++;
      end
      if (cycle % LATENCY == 0 && cycle < 4 * LATENCY) begin
        check("ready at done", 128'(ready), 128'(1));
        start = 1'b1;
        key = TC15_KEY;
        block_in = {TC15_IV, 32'd2 + 32'(cycle / LATENCY)};
      end else begin
        start = 1'b0;
        key = '0;
        block_in = '0;
      end
      cycles(1);
    end
    check("back-to-back blocks", 128'(done_count), 128'(4));

    // result holds until the next done, and a start while busy is ignored
    encrypt("FIPS-197 C.3 again", FIPS_KEY, FIPS_PLAIN, FIPS_CIPHER);
    held = block_out;
    start = 1'b1;
    key = ZERO_KEY;
    block_in = '0;
    cycles(1);
    start = 1'b0;
    cycles(3);
    check("ready while busy", 128'(ready), 128'(0));
    start = 1'b1;
    key = FIPS_KEY;
    block_in = FIPS_PLAIN;
    cycles(5);
    start = 1'b0;
    check("block_out held", block_out, held);
    while (!done) begin
      cycles(1);
    end
    check("start while busy ignored", block_out, ZERO_HASH_KEY);

    // reset in mid-block, then a start in the first cycle after it
    start = 1'b1;
    key = FIPS_KEY;
    block_in = FIPS_PLAIN;
    cycles(1);
    start = 1'b0;
    cycles(6);
    rst = 1'b1;
    cycles(2);
    check("ready in reset", 128'(ready), 128'(0));
    rst = 1'b0;
    done_count = 0;
    for (int cycle = 0; cycle < 2 * LATENCY; cycle++) begin
      done_count += int'(done);
      cycles(1);
    end
    check("no done after reset", 128'(done_count), 128'(0));
    rst = 1'b1;
    cycles(1);
    rst = 1'b0;
    #1;
    check("ready in first cycle after reset", 128'(ready), 128'(1));
    encrypt("first cycle after reset", TC15_KEY, 128'h0, TC15_HASH_KEY);

    $display("aes_engine_tb: %0d checks, %0d errors", checks, errors);
    if (errors != 0) begin
      $fatal(1, "aes_engine_tb FAILED");
    end
    $display("aes_engine_tb PASSED");
    $finish;
  end

endmodule
