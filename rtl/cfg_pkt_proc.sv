// ============================================================================
// cfg_pkt_proc.sv
// Packet parser, registers and cipher-block framing
// ============================================================================

module cfg_pkt_proc
  import cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // packet port
  input  logic        pkt_valid,
  input  logic [31:0] pkt_data,
  output logic        pkt_ready,

  // keystream
  output logic        iv_write,
  output logic [1:0]  iv_index,
  output logic [31:0] iv_data,
  output logic        block_start,
  output logic [15:0] block_words,
  input  logic        key_loaded,
  output logic        key_hold,
  input  logic        key_quiet,
  input  logic        block_open,
  input  logic        stream_valid,
  input  logic [31:0] stream_word,
  output logic        stream_take,

  // ghash
  output logic        hash_start,
  output logic        hash_word_valid,
  output logic [31:0] hash_word,
  input  logic        hash_word_ready,
  output logic        hash_finish,
  output logic [15:0] hash_finish_words,
  output logic        tag_valid,
  output logic [1:0]  tag_index,
  output logic [31:0] tag_word,
  input  logic        result_valid,
  input  logic        result_ok,

  // CRC in the encoder
  output logic        crc_write,
  output logic [4:0]  crc_address,
  output logic [31:0] crc_data,
  output logic        crc_clear,
  output logic        crc_check,
  output logic [31:0] crc_value,

  // commands to the decompressor
  output logic        cmd_valid,
  input  logic        cmd_ready,
  output logic [2:0]  cmd_op,
  output logic [31:0] cmd_data,
  input  logic        decomp_error,

  // control
  output logic        ctl_scrub,
  output logic [23:0] scrub_first,
  output logic [23:0] scrub_last,
  output logic        parser_idle,
  output logic        flags_clear,
  output logic        auth_error,

  // events
  output logic        event_valid,
  input  logic        event_ready,
  output logic [3:0]  event_code,
  output logic [23:0] event_far
);

  // ==========================================================================
  // Pin registers and skid buffer
  // ==========================================================================
  localparam int SKID_DEPTH = 4;

  logic        gated_clk;
  logic        clock_gate_enable;
  logic        pin_valid_q;
  logic [31:0] pin_data_q;
  logic        pin_ready_q;
  logic        pkt_ready_q;

  always_ff @(posedge clk) begin
    pin_valid_q <= pkt_valid;
    pin_data_q  <= pkt_data;
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pin_ready_q <= 1'b0;
    end else begin
      pin_ready_q <= pkt_ready_q;
    end
  end

  assign pkt_ready = pkt_ready_q;

  logic        skid_push;
  logic        skid_pop;
  logic [31:0] skid_data   [SKID_DEPTH];
  logic        skid_exists [SKID_DEPTH];
  logic [1:0]  skid_write_q;
  logic [1:0]  skid_read_q;
  logic [2:0]  skid_count_q;
  logic [2:0]  skid_count_next;
  logic        skid_valid;
  logic        head_load;
  logic        head_valid;
  logic [31:0] head_data;
  logic        head_exists;

  // A word at the pins transfers only in a cycle where pkt_ready was high.
  assign skid_push = pin_valid_q & pin_ready_q;

  always_ff @(posedge gated_clk) begin
    if (skid_push) begin
      skid_data[skid_write_q]   <= pin_data_q;
      skid_exists[skid_write_q] <= far_exists(far_t'(pin_data_q[23:0]));
    end
  end

  assign skid_count_next = skid_count_q + {2'b0, skid_push} - {2'b0, skid_pop};

  // Ready is a flop, so it covers the word in the pin register and the one
  // that may transfer while the new value is on its way out.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      skid_write_q <= 2'd0;
      skid_read_q  <= 2'd0;
      skid_count_q <= 3'd0;
      pkt_ready_q  <= 1'b0;
    end else begin
      skid_write_q <= skid_write_q + {1'b0, skid_push};
      skid_read_q  <= skid_read_q + {1'b0, skid_pop};
      skid_count_q <= skid_count_next;
      pkt_ready_q  <= ({1'b0, skid_count_next} + {3'b0, pkt_ready_q}) <= 4'(SKID_DEPTH - 1);
    end
  end

  // The parser works on a head register behind the FIFO, which keeps the
  // FIFO read mux out of the word decode.
  logic head_take;

  assign skid_valid = skid_count_q != 3'd0;
  assign head_load  = skid_valid && (!head_valid || head_take);
  assign skid_pop   = head_load;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_load) begin
      head_valid <= 1'b1;
    end else if (head_take) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (head_load) begin
      head_data   <= skid_data[skid_read_q];
      head_exists <= skid_exists[skid_read_q];
    end
  end

  // ==========================================================================
  // State
  // ==========================================================================
  typedef enum logic [2:0] {
    ST_UNSYNC,
    ST_HEADER,
    ST_DATA,
    ST_TAG_HEADER,
    ST_TAG_DATA,
    ST_TAG_FLUSH,
    ST_RESULT
  } state_t;

  state_t      state_q;
  logic [4:0]  reg_address_q;
  logic        reg_frame_q;
  logic [4:0]  type1_address_q;
  logic [26:0] data_count_q;
  logic        cipher_q;
  logic        cipher_data_q;
  logic [11:0] cipher_remaining_q;
  logic [11:0] cipher_words_q;
  logic        block_error_q;
  logic        unsync_after_q;
  logic [1:0]  tag_count_q;
  logic        finish_pending_q;
  logic        result_seen_q;
  logic        result_ok_q;
  logic [1:0]  ctl_q;
  logic [23:0] scrub_first_q;
  logic [23:0] scrub_last_q;
  logic        pending_valid_q;
  logic [2:0]  pending_op_q;

  // ==========================================================================
  // Command FIFO and CRC verdict stage
  // ==========================================================================
  // Frame words are passed on before the decompressor has judged the words
  // ahead of them. Their CRC terms ride with the command and are added only
  // once the decompressor has taken the command without an error, so that
  // words dropped after a stream error never reach the CRC.
  localparam int CMD_DEPTH = 2;

  logic [2:0]  cmd_fifo_op      [CMD_DEPTH];
  logic [31:0] cmd_fifo_data    [CMD_DEPTH];
  logic        cmd_fifo_add     [CMD_DEPTH];
  logic [4:0]  cmd_fifo_address [CMD_DEPTH];
  logic        cmd_write_q;
  logic        cmd_read_q;
  logic [1:0]  cmd_count_q;
  logic        cmd_push;
  logic [2:0]  cmd_push_op;
  logic [31:0] cmd_push_data;
  logic        cmd_push_add;
  logic        cmd_pop;
  logic        cmd_space;
  logic        cmd_empty;

  logic        verdict_valid_q;
  logic        verdict_command_q;
  logic        verdict_add_q;
  logic        verdict_check_q;
  logic        verdict_clear_q;
  logic [4:0]  verdict_address_q;
  logic [31:0] verdict_data_q;

  assign cmd_valid = cmd_count_q != 2'd0;
  assign cmd_op    = cmd_fifo_op[cmd_read_q];
  assign cmd_data  = cmd_fifo_data[cmd_read_q];
  assign cmd_pop   = cmd_valid & cmd_ready;
  assign cmd_space = cmd_count_q != 2'(CMD_DEPTH);
  assign cmd_empty = cmd_count_q == 2'd0;

  // ==========================================================================
  // Hash FIFO
  // ==========================================================================
  localparam int HASH_DEPTH = 2;

  logic [31:0] hash_fifo [HASH_DEPTH];
  logic        hash_write_q;
  logic        hash_read_q;
  logic [1:0]  hash_count_q;
  logic        hash_push;
  logic        hash_pop;
  logic        hash_space;

  assign hash_word_valid = hash_count_q != 2'd0;
  assign hash_word       = hash_fifo[hash_read_q];
  assign hash_pop        = hash_word_valid & hash_word_ready;
  assign hash_space      = hash_count_q != 2'(HASH_DEPTH);

  always_ff @(posedge gated_clk) begin
    if (hash_push) begin
      hash_fifo[hash_write_q] <= head_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      hash_write_q <= 1'b0;
      hash_read_q  <= 1'b0;
      hash_count_q <= 2'd0;
    end else begin
      hash_write_q <= hash_write_q ^ hash_push;
      hash_read_q  <= hash_read_q ^ hash_pop;
      hash_count_q <= hash_count_q + {1'b0, hash_push} - {1'b0, hash_pop};
    end
  end

  // ==========================================================================
  // Word decode
  // ==========================================================================
  logic [31:0] plain;
  logic [2:0]  header_type;
  logic [1:0]  header_op;
  logic        header_type1;
  logic        header_type2;
  logic [4:0]  header_address;
  logic [26:0] header_count;
  logic        header_count_zero;
  logic        address_known;
  logic        address_frame;
  logic        header_error;
  logic        tag_header_ok;

  assign plain = cipher_data_q ? (head_data ^ stream_word) : head_data;

  assign header_type       = plain[31:29];
  assign header_op         = plain[28:27];
  assign header_type1      = header_type == HDR_TYPE1;
  assign header_type2      = header_type == HDR_TYPE2;
  assign header_address    = header_type1 ? plain[17:13] : type1_address_q;
  assign header_count      = header_type1 ? {16'd0, plain[10:0]} : plain[26:0];
  assign header_count_zero = header_count == 27'd0;

  always_comb begin
    case (header_address)
      REG_CRC,
      REG_FAR,
      REG_FDRI,
      REG_CMD,
      REG_CTL,
      REG_MFWR,
      REG_IV,
      REG_CBLK,
      REG_TAG,
      REG_ZRUN,
      REG_SCRUB0,
      REG_SCRUB1: address_known = 1'b1;
      default:    address_known = 1'b0;
    endcase
  end

  assign address_frame = (header_address == REG_FAR) | (header_address == REG_FDRI) |
                         (header_address == REG_MFWR) | (header_address == REG_ZRUN);

  // header legality
  always_comb begin
    header_error = 1'b0;
    if (!header_type1 && !header_type2) begin
      header_error = 1'b1;
    end else if (header_op == OP_NOP) begin
      header_error = !header_count_zero;
    end else if (header_op != OP_WRITE) begin
      header_error = 1'b1;
    end else if (!address_known) begin
      header_error = 1'b1;
    end else if (cipher_data_q) begin
      // the packet must end inside the block
      header_error = !address_frame || (header_count >= {15'd0, cipher_remaining_q});
    end else if (!header_count_zero) begin
      header_error = (header_address == REG_TAG) ||
                     (ctl_q[CTL_DECRYPT] && address_frame) ||
                     ((header_address == REG_IV) && (header_count != 27'd3)) ||
                     ((header_address == REG_CBLK) && (header_count != 27'd1));
    end
  end

  assign tag_header_ok = header_type1 && (header_op == OP_WRITE) && (plain[17:13] == REG_TAG) &&
                         (plain[10:0] == 11'd4);

  // ==========================================================================
  // Word processing
  // ==========================================================================
  logic        cipher_ready;
  logic        word_gate;
  logic        drop_word;
  logic        take;
  logic        raise_error;
  logic        data_last;
  logic [4:0]  command_code;
  logic        command_known;
  logic        cblk_ok;
  logic        verdict_load;
  logic        verdict_add;
  logic        verdict_check;
  logic        verdict_clear;
  logic        iv_write_d;
  logic        block_start_d;
  logic        tag_valid_d;
  logic [31:0] tag_word_d;
  logic        flags_clear_d;
  logic        auth_fail;
  logic        result_ready;
  logic        result_use;

  assign cipher_ready = !cipher_data_q || (stream_valid && hash_space);
  assign data_last    = data_count_q == 27'd1;
  assign command_code = plain[4:0];
  assign drop_word    = cipher_data_q && block_error_q;

  always_comb begin
    case (command_code)
      CMD_NULL,
      CMD_WCFG,
      CMD_LFRM,
      CMD_RCRC,
      CMD_DESYNC: command_known = 1'b1;
      default:    command_known = 1'b0;
    endcase
  end

  assign cblk_ok = ctl_q[CTL_DECRYPT] && key_loaded && (plain[31:12] == 20'd0) && (plain[11:0] != 12'd0);

  // A word is taken when nothing ahead of it can still turn into an error:
  // frame words need only a free command slot, all other words wait until
  // every command has been judged.
  always_comb begin
    word_gate = head_valid && !pending_valid_q && !decomp_error && cipher_ready;
    take      = 1'b0;
    case (state_q)
      ST_UNSYNC: begin
        take = word_gate;
      end
      ST_HEADER: begin
        take = word_gate && (drop_word || (cmd_empty && !event_valid));
      end
      ST_DATA: begin
        if (drop_word) begin
          take = word_gate;
        end else if (reg_frame_q) begin
          take = word_gate && cmd_space;
        end else if (reg_address_q == REG_CBLK) begin
          take = word_gate && cmd_empty && !event_valid && !block_open && key_quiet;
        end else begin
          take = word_gate && cmd_empty && !event_valid;
        end
      end
      ST_TAG_HEADER: begin
        take = word_gate && cmd_empty && !event_valid;
      end
      ST_TAG_DATA: begin
        take = word_gate && !finish_pending_q && (hash_count_q == 2'd0);
      end
      default: begin
        take = 1'b0;
      end
    endcase
  end

  assign head_take   = take;
  assign stream_take = take && cipher_data_q;
  assign hash_push   = take && cipher_data_q;

  assign result_ready = result_seen_q || result_valid;
  assign result_use   = (state_q == ST_RESULT) && result_ready && cmd_empty && !pending_valid_q &&
                        !decomp_error && !event_valid;
  assign auth_fail    = !(result_seen_q ? result_ok_q : result_ok) && !block_error_q && !unsync_after_q;

  // outputs of one word
  always_comb begin
    raise_error   = 1'b0;
    cmd_push      = 1'b0;
    cmd_push_op   = CMD_OP_WORD;
    cmd_push_data = plain;
    cmd_push_add  = 1'b0;
    verdict_load  = 1'b0;
    verdict_add   = 1'b0;
    verdict_check = 1'b0;
    verdict_clear = 1'b0;
    iv_write_d    = 1'b0;
    block_start_d = 1'b0;
    tag_valid_d   = 1'b0;
    tag_word_d    = plain;
    flags_clear_d = 1'b0;

    if (take && !drop_word) begin
      case (state_q)
        ST_HEADER: begin
          raise_error = header_error;
        end
        ST_DATA: begin
          case (reg_address_q)
            REG_FAR,
            REG_FDRI,
            REG_MFWR,
            REG_ZRUN: begin
              cmd_push     = 1'b1;
              cmd_push_add = 1'b1;
              case (reg_address_q)
                REG_FAR:  cmd_push_op = CMD_OP_FAR;
                REG_MFWR: cmd_push_op = CMD_OP_MFWR;
                REG_ZRUN: cmd_push_op = CMD_OP_ZRUN;
                default:  cmd_push_op = CMD_OP_WORD;
              endcase
            end
            REG_CRC: begin
              verdict_load  = 1'b1;
              verdict_check = 1'b1;
            end
            REG_CMD: begin
              if (!command_known) begin
                raise_error = 1'b1;
              end else if (command_code == CMD_LFRM) begin
                cmd_push     = 1'b1;
                cmd_push_op  = CMD_OP_CLOSE;
                cmd_push_add = 1'b1;
              end else if (command_code == CMD_RCRC) begin
                verdict_load  = 1'b1;
                verdict_clear = 1'b1;
                flags_clear_d = 1'b1;
              end else begin
                verdict_load = 1'b1;
                verdict_add  = 1'b1;
              end
            end
            REG_IV: begin
              iv_write_d   = 1'b1;
              verdict_load = 1'b1;
              verdict_add  = 1'b1;
            end
            REG_CBLK: begin
              if (!cblk_ok) begin
                raise_error = 1'b1;
              end else begin
                block_start_d = 1'b1;
                cmd_push      = 1'b1;
                cmd_push_op   = CMD_OP_OPEN;
                cmd_push_data = 32'd1;
                verdict_load  = 1'b1;
                verdict_add   = 1'b1;
              end
            end
            REG_SCRUB0,
            REG_SCRUB1: begin
              if (!head_exists) begin
                raise_error = 1'b1;
              end else begin
                verdict_load = 1'b1;
                verdict_add  = 1'b1;
              end
            end
            default: begin
              verdict_load = 1'b1;
              verdict_add  = 1'b1;
            end
          endcase
        end
        ST_TAG_HEADER: begin
          raise_error = !tag_header_ok;
        end
        ST_TAG_DATA: begin
          tag_valid_d  = 1'b1;
          verdict_load = !block_error_q;
          verdict_add  = !block_error_q;
        end
        default: begin
        end
      endcase
    end

    // ghash is given four zero tag words after a missing TAG write
    if ((state_q == ST_TAG_FLUSH) && !finish_pending_q && (hash_count_q == 2'd0)) begin
      tag_valid_d = 1'b1;
      tag_word_d  = 32'd0;
    end
  end

  // ==========================================================================
  // Parser registers
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      state_q            <= ST_UNSYNC;
      reg_address_q      <= 5'd0;
      reg_frame_q        <= 1'b0;
      type1_address_q    <= 5'd0;
      data_count_q       <= 27'd0;
      cipher_q           <= 1'b0;
      cipher_data_q      <= 1'b0;
      cipher_remaining_q <= 12'd0;
      cipher_words_q     <= 12'd0;
      block_error_q      <= 1'b0;
      unsync_after_q     <= 1'b0;
      tag_count_q        <= 2'd0;
      finish_pending_q   <= 1'b0;
      result_seen_q      <= 1'b0;
      result_ok_q        <= 1'b0;
      ctl_q              <= 2'd0;
      scrub_first_q      <= 24'd0;
      scrub_last_q       <= 24'd0;
      pending_valid_q    <= 1'b0;
      pending_op_q       <= CMD_OP_ABORT;
    end else begin

      // result from ghash
      if (result_valid) begin
        result_seen_q <= 1'b1;
        result_ok_q   <= result_ok;
      end

      // pending command
      if (pending_valid_q && cmd_space) begin
        pending_valid_q <= 1'b0;
      end

      // ghash length
      if (finish_pending_q && (hash_count_q == 2'd0)) begin
        finish_pending_q <= 1'b0;
      end

      // error found by the decompressor
      if (decomp_error) begin
        if (cipher_q) begin
          block_error_q <= 1'b1;
        end else begin
          pending_valid_q <= 1'b1;
          pending_op_q    <= CMD_OP_ABORT;
          state_q         <= ST_UNSYNC;
        end
      end

      // packet state
      if (take && !drop_word) begin
        case (state_q)
          ST_UNSYNC: begin
            if (head_data == SYNC_WORD) begin
              state_q <= ST_HEADER;
            end
          end
          ST_HEADER: begin
            reg_address_q <= header_address;
            reg_frame_q   <= address_frame;
            data_count_q  <= header_count;
            if (!header_error) begin
              if (header_type1) begin
                type1_address_q <= plain[17:13];
              end
              if ((header_op == OP_WRITE) && !header_count_zero) begin
                state_q <= ST_DATA;
              end
            end
          end
          ST_DATA: begin
            data_count_q <= data_count_q - 27'd1;
            if (data_last) begin
              state_q <= ST_HEADER;
            end
            case (reg_address_q)
              REG_CMD: begin
                if (command_known && (command_code == CMD_DESYNC)) begin
                  state_q <= ST_UNSYNC;
                end
              end
              REG_CTL: begin
                ctl_q <= plain[1:0];
              end
              REG_CBLK: begin
                if (cblk_ok) begin
                  cipher_q           <= 1'b1;
                  cipher_data_q      <= 1'b1;
                  cipher_remaining_q <= plain[11:0];
                  cipher_words_q     <= plain[11:0];
                  block_error_q      <= 1'b0;
                  unsync_after_q     <= 1'b0;
                  result_seen_q      <= 1'b0;
                end
              end
              REG_SCRUB0: begin
                if (head_exists) begin
                  scrub_first_q <= plain[23:0];
                end
              end
              REG_SCRUB1: begin
                if (head_exists) begin
                  scrub_last_q <= plain[23:0];
                end
              end
              default: begin
              end
            endcase
          end
          ST_TAG_HEADER: begin
            tag_count_q <= 2'd0;
            if (tag_header_ok) begin
              state_q <= ST_TAG_DATA;
            end else begin
              unsync_after_q <= 1'b1;
              state_q        <= ST_TAG_FLUSH;
            end
          end
          default: begin
          end
        endcase
      end

      // cipher word count, after the packet state so that the last word
      // of a block always leads to the TAG write
      if (take && cipher_data_q) begin
        cipher_remaining_q <= cipher_remaining_q - 12'd1;
        if (cipher_remaining_q == 12'd1) begin
          cipher_data_q    <= 1'b0;
          finish_pending_q <= 1'b1;
          state_q          <= ST_TAG_HEADER;
          if (!block_error_q && !raise_error) begin
            pending_valid_q <= 1'b1;
            pending_op_q    <= CMD_OP_END;
          end
        end
      end

      // tag words
      if (tag_valid_d) begin
        tag_count_q <= tag_count_q + 2'd1;
        if (tag_count_q == 2'd3) begin
          state_q <= ST_RESULT;
        end
      end

      // block outcome
      if (result_use) begin
        result_seen_q   <= 1'b0;
        cipher_q        <= 1'b0;
        pending_valid_q <= 1'b1;
        pending_op_q    <= (auth_fail || block_error_q || unsync_after_q) ? CMD_OP_ABORT : CMD_OP_CLOSE;
        if (unsync_after_q) begin
          state_q <= ST_UNSYNC;
        end else begin
          state_q <= ST_HEADER;
        end
      end

      // error found here
      if (raise_error) begin
        if (cipher_data_q) begin
          block_error_q <= 1'b1;
        end else if (state_q != ST_TAG_HEADER) begin
          pending_valid_q <= 1'b1;
          pending_op_q    <= CMD_OP_ABORT;
          state_q         <= ST_UNSYNC;
        end
      end
    end
  end

  // ==========================================================================
  // Key port hold
  // ==========================================================================
  // The key port closes as soon as a CBLK header is at the head, one edge
  // before its data word can be taken, and stays closed until the block's
  // outcome, so that GHASH finishes under the hash key of the block. The
  // header is decoded from the raw word, because inside a block cipher_q
  // holds the port anyway.
  logic [4:0] head_address;

  assign head_address = (head_data[31:29] == HDR_TYPE1) ? head_data[17:13] : type1_address_q;

  assign key_hold = cipher_q ||
                    ((state_q == ST_DATA) && (reg_address_q == REG_CBLK)) ||
                    (head_valid && (state_q == ST_HEADER) && (head_address == REG_CBLK));

  assign ctl_scrub   = ctl_q[CTL_SCRUB];
  assign scrub_first = scrub_first_q;
  assign scrub_last  = scrub_last_q;

  // ==========================================================================
  // Command FIFO registers
  // ==========================================================================
  logic        cmd_in;
  logic [2:0]  cmd_in_op;
  logic [31:0] cmd_in_data;
  logic        cmd_in_add;
  logic [4:0]  cmd_in_address;

  // pending commands go first, the parser takes no word meanwhile
  always_comb begin
    if (pending_valid_q) begin
      cmd_in         = cmd_space;
      cmd_in_op      = pending_op_q;
      cmd_in_data    = 32'd0;
      cmd_in_add     = 1'b0;
      cmd_in_address = reg_address_q;
    end else begin
      cmd_in         = cmd_push;
      cmd_in_op      = cmd_push_op;
      cmd_in_data    = cmd_push_data;
      cmd_in_add     = cmd_push_add;
      cmd_in_address = reg_address_q;
    end
  end

  // The free entry is written every cycle, so that its enable does not wait
  // for the word decode. Only the pointers follow cmd_in.
  always_ff @(posedge gated_clk) begin
    if (cmd_space) begin
      cmd_fifo_op[cmd_write_q]      <= cmd_in_op;
      cmd_fifo_data[cmd_write_q]    <= cmd_in_data;
      cmd_fifo_address[cmd_write_q] <= cmd_in_address;
    end
  end

  // every CRC term behind an error is cancelled
  always_ff @(posedge gated_clk) begin
    for (int entry = 0; entry < CMD_DEPTH; entry++) begin
      if (rst || decomp_error) begin
        cmd_fifo_add[entry] <= 1'b0;
      end else if (cmd_space && (cmd_write_q == 1'(entry))) begin
        cmd_fifo_add[entry] <= cmd_in_add;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      cmd_write_q <= 1'b0;
      cmd_read_q  <= 1'b0;
      cmd_count_q <= 2'd0;
    end else begin
      cmd_write_q <= cmd_write_q ^ cmd_in;
      cmd_read_q  <= cmd_read_q ^ cmd_pop;
      cmd_count_q <= cmd_count_q + {1'b0, cmd_in} - {1'b0, cmd_pop};
    end
  end

  // ==========================================================================
  // Verdict stage and CRC outputs
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      verdict_valid_q   <= 1'b0;
      verdict_command_q <= 1'b0;
      verdict_add_q     <= 1'b0;
      verdict_check_q   <= 1'b0;
      verdict_clear_q   <= 1'b0;
    end else if (cmd_pop) begin
      verdict_valid_q   <= 1'b1;
      verdict_command_q <= 1'b1;
      verdict_add_q     <= cmd_fifo_add[cmd_read_q] && !decomp_error;
      verdict_check_q   <= 1'b0;
      verdict_clear_q   <= 1'b0;
    end else begin
      verdict_valid_q   <= verdict_load;
      verdict_command_q <= 1'b0;
      verdict_add_q     <= verdict_add;
      verdict_check_q   <= verdict_check;
      verdict_clear_q   <= verdict_clear;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (cmd_pop) begin
      verdict_address_q <= cmd_fifo_address[cmd_read_q];
      verdict_data_q    <= cmd_data;
    end else if (state_q == ST_TAG_DATA) begin
      verdict_address_q <= REG_TAG;
      verdict_data_q    <= plain;
    end else begin
      verdict_address_q <= reg_address_q;
      verdict_data_q    <= plain;
    end
  end

  assign crc_write   = verdict_valid_q && verdict_add_q && !(verdict_command_q && decomp_error);
  assign crc_address = verdict_address_q;
  assign crc_data    = verdict_data_q;
  assign crc_clear   = verdict_valid_q && verdict_clear_q;
  assign crc_check   = verdict_valid_q && verdict_check_q;
  assign crc_value   = verdict_data_q;

  // ==========================================================================
  // Keystream, ghash and pulse outputs
  // ==========================================================================
  logic        iv_write_q;
  logic [1:0]  iv_index_q;
  logic [31:0] iv_data_q;
  logic        block_start_q;
  logic        hash_finish_q;
  logic        tag_valid_q;
  logic [1:0]  tag_index_q;
  logic [31:0] tag_word_q;
  logic        flags_clear_delay_q;
  logic        flags_clear_q;
  logic        auth_error_q;

  // The flag clear of RCRC leaves one cycle after the CRC clear, so that a
  // mismatch of the CRC word just before it sets the flag first.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      iv_write_q    <= 1'b0;
      block_start_q <= 1'b0;
      hash_finish_q <= 1'b0;
      tag_valid_q   <= 1'b0;
      flags_clear_delay_q <= 1'b0;
      flags_clear_q       <= 1'b0;
      auth_error_q        <= 1'b0;
    end else begin
      iv_write_q    <= iv_write_d;
      block_start_q <= block_start_d;
      hash_finish_q <= finish_pending_q && (hash_count_q == 2'd0);
      tag_valid_q   <= tag_valid_d;
      flags_clear_delay_q <= flags_clear_d;
      flags_clear_q       <= flags_clear_delay_q;
      auth_error_q  <= result_use && auth_fail;
    end
  end

  always_ff @(posedge gated_clk) begin
    iv_index_q  <= 2'd3 - data_count_q[1:0];
    iv_data_q   <= plain;
    tag_index_q <= tag_count_q;
    tag_word_q  <= tag_word_d;
  end

  assign iv_write          = iv_write_q;
  assign iv_index          = iv_index_q;
  assign iv_data           = iv_data_q;
  assign block_start       = block_start_q;
  assign block_words       = {4'd0, cipher_words_q};
  assign hash_start        = block_start_q;
  assign hash_finish       = hash_finish_q;
  assign hash_finish_words = {4'd0, cipher_words_q};
  assign tag_valid         = tag_valid_q;
  assign tag_index         = tag_index_q;
  assign tag_word          = tag_word_q;
  assign flags_clear       = flags_clear_q;
  assign auth_error        = auth_error_q;

  // ==========================================================================
  // Events
  // ==========================================================================
  logic        event_valid_q;
  logic [3:0]  event_code_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
      event_code_q  <= 4'd0;
    end else if (raise_error) begin
      event_valid_q <= 1'b1;
      event_code_q  <= EV_STREAM;
    end else if (result_use && auth_fail) begin
      event_valid_q <= 1'b1;
      event_code_q  <= EV_AUTH;
    end else if (event_ready) begin
      event_valid_q <= 1'b0;
    end
  end

  assign event_valid = event_valid_q;
  assign event_code  = event_code_q;
  assign event_far   = 24'd0;

  // ==========================================================================
  // Idle and clock gate
  // ==========================================================================
  assign parser_idle = (state_q == ST_UNSYNC) && !cipher_q && cmd_empty && !verdict_valid_q &&
                       !pending_valid_q && (hash_count_q == 2'd0) && !finish_pending_q && !event_valid_q;

  // After reset the ready registers rise with no word at the pins, at F4
  // and F5, and the gate stays open for both.
  assign clock_gate_enable = rst | pin_valid_q | (skid_count_q != 3'd0) | head_valid | ~parser_idle |
                             decomp_error | result_valid | ~pkt_ready_q | ~pin_ready_q;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
