// ============================================================================
// cfg_encoder.sv
// Masked SEC-DED check word and bitstream CRC-32C
// ============================================================================

module cfg_encoder
  import cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // frame words from the decompressor
  input  logic        fw_valid,
  output logic        fw_ready,
  input  frame_word_t fw,

  // frame words to staging
  output logic        staged_valid,
  input  logic        staged_ready,
  output frame_word_t staged,

  input  logic [4:0]  mask_loaded,

  // mask store read port
  output logic        mask_request,
  output logic [7:0]  mask_address,
  input  logic        mask_grant,
  input  logic [63:0] mask_data,

  // CRC terms from the packet processor
  input  logic        crc_write,
  input  logic [4:0]  crc_address,
  input  logic [31:0] crc_data,
  input  logic        crc_clear,
  input  logic        crc_check,
  input  logic [31:0] crc_value,
  output logic        crc_error,

  output logic        encoder_idle,

  // events
  output logic        event_valid,
  input  logic        event_ready,
  output logic [3:0]  event_code,
  output logic [23:0] event_far
);

  localparam logic [31:0] CRC32C_REFLECTED = 32'h82F6_3B78;
  // While the fabric sends a row's readback words back to back, the row's
  // verify prefetch takes the mask port for 40 of about 48 cycles, at any
  // readback latency: the first eight words of its grant wait for the
  // encoder. The input FIFO keeps the frame words that arrive meanwhile at
  // the rate of two or three engines, so that the packet port and the
  // engines go on; the encoder then drains it at a word a cycle.
  localparam int          INPUT_DEPTH      = (CIPHER_ENGINES == 1) ? 2 : 2 + 8 * (CIPHER_ENGINES - 1);
  localparam int          INPUT_BITS       = $clog2(INPUT_DEPTH);
  localparam int          COUNT_BITS       = $clog2(INPUT_DEPTH + 1);
  localparam int          OUTPUT_DEPTH     = 4;

  logic gated_clk;
  logic clock_gate_enable;

  // ==========================================================================
  // Input FIFO
  // ==========================================================================
  frame_word_t input_fifo [INPUT_DEPTH];
  logic [INPUT_BITS-1:0] input_write_q;
  logic [INPUT_BITS-1:0] input_read_q;
  logic [COUNT_BITS-1:0] input_count_q;
  logic        input_push;
  logic        input_pop;
  logic        head_valid;
  frame_word_t head;

  assign fw_ready   = input_count_q != COUNT_BITS'(INPUT_DEPTH);
  assign input_push = fw_valid && fw_ready;
  assign head_valid = input_count_q != '0;
  assign head       = input_fifo[input_read_q];

  // Each entry loads at every edge that its gate passes.
  logic [INPUT_DEPTH-1:0] input_gate_enable;
  logic [INPUT_DEPTH-1:0] input_clk;

  always_comb begin
    for (int k = 0; k < INPUT_DEPTH; k++) begin
      input_gate_enable[k] = input_push & (input_write_q == INPUT_BITS'(k));
    end
  end

  cfg_clock_gate u_input_gate [INPUT_DEPTH-1:0] (
    .clk         (clk),
    .enable      (input_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  for (genvar k = 0; k < INPUT_DEPTH; k++) begin : gen_input
    frame_word_t entry_q;

    always_ff @(posedge input_clk[k]) begin
      entry_q <= fw;
    end

    assign input_fifo[k] = entry_q;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      input_write_q <= '0;
      input_read_q  <= '0;
      input_count_q <= '0;
    end else begin
      if (input_push) begin
        input_write_q <= (input_write_q == INPUT_BITS'(INPUT_DEPTH - 1)) ? '0 : input_write_q + 1'b1;
      end
      if (input_pop) begin
        input_read_q <= (input_read_q == INPUT_BITS'(INPUT_DEPTH - 1)) ? '0 : input_read_q + 1'b1;
      end
      input_count_q <= input_count_q + COUNT_BITS'(input_push) - COUNT_BITS'(input_pop);
    end
  end

  // ==========================================================================
  // Mask read
  // ==========================================================================
  // Mask data returns two cycles after the grant and cannot be stalled, so a
  // word leaves the head only when the output FIFO has room for it and for
  // every word still in the two delay stages.
  logic        head_data_frame;
  logic        head_needs_mask;
  logic        head_hold;
  logic        space;
  logic [2:0]  output_count_q;
  logic        stage1_valid_q;
  logic        stage2_valid_q;

  assign head_data_frame = (head.kind == FW_WORD) && (head.far.block_type <= 3'd4);
  assign head_needs_mask = head_data_frame && (head.index != 6'(CHECK_WORD)) && !head.zero;
  assign head_hold       = head_data_frame && (head.index == 6'd0) && !mask_loaded[head.far.block_type];
  assign space           = ({1'b0, output_count_q} + {3'd0, stage1_valid_q} + {3'd0, stage2_valid_q}) <
                           4'(OUTPUT_DEPTH);

  assign mask_request = head_valid && head_needs_mask && !head_hold && space;
  assign mask_address = mask_base(head.far.block_type) + {2'd0, head.index};
  assign input_pop    = head_valid && !head_hold && space && (!head_needs_mask || mask_grant);

  // ==========================================================================
  // Delay stages
  // ==========================================================================
  frame_word_t stage1_q;
  logic        stage1_update_q;
  logic        stage1_check_q;
  logic        stage1_mask_q;
  frame_word_t stage2_q;
  logic        stage2_update_q;
  logic        stage2_check_q;
  logic        stage2_mask_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      stage1_valid_q <= 1'b0;
      stage2_valid_q <= 1'b0;
    end else begin
      stage1_valid_q <= input_pop;
      stage2_valid_q <= stage1_valid_q;
    end
  end

  always_ff @(posedge gated_clk) begin
    stage1_q        <= head;
    stage1_update_q <= head_data_frame && (head.index != 6'(CHECK_WORD));
    stage1_check_q  <= head_data_frame && (head.index == 6'(CHECK_WORD));
    stage1_mask_q   <= head_needs_mask;
    stage2_q        <= stage1_q;
    stage2_update_q <= stage1_update_q;
    stage2_check_q  <= stage1_check_q;
    stage2_mask_q   <= stage1_mask_q;
  end

  // ==========================================================================
  // Syndrome
  // ==========================================================================
  logic [63:0] masked;
  logic        masked_parity;
  logic [5:0]  bit_parity;
  logic [11:0] column_sum;
  logic [11:0] syndrome_q;
  logic        parity_q;
  logic        syndrome_update;
  logic        check_word;
  logic [63:0] check_data;

  assign masked        = stage2_mask_q ? (stage2_q.data & ~mask_data) : 64'd0;
  assign masked_parity = ^masked;

  // low column bits: parity of the set bits whose index has bit k set
  always_comb begin
    for (int k = 0; k < 6; k++) begin
      bit_parity[k] = 1'b0;
      for (int position = 0; position < 64; position++) begin
        if (position[k]) begin
          bit_parity[k] = bit_parity[k] ^ masked[position];
        end
      end
    end
  end

  assign column_sum = {masked_parity ? word_code(stage2_q.index) : 6'd0, bit_parity};

  assign syndrome_update = stage2_valid_q && stage2_update_q;
  assign check_word      = stage2_check_q;
  assign check_data      = {51'd0, parity_q ^ (^syndrome_q), syndrome_q};

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      syndrome_q <= 12'd0;
      parity_q   <= 1'b0;
    end else if (syndrome_update) begin
      if (stage2_q.index == 6'd0) begin
        syndrome_q <= column_sum;
        parity_q   <= masked_parity;
      end else begin
        syndrome_q <= syndrome_q ^ column_sum;
        parity_q   <= parity_q ^ masked_parity;
      end
    end
  end

  // ==========================================================================
  // Output FIFO
  // ==========================================================================
  frame_word_t output_fifo [OUTPUT_DEPTH];
  frame_word_t output_word;
  logic [1:0]  output_write_q;
  logic [1:0]  output_read_q;
  logic        output_pop;

  always_comb begin
    output_word = stage2_q;
    if (check_word) begin
      output_word.data = check_data;
      output_word.zero = check_data == 64'd0;
    end
  end

  logic [OUTPUT_DEPTH-1:0] output_gate_enable;
  logic [OUTPUT_DEPTH-1:0] output_clk;

  always_comb begin
    for (int k = 0; k < OUTPUT_DEPTH; k++) begin
      output_gate_enable[k] = stage2_valid_q & (output_write_q == 2'(k));
    end
  end

  cfg_clock_gate u_output_gate [OUTPUT_DEPTH-1:0] (
    .clk         (clk),
    .enable      (output_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (output_clk)
  );

  for (genvar k = 0; k < OUTPUT_DEPTH; k++) begin : gen_output
    frame_word_t entry_q;

    always_ff @(posedge output_clk[k]) begin
      entry_q <= output_word;
    end

    assign output_fifo[k] = entry_q;
  end

  assign staged_valid = output_count_q != 3'd0;
  assign staged       = output_fifo[output_read_q];
  assign output_pop   = staged_valid && staged_ready;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      output_write_q <= 2'd0;
      output_read_q  <= 2'd0;
      output_count_q <= 3'd0;
    end else begin
      output_write_q <= output_write_q + {1'b0, stage2_valid_q};
      output_read_q  <= output_read_q + {1'b0, output_pop};
      output_count_q <= output_count_q + {2'd0, stage2_valid_q} - {2'd0, output_pop};
    end
  end

  // ==========================================================================
  // CRC-32C
  // ==========================================================================
  // One register write shifts in 37 bits, data bit 0 first, then address
  // bits 0 to 4. The step is linear, so it is built as one XOR tree per CRC
  // bit from the bit-serial form, evaluated once at elaboration.
  function automatic logic [31:0] crc_serial(input logic [31:0] crc, input logic [36:0] bits);
    logic [31:0] value;
    value = crc;
    for (int position = 0; position < 37; position++) begin
      if (value[0] ^ bits[position]) begin
        value = (value >> 1) ^ CRC32C_REFLECTED;
      end else begin
        value = value >> 1;
      end
    end
    return value;
  endfunction

  // input terms of one CRC bit: state bits 31:0 and word bits 36:0
  function automatic logic [68:0] crc_terms(input int crc_bit);
    logic [68:0] terms;
    logic [31:0] column;
    for (int input_bit = 0; input_bit < 69; input_bit++) begin
      if (input_bit < 32) begin
        column = crc_serial(32'd1 << input_bit, 37'd0);
      end else begin
        column = crc_serial(32'd0, 37'd1 << (input_bit - 32));
      end
      terms[input_bit] = column[crc_bit];
    end
    return terms;
  endfunction

  logic [31:0] crc_q;
  logic        crc_error_q;
  logic        event_valid_q;

  logic [68:0] crc_inputs;
  logic [31:0] crc_next;

  assign crc_inputs = {crc_address, crc_data, crc_q};

  for (genvar crc_bit = 0; crc_bit < 32; crc_bit++) begin : gen_crc
    localparam logic [68:0] TERMS = crc_terms(crc_bit);

    assign crc_next[crc_bit] = ^(crc_inputs & TERMS);
  end

  always_ff @(posedge gated_clk) begin
    if (rst || crc_clear) begin
      crc_q <= 32'd0;
    end else if (crc_write) begin
      crc_q <= crc_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      crc_error_q <= 1'b0;
    end else begin
      crc_error_q <= crc_check && (crc_value != crc_q);
    end
  end

  assign crc_error = crc_error_q;

  // ==========================================================================
  // Events and idle
  // ==========================================================================
  // A second mismatch while an event is still held sets the flag only.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
    end else if (crc_error_q) begin
      event_valid_q <= 1'b1;
    end else if (event_ready) begin
      event_valid_q <= 1'b0;
    end
  end

  assign event_valid = event_valid_q;
  assign event_code  = EV_CRC;
  assign event_far   = 24'd0;

  assign encoder_idle = !head_valid && !stage1_valid_q && !stage2_valid_q && (output_count_q == 3'd0) &&
                        !event_valid_q && !crc_error_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign clock_gate_enable = rst | fw_valid | !encoder_idle | crc_write | crc_clear | crc_check;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
