// ============================================================================
// cfg_scrubber.sv
// Idle-time frame sweep with masked SEC-DED correction
// ============================================================================

module cfg_scrubber
  import cfg_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // control
  input  logic                ctl_scrub,
  input  logic [23:0]         scrub_first,
  input  logic [23:0]         scrub_last,
  input  logic                parser_idle,
  input  logic                staging_empty,
  input  logic [ROWS-1:0]     row_idle,
  input  logic [CLASSES-1:0]  mask_loaded,

  // row writer commands
  output logic                scrub_valid,
  output logic [2:0]          scrub_row,
  output logic                scrub_op,
  output logic [17:0]         scrub_address,
  output logic                scrub_flip_valid,
  output logic [5:0]          scrub_flip_index,
  output logic [5:0]          scrub_flip_bit,
  output logic [63:0]         scrub_word47,
  input  logic [ROWS-1:0]     scrub_done,
  output logic                scrub_read_valid,
  output logic [5:0]          scrub_read_index,
  input  logic [ROWS*64-1:0]  scrub_read_data,

  // mask store read port
  output logic                scrub_request,
  output logic [7:0]          scrub_address_mask,
  input  logic                scrub_grant,
  input  logic [63:0]         mask_data,

  output logic                scrubber_idle,

  // events
  output logic                event_valid,
  input  logic                event_ready,
  output logic [3:0]          event_code,
  output logic [23:0]         event_far
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [5:0] LAST_WORD     = 6'(CHECK_WORD);
  localparam logic [5:0] RELEASE_INDEX = 6'd63;
  localparam logic [5:0] COUNT_BIT_LOW  = 6'(COUNT_LSB);
  localparam logic [5:0] COUNT_BIT_HIGH = 6'(COUNT_LSB + 1);

  // data bits that the check word covers in word 47
  localparam logic [63:0] COUNT_FIELD = 64'b11 << COUNT_LSB;

  // Bits whose index has bit j set, for the low six check bits. A function
  // stands in for a constant array, which Icarus does not support.
  function automatic logic [63:0] index_column(input logic [2:0] index_bit);
    case (index_bit)
      3'd0:    index_column = 64'hAAAA_AAAA_AAAA_AAAA;
      3'd1:    index_column = 64'hCCCC_CCCC_CCCC_CCCC;
      3'd2:    index_column = 64'hF0F0_F0F0_F0F0_F0F0;
      3'd3:    index_column = 64'hFF00_FF00_FF00_FF00;
      3'd4:    index_column = 64'hFFFF_0000_FFFF_0000;
      default: index_column = 64'hFFFF_FFFF_0000_0000;
    endcase
  endfunction

  typedef enum logic [3:0] {
    SCRUB_IDLE,
    SCRUB_PREPARE,
    SCRUB_SELECT,
    SCRUB_READBACK,
    SCRUB_SCAN,
    SCRUB_DECODE,
    SCRUB_MASK,
    SCRUB_WRITE,
    SCRUB_WRITEBACK,
    SCRUB_RELEASE,
    SCRUB_EVENT,
    SCRUB_ADVANCE
  } scrub_state_t;

  typedef enum logic [2:0] {
    ERROR_NONE,
    ERROR_CHECK,
    ERROR_DATA,
    ERROR_COUNT,
    ERROR_DOUBLE
  } error_kind_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                gated_clk;
  logic                clock_gate_enable;
  scrub_state_t        state;
  logic                enabled_q;
  far_t                current;
  far_t                next_value;
  logic                next_wrapped;
  far_t                next_q;
  logic                exists_q;
  logic                range_valid;
  logic [23:0]         range_first;
  logic [23:0]         range_last;
  logic                range_changed;
  logic                class_loaded;

  logic [2:0]          row_q;
  logic [7:0]          class_base;
  logic [5:0]          issue_index;
  logic                issue_done;
  logic                scan_grant;
  logic                issue_q;
  logic [5:0]          issue_index_q;
  logic                mask_stage_valid;
  logic [5:0]          mask_stage_index;
  logic [63:0]         mask_q;
  logic                data_stage_valid;
  logic [5:0]          data_stage_index;
  logic [63:0]         row_word;
  logic [63:0]         masked_word;
  logic                sum_stage_valid;
  logic [5:0]          sum_stage_index;
  logic [63:0]         masked_q;

  logic [5:0]          code_table [FRAME_WORDS];
  logic [5:0]          index_parity;
  logic                word_parity;
  logic [11:0]         code_q;
  logic                parity_q;
  logic [12:0]         stored_check;
  logic [1:0]          count_read;

  logic [11:0]         syndrome;
  logic                total_parity;
  logic [CHECK_WORD-1:0] word_match;
  logic [5:0]          match_word;
  logic                count_match;
  logic                check_match;
  error_kind_t         error_kind;
  error_kind_t         kind_q;
  logic [5:0]          error_word;
  logic [5:0]          error_bit;

  logic                mask_requested;
  logic [1:0]          mask_wait;

  logic                fixed_data;
  logic [1:0]          count_fixed;
  logic [1:0]          count_new;
  logic [1:0]          count_change;
  logic [11:0]         code_fixed;
  logic [11:0]         code_new;
  logic                parity_new;
  logic [63:0]         word47_new;

  logic                pending_double;
  logic                pending_corrected;
  logic                pending_persistent;

  logic                scrub_valid_q;
  logic [2:0]          scrub_row_q;
  logic                scrub_op_q;
  logic [17:0]         scrub_address_q;
  logic                flip_valid_q;
  logic [5:0]          flip_index_q;
  logic [5:0]          flip_bit_q;
  logic [63:0]         word47_q;
  logic                read_valid_q;
  logic [5:0]          read_index_q;
  logic                event_valid_q;
  logic [3:0]          event_code_q;

  // --------------------------------------------------------------------------
  // Frame walk
  // --------------------------------------------------------------------------
  // next_far() is a long search over the column table, so it has a
  // register stage of its own and the walk spends a cycle in PREPARE.
  always_comb begin
    next_value = next_far(current);
    next_wrapped = far_is_last(current);
  end

  always_ff @(posedge gated_clk) begin
    next_q   <= next_value;
    exists_q <= far_exists(current);
  end

  // The start condition stays on the root clock, because it opens the gate.
  always_ff @(posedge clk) begin
    if (rst) begin
      enabled_q <= 1'b0;
    end else begin
      enabled_q <= ctl_scrub & parser_idle & staging_empty & (&row_idle);
    end
  end

  assign class_loaded = mask_loaded[current.block_type];

  // --------------------------------------------------------------------------
  // Syndrome pipeline
  // --------------------------------------------------------------------------
  // A granted mask read and the slot read of the same word are issued a
  // cycle apart, so that both words reach the data stage together.
  for (genvar word = 0; word < FRAME_WORDS; word++) begin : gen_code
    localparam logic [5:0] CODE = word_code(6'(word));
    assign code_table[word] = CODE;
  end

  assign issue_done = issue_index == 6'(FRAME_WORDS);
  assign scan_grant = (state == SCRUB_SCAN) & ~issue_done & scrub_grant;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      issue_q          <= 1'b0;
      mask_stage_valid <= 1'b0;
      data_stage_valid <= 1'b0;
      sum_stage_valid  <= 1'b0;
    end else begin
      issue_q          <= scan_grant;
      mask_stage_valid <= issue_q;
      data_stage_valid <= mask_stage_valid;
      sum_stage_valid  <= data_stage_valid;
    end
  end

  assign row_word = scrub_read_data[row_q*64 +: 64];

  always_comb begin
    masked_word = row_word & ~mask_q;
    if (data_stage_index == LAST_WORD) begin
      masked_word = masked_word & COUNT_FIELD;
    end
  end

  always_ff @(posedge gated_clk) begin
    issue_index_q    <= issue_index;
    mask_stage_index <= issue_index_q;
    data_stage_index <= mask_stage_index;
    sum_stage_index  <= data_stage_index;

    mask_q   <= mask_data;
    masked_q <= masked_word;

    if (data_stage_valid & (data_stage_index == LAST_WORD)) begin
      stored_check <= row_word[CHECK_BITS-1:0];
      count_read   <= row_word[COUNT_LSB +: 2];
    end
  end

  // Data bit b of word w adds column {code(w), b} to the check bits, so the
  // low half is the parity of each index bit and the high half is code(w)
  // when the word's parity is odd.
  always_comb begin
    word_parity = ^masked_q;
    for (int bit_index = 0; bit_index < 6; bit_index++) begin
      index_parity[bit_index] = ^(masked_q & index_column(3'(bit_index)));
    end
  end

  always_ff @(posedge gated_clk) begin
    if (state == SCRUB_READBACK) begin
      code_q   <= '0;
      parity_q <= 1'b0;
    end else if (sum_stage_valid) begin
      code_q[5:0]  <= code_q[5:0] ^ index_parity;
      code_q[11:6] <= code_q[11:6] ^ (word_parity ? code_table[sum_stage_index] : 6'd0);
      parity_q     <= parity_q ^ word_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  // A single error leaves the overall parity odd. Its syndrome is zero for
  // check bit 12, one-hot for check bits 0 to 11, or the column of a data
  // or count bit. Anything else is a double error.
  assign syndrome     = stored_check[11:0] ^ code_q;
  assign total_parity = parity_q ^ (^stored_check);

  // The word codes are distinct, so at most one matches and the index is
  // an OR of the matching words rather than a priority chain.
  always_comb begin
    match_word = '0;
    for (int word = 0; word < CHECK_WORD; word++) begin
      word_match[word] = syndrome[11:6] == code_table[word];
      match_word       = match_word | (word_match[word] ? 6'(word) : 6'd0);
    end
  end

  assign count_match = (syndrome[11:6] == code_table[CHECK_WORD])
                     & ((syndrome[5:0] == COUNT_BIT_LOW) | (syndrome[5:0] == COUNT_BIT_HIGH));
  assign check_match = (syndrome & (syndrome - 12'd1)) == '0;

  always_comb begin
    if (!total_parity) begin
      error_kind = error_kind_t'((syndrome == '0) ? ERROR_NONE : ERROR_DOUBLE);
    end else if (check_match) begin
      error_kind = ERROR_CHECK;
    end else if (|word_match) begin
      error_kind = ERROR_DATA;
    end else if (count_match) begin
      error_kind = ERROR_COUNT;
    end else begin
      error_kind = ERROR_DOUBLE;
    end
  end

  // --------------------------------------------------------------------------
  // New check word
  // --------------------------------------------------------------------------
  // For a data or count error the stored check bits already belong to the
  // corrected frame. The count then steps, and its two data bits change
  // the code and the parity.
  assign fixed_data   = (kind_q == ERROR_DATA) | (kind_q == ERROR_COUNT);
  assign count_fixed  = (kind_q == ERROR_COUNT) ? (count_read ^ (error_bit[0] ? 2'b10 : 2'b01)) : count_read;
  assign count_new    = (count_fixed == 2'd3) ? 2'd3 : count_fixed + 2'd1;
  assign count_change = count_fixed ^ count_new;
  assign code_fixed   = fixed_data ? stored_check[11:0] : code_q;

  always_comb begin
    code_new = code_fixed;
    if (count_change[0]) begin
      code_new = code_new ^ {code_table[CHECK_WORD], COUNT_BIT_LOW};
    end
    if (count_change[1]) begin
      code_new = code_new ^ {code_table[CHECK_WORD], COUNT_BIT_HIGH};
    end
  end

  assign parity_new = parity_q ^ fixed_data ^ count_change[0] ^ count_change[1];
  assign word47_new = {48'd0, count_new, 1'b0, parity_new ^ (^code_new), code_new};

  // --------------------------------------------------------------------------
  // Control
  // --------------------------------------------------------------------------
  // SCRUB0 or SCRUB1 holds a value other than the one the walk began with
  assign range_changed = (range_first != scrub_first) | (range_last != scrub_last);

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state              <= SCRUB_IDLE;
      range_valid        <= 1'b0;
      scrub_valid_q      <= 1'b0;
      read_valid_q       <= 1'b0;
      event_valid_q      <= 1'b0;
      event_code_q       <= 4'd0;
      pending_double     <= 1'b0;
      pending_corrected  <= 1'b0;
      pending_persistent <= 1'b0;
    end else begin
      scrub_valid_q <= 1'b0;
      read_valid_q  <= scan_grant;
      read_index_q  <= issue_index;

      if (event_ready) begin
        event_valid_q <= 1'b0;
      end

      case (state)
        // A changed range restarts the walk; otherwise it resumes after
        // the last frame scrubbed before the load.
        SCRUB_IDLE: begin
          if (enabled_q) begin
            state <= SCRUB_PREPARE;
            if (!range_valid | range_changed) begin
              current     <= far_t'(scrub_first);
              range_first <= scrub_first;
              range_last  <= scrub_last;
              range_valid <= 1'b1;
            end
          end
        end

        SCRUB_PREPARE: begin
          state <= SCRUB_SELECT;
        end

        SCRUB_SELECT: begin
          if (!enabled_q) begin
            state <= SCRUB_IDLE;
          end else if (exists_q & class_loaded) begin
            state           <= SCRUB_READBACK;
            scrub_valid_q   <= 1'b1;
            scrub_op_q      <= 1'b0;
            scrub_row_q     <= far_row_writer(current);
            scrub_address_q <= far_row_addr(current);
            row_q           <= far_row_writer(current);
            class_base      <= mask_base(current.block_type);
          end else begin
            state <= SCRUB_ADVANCE;
          end
        end

        SCRUB_READBACK: begin
          issue_index <= '0;
          if (scrub_done[row_q]) begin
            state <= SCRUB_SCAN;
          end
        end

        SCRUB_SCAN: begin
          if (scan_grant) begin
            issue_index <= issue_index + 1'b1;
          end
          if (sum_stage_valid & (sum_stage_index == LAST_WORD)) begin
            state <= SCRUB_DECODE;
          end
        end

        SCRUB_DECODE: begin
          kind_q         <= error_kind;
          error_word     <= (error_kind == ERROR_COUNT) ? LAST_WORD : match_word;
          error_bit      <= syndrome[5:0];
          mask_requested <= 1'b0;
          mask_wait      <= '0;
          case (error_kind)
            ERROR_NONE: begin
              state <= SCRUB_RELEASE;
            end
            ERROR_CHECK: begin
              state <= SCRUB_WRITE;
            end
            ERROR_DATA,
            ERROR_COUNT: begin
              state <= SCRUB_MASK;
            end
            default: begin
              state          <= SCRUB_RELEASE;
              pending_double <= 1'b1;
            end
          endcase
        end

        // A named bit that is dynamic can't be the upset, because dynamic
        // bits are outside the code, so the frame holds a double error.
        SCRUB_MASK: begin
          mask_wait <= {mask_wait[0], scrub_request & scrub_grant};
          if (scrub_request & scrub_grant) begin
            mask_requested <= 1'b1;
          end
          if (mask_wait[1]) begin
            if (mask_data[error_bit]) begin
              state          <= SCRUB_RELEASE;
              pending_double <= 1'b1;
            end else begin
              state <= SCRUB_WRITE;
            end
          end
        end

        SCRUB_WRITE: begin
          state              <= SCRUB_WRITEBACK;
          scrub_valid_q      <= 1'b1;
          scrub_op_q         <= 1'b1;
          flip_valid_q       <= kind_q == ERROR_DATA;
          flip_index_q       <= error_word;
          flip_bit_q         <= error_bit;
          word47_q           <= word47_new;
          pending_persistent <= (count_new == 2'd3) & (count_fixed != 2'd3);
        end

        SCRUB_WRITEBACK: begin
          if (scrub_done[row_q]) begin
            state             <= SCRUB_EVENT;
            pending_corrected <= 1'b1;
          end
        end

        SCRUB_RELEASE: begin
          state        <= SCRUB_EVENT;
          read_valid_q <= 1'b1;
          read_index_q <= RELEASE_INDEX;
        end

        SCRUB_EVENT: begin
          if (!event_valid_q | event_ready) begin
            if (pending_double) begin
              event_valid_q  <= 1'b1;
              event_code_q   <= EV_DOUBLE;
              pending_double <= 1'b0;
            end else if (pending_corrected) begin
              event_valid_q     <= 1'b1;
              event_code_q      <= EV_CORRECTED;
              pending_corrected <= 1'b0;
            end else if (pending_persistent) begin
              event_valid_q      <= 1'b1;
              event_code_q       <= EV_PERSISTENT;
              pending_persistent <= 1'b0;
            end else begin
              state <= SCRUB_ADVANCE;
            end
          end
        end

        // The walk wraps from SCRUB1 to SCRUB0, and past the device's last
        // frame to its first. A range that a load changed while a frame was
        // in hand restarts the walk here, because a load that stages no
        // frame can end before the walk returns to SCRUB_IDLE.
        default: begin
          state <= SCRUB_PREPARE;
          if (range_changed) begin
            current     <= far_t'(scrub_first);
            range_first <= scrub_first;
            range_last  <= scrub_last;
          end else begin
            current <= (current == far_t'(range_last)) ? far_t'(range_first) : next_q;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign clock_gate_enable = rst | enabled_q | (state != SCRUB_IDLE) | event_valid_q;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign scrub_request      = ((state == SCRUB_SCAN) & ~issue_done) | ((state == SCRUB_MASK) & ~mask_requested);
  assign scrub_address_mask = class_base + 8'((state == SCRUB_MASK) ? error_word : issue_index);

  assign scrub_valid      = scrub_valid_q;
  assign scrub_row        = scrub_row_q;
  assign scrub_op         = scrub_op_q;
  assign scrub_address    = scrub_address_q;
  assign scrub_flip_valid = flip_valid_q;
  assign scrub_flip_index = flip_index_q;
  assign scrub_flip_bit   = flip_bit_q;
  assign scrub_word47     = word47_q;
  assign scrub_read_valid = read_valid_q;
  assign scrub_read_index = read_index_q;
  assign scrubber_idle    = state == SCRUB_IDLE;
  assign event_valid      = event_valid_q;
  assign event_code       = event_code_q;
  assign event_far        = current;

endmodule
