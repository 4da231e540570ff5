// ============================================================================
// stream_encoder_tb.sv
// Unit test of cfg_encoder: check word, mask hold and CRC-32C
// ============================================================================

`timescale 1ns/1ps

module stream_encoder_tb;
  import cfg_pkg::*;

  logic        clk = 1'b0;
  logic        rst;
  logic        test_enable = 1'b0;
  logic        fw_valid;
  logic        fw_ready;
  frame_word_t fw;
  logic        staged_valid;
  logic        staged_ready;
  frame_word_t staged;
  logic [4:0]  mask_loaded;
  logic        mask_request;
  logic [7:0]  mask_address;
  logic        mask_grant;
  logic [63:0] mask_data;
  logic        crc_write;
  logic [4:0]  crc_address;
  logic [31:0] crc_data;
  logic        crc_clear;
  logic        crc_check;
  logic [31:0] crc_value;
  logic        crc_error;
  logic        encoder_idle;
  logic        event_valid;
  logic        event_ready;
  logic [3:0]  event_code;
  logic [23:0] event_far;

  always #0.5 clk = ~clk;

  cfg_encoder dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s", message);
  endtask

  // ==========================================================================
  // Reference vectors
  // ==========================================================================
  logic [63:0] mask_memory [256];
  logic [67:0] frame_words [5 * 48];
  logic [63:0] checks      [5];
  logic [36:0] crc_writes  [16];
  logic [31:0] crc_expected [1];
  string       vectors;

  initial begin
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = ".";
    end
    $readmemh({vectors, "/mask.hex"}, mask_memory);
    $readmemh({vectors, "/frames.hex"}, frame_words);
    $readmemh({vectors, "/checks.hex"}, checks);
    $readmemh({vectors, "/crc_writes.hex"}, crc_writes);
    $readmemh({vectors, "/crc_expected.hex"}, crc_expected);
    if ($test$plusargs("break")) begin
      checks[1] = checks[1] ^ 64'h1;
    end
  end

  // ==========================================================================
  // Mask store model: random grant, data two cycles later
  // ==========================================================================
  logic [7:0] grant_address;
  logic       grant_seen;
  int         grants = 0;

  always_ff @(posedge clk) begin
    grant_seen    <= mask_request && mask_grant;
    grant_address <= mask_address;
    if (grant_seen) begin
      mask_data <= mask_memory[grant_address];
    end else begin
      mask_data <= {$urandom, $urandom};
    end
    if (mask_request && mask_grant) begin
      grants++;
    end
  end

  always @(negedge clk) begin
    mask_grant   <= ($urandom % 4) != 0;
    staged_ready <= ($urandom % 5) != 0;
  end

  // ==========================================================================
  // Frame word source and sink
  // ==========================================================================
  frame_word_t source [$];
  frame_word_t sink [$];

  always @(negedge clk) begin
    if (rst) begin
      fw_valid <= 1'b0;
    end else if (source.size() != 0) begin
      fw_valid <= 1'b1;
      fw       <= source[0];
    end else begin
      fw_valid <= 1'b0;
    end
  end

  always @(posedge clk) begin
    if (!rst && fw_valid && fw_ready) begin
      void'(source.pop_front());
    end
    if (!rst && staged_valid && staged_ready) begin
      sink.push_back(staged);
    end
  end

  function automatic frame_word_t make_word(input logic [1:0] kind, input far_t far, input int index,
                                            input logic [63:0] data);
    frame_word_t word;
    word.kind  = kind;
    word.far   = far;
    word.index = 6'(index);
    word.data  = data;
    word.zero  = data == 64'd0;
    return word;
  endfunction

  // ==========================================================================
  // Sequence
  // ==========================================================================
  far_t        far;
  int          expected_grants;
  int          position;
  frame_word_t word;
  logic [63:0] mask_frame [48];

  initial begin
    rst          = 1'b1;
    mask_loaded  = 5'd0;
    crc_write    = 1'b0;
    crc_clear    = 1'b0;
    crc_check    = 1'b0;
    crc_address  = 5'd0;
    crc_data     = 32'd0;
    crc_value    = 32'd0;
    event_ready  = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;

    // frames of five classes, a mask frame and the block markers
    expected_grants = 0;
    for (int frame = 0; frame < 5; frame++) begin
      far            = '0;
      far.block_type = 3'(frame_words[frame * 48][66:64]);
      far.column     = 8'd1;
      far.minor      = 7'(frame);
      for (int index = 0; index < 48; index++) begin
        source.push_back(make_word(FW_WORD, far, index, frame_words[frame * 48 + index][63:0]));
        if (index != 47 && frame_words[frame * 48 + index][63:0] != 64'd0) begin
          expected_grants++;
        end
      end
    end
    far            = '0;
    far.block_type = BLOCK_TYPE_MASK;
    far.minor      = 7'd2;
    for (int index = 0; index < 48; index++) begin
      mask_frame[index] = {$urandom, $urandom};
      source.push_back(make_word(FW_WORD, far, index, mask_frame[index]));
    end
    source.push_back(make_word(FW_COPY, far_t'(24'h00_0085), 0, 64'd0));
    source.push_back(make_word(FW_CLOSE, '0, 0, 64'd0));
    source.push_back(make_word(FW_DISCARD, '0, 0, 64'd0));

    // the first frame is held until its class mask is loaded
    repeat (40) @(posedge clk);
    if (sink.size() != 0 || grants != 0) begin
      fail("frame passed before its mask was loaded");
    end
    @(negedge clk);
    mask_loaded = 5'b11111;

    position = 0;
    fork
      begin
        repeat (4000) @(posedge clk);
        fail("timeout waiting for frame words");
      end
      wait (sink.size() == 5 * 48 + 48 + 3);
    join_any
    disable fork;

    // data frames: words 0..46 unchanged, word 47 is the check word
    for (int frame = 0; frame < 5; frame++) begin
      for (int index = 0; index < 48; index++) begin
        word = sink[position];
        position++;
        if (word.kind != FW_WORD || word.index != 6'(index)) begin
          fail($sformatf("frame %0d word %0d out of order", frame, index));
        end else if (index < 47 && word.data != frame_words[frame * 48 + index][63:0]) begin
          fail($sformatf("frame %0d word %0d data changed", frame, index));
        end else if (index == 47 && word.data != checks[frame]) begin
          fail($sformatf("frame %0d check word %h, expected %h", frame, word.data, checks[frame]));
        end
      end
    end

    // mask frame passes unchanged
    for (int index = 0; index < 48; index++) begin
      word = sink[position];
      position++;
      if (word.data != mask_frame[index] || word.far.block_type != BLOCK_TYPE_MASK) begin
        fail($sformatf("mask frame word %0d changed", index));
      end
    end
    if (sink[position].kind != FW_COPY || sink[position].far != far_t'(24'h00_0085)) begin
      fail("copy marker lost");
    end
    if (sink[position + 1].kind != FW_CLOSE || sink[position + 2].kind != FW_DISCARD) begin
      fail("block markers lost");
    end
    if (grants != expected_grants) begin
      fail($sformatf("%0d mask reads, expected %0d", grants, expected_grants));
    end

    // CRC-32C over the register writes of the vector file
    @(negedge clk);
    for (int write = 0; write < 16; write++) begin
      crc_write   = 1'b1;
      crc_address = crc_writes[write][36:32];
      crc_data    = crc_writes[write][31:0];
      @(negedge clk);
      crc_write = 1'b0;
      if (write % 3 == 0) begin
        @(negedge clk);
      end
    end
    crc_check = 1'b1;
    crc_value = crc_expected[0];
    @(negedge clk);
    crc_check = 1'b0;
    @(negedge clk);
    if (crc_error || event_valid) begin
      fail("CRC mismatch on the expected value");
    end

    // wrong value: error pulse and EV_CRC
    event_ready = 1'b0;
    crc_check   = 1'b1;
    crc_value   = crc_expected[0] ^ 32'h0000_0100;
    @(negedge clk);
    crc_check = 1'b0;
    if (!crc_error) begin
      fail("no CRC error on a wrong value");
    end
    @(negedge clk);
    if (!event_valid || event_code != EV_CRC || event_far != 24'd0) begin
      fail("no EV_CRC event");
    end
    event_ready = 1'b1;
    @(negedge clk);

    // RCRC clears the CRC to zero
    crc_clear = 1'b1;
    @(negedge clk);
    crc_clear = 1'b0;
    crc_check = 1'b1;
    crc_value = 32'd0;
    @(negedge clk);
    crc_check = 1'b0;
    if (crc_error) begin
      fail("CRC not cleared");
    end
    repeat (4) @(negedge clk);
    if (!encoder_idle) begin
      fail("encoder not idle at the end");
    end

    if (errors == 0) begin
      $display("PASS stream_encoder_tb");
    end else begin
      $display("FAIL stream_encoder_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
