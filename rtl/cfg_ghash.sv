// ============================================================================
// cfg_ghash.sv
// GHASH multiplier with engine-sized digit and tag compare
// ============================================================================

module cfg_ghash
  import cfg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,
  input  logic         hash_key_load,
  input  logic [127:0] hash_key,
  input  logic         start,
  input  logic         word_valid,
  input  logic [31:0]  word,
  output logic         word_ready,
  input  logic         finish,
  input  logic [15:0]  finish_words,
  input  logic         tag_mask_valid,
  input  logic [127:0] tag_mask,
  input  logic         tag_valid,
  input  logic [1:0]   tag_index,
  input  logic [31:0]  tag_word,
  output logic         result_valid,
  output logic         result_ok
);

  // ==========================================================================
  // Digit size
  // ==========================================================================
  // One engine delivers a block every 15 cycles, which a 16-bit digit
  // (8 cycles a block) keeps up with. Two or three engines need 32 bits.
  localparam int DIGIT       = (CIPHER_ENGINES == 1) ? 16 : 32;
  localparam int DIGITS      = 128 / DIGIT;
  localparam int WORD_DIGITS = 32 / DIGIT;
  localparam int DIGIT_BITS  = $clog2(DIGITS);

  // ==========================================================================
  // Field arithmetic
  // ==========================================================================
  // GCM bit order: the coefficient of x^i is bit 127-i of a block, so a right
  // shift multiplies by x. The field polynomial is x^128 + x^7 + x^2 + x + 1,
  // so x^(128+m) folds onto x^m, x^(m+1), x^(m+2) and x^(m+7).

  // digit times element, digit bit DIGIT-1-j being the coefficient of x^j
  function automatic logic [127:0] multiply_digit(input logic [DIGIT-1:0] digit_value, input logic [127:0] element);
    logic [127+DIGIT:0] product;
    logic [127:0]       overflow;
    product = '0;
    for (int j = 0; j < DIGIT; j++) begin
      if (digit_value[DIGIT - 1 - j]) begin
        product = product ^ ({element, DIGIT'(0)} >> j);
      end
    end
    overflow = {product[DIGIT-1:0], (128 - DIGIT)'(0)};
    return product[127+DIGIT:DIGIT] ^ overflow ^ (overflow >> 1) ^ (overflow >> 2) ^ (overflow >> 7);
  endfunction

  // element times x^DIGIT
  function automatic logic [127:0] times_x_digit(input logic [127:0] element);
    logic [127:0] overflow;
    overflow = {element[DIGIT-1:0], (128 - DIGIT)'(0)};
    return (element >> DIGIT) ^ overflow ^ (overflow >> 1) ^ (overflow >> 2) ^ (overflow >> 7);
  endfunction

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  logic gated_clk;
  logic working;

  cfg_clock_gate clock_gate (
    .clk         (clk),
    .enable      (rst | start | hash_key_load | word_valid | finish | tag_valid | working),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Message state
  // ==========================================================================
  logic                  open;
  logic                  finishing;
  logic                  length_block;
  logic                  hash_done;
  logic [15:0]           length_words;
  logic [127:0]          length_value;
  logic                  data_valid;
  logic [31:0]           data_word;
  logic                  data_free;
  logic [DIGIT_BITS-1:0] digit;
  logic                  last_digit;
  logic                  last_word_digit;
  logic                  data_step;
  logic                  tail_step;
  logic                  step;
  logic [DIGIT-1:0]      step_digit;
  logic [127:0]          tag;
  logic [3:0]            tag_seen;
  logic                  result_due;
  logic [127:0]          hash_key_value;
  logic [127:0]          key_power;
  logic [127:0]          previous;
  logic [127:0]          accumulator;
  logic [DIGIT-1:0]      operand;
  logic [127:0]          partial;

  assign last_digit = digit == DIGIT_BITS'(DIGITS - 1);
  assign last_word_digit = (int'(digit) % WORD_DIGITS) == WORD_DIGITS - 1;

  // A word is held until the step of its last digit, so word_ready is low
  // for WORD_DIGITS - 1 cycles after each word.
  assign data_free = ~data_valid | last_word_digit;
  assign word_ready = data_free & ~finishing & ~rst;

  // ciphertext word register
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= (word_valid & word_ready & (open | start)) | (~data_free & ~start);
    end
    if (data_free) begin
      data_word <= word;
    end
  end

  // After the last word the current block is padded with zero digits, and
  // the length block {0, 0, 0, bit count} follows.
  assign data_step = data_valid;
  assign tail_step = open & finishing & ~data_valid & ~hash_done;
  assign step = data_step | tail_step;
  assign length_value = {107'd0, length_words, 5'd0};

  always_comb begin
    step_digit = '0;
    if (data_step) begin
      step_digit = data_word[31 - DIGIT * (int'(digit) % WORD_DIGITS) -: DIGIT];
    end else if (length_block) begin
      step_digit = length_value[127 - DIGIT * digit -: DIGIT];
    end
  end

  assign result_due = open & hash_done & (tag_seen == 4'hf);
  assign working = data_valid | tail_step | result_due | result_valid;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      open <= 1'b0;
      finishing <= 1'b0;
      length_block <= 1'b0;
      hash_done <= 1'b0;
      digit <= '0;
      tag_seen <= 4'd0;
      result_valid <= 1'b0;
      result_ok <= 1'b0;
    end else begin
      result_valid <= result_due;
      result_ok <= result_due & tag_mask_valid & (tag == (accumulator ^ tag_mask));
      if (start) begin
        open <= 1'b1;
        finishing <= 1'b0;
        length_block <= 1'b0;
        hash_done <= 1'b0;
        digit <= '0;
        tag_seen <= 4'd0;
      end else begin
        if (result_due) begin
          open <= 1'b0;
        end
        if (finish && open) begin
          finishing <= 1'b1;
        end
        if (step) begin
          digit <= digit + 1'b1;
        end
        if (tail_step && digit == '0) begin
          length_block <= 1'b1;
        end
        if (tail_step && length_block && last_digit) begin
          hash_done <= 1'b1;
        end
        if (tag_valid && open) begin
          tag_seen[tag_index] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (finish) begin
      length_words <= finish_words;
    end
    for (int index = 0; index < 4; index++) begin
      if (tag_valid && tag_index == 2'(index)) begin
        tag[127 - 32 * index -: 32] <= tag_word;
      end
    end
  end

  // ==========================================================================
  // Multiplier
  // ==========================================================================
  // Y(i) = (Y(i-1) xor C(i)) * H is built a digit at a time, lowest degree
  // first: step k adds digit k times H * x^(DIGIT k). The accumulator holds
  // Y(i-1) until step 0 of block i, which moves it to the previous register.

  assign operand = ((digit == '0) ? accumulator[127 -: DIGIT] : previous[127 -: DIGIT]) ^ step_digit;
  assign partial = multiply_digit(operand, key_power);

  always_ff @(posedge gated_clk) begin
    if (hash_key_load) begin
      hash_key_value <= hash_key;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (hash_key_load) begin
      key_power <= hash_key;
    end else if (start || (step && last_digit)) begin
      key_power <= hash_key_value;
    end else if (step) begin
      key_power <= times_x_digit(key_power);
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst || start) begin
      accumulator <= '0;
    end else if (step) begin
      accumulator <= ((digit == '0) ? 128'd0 : accumulator) ^ partial;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (step) begin
      previous <= ((digit == '0) ? accumulator : previous) << DIGIT;
    end
  end

endmodule
