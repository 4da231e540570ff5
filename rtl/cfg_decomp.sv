// ============================================================================
// cfg_decomp.sv
// Frame assembly, zero runs, multi-frame writes and frame checks
// ============================================================================

module cfg_decomp
  import cfg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // commands from the packet processor
  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [2:0]  cmd_op,
  input  logic [31:0] cmd_data,
  output logic        decomp_error,

  input  logic [4:0]  mask_loaded,

  // frame words to the encoder
  output logic        fw_valid,
  input  logic        fw_ready,
  output frame_word_t fw,

  output logic        decomp_idle,
  output logic        decomp_quiet,

  // events
  output logic        event_valid,
  input  logic        event_ready,
  output logic [3:0]  event_code,
  output logic [23:0] event_far
);

  // ==========================================================================
  // Frame address and its successor
  // ==========================================================================
  // next_far() is a long search over the column table, so its result has a
  // register stage, and far_settled_q is set from the cycle after far_q
  // changes. A frame takes at least 48 cycles, so waits are rare.
  logic        gated_clk;
  logic        clock_gate_enable;
  far_t        far_q;
  logic        far_settled_q;
  logic        far_exists_q;
  logic        far_written_q;
  logic        far_end_q;
  far_t        next_far_q;
  logic        next_last_q;
  far_t        next_value;
  logic        next_last;

  // A mask frame's successor is the next class, one minor up.
  always_comb begin
    next_value = next_far(far_q);
    next_last  = far_is_last(far_q);
    if (far_q.block_type == BLOCK_TYPE_MASK) begin
      next_value       = far_q;
      next_value.minor = far_q.minor + 7'd1;
      next_last        = 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    far_exists_q <= far_exists(far_q);
    next_far_q   <= next_value;
    next_last_q  <= next_last;
  end

  // ==========================================================================
  // State
  // ==========================================================================
  logic        drop_q;
  logic [5:0]  index_q;
  logic        half_q;
  logic [31:0] low_q;
  logic [4:0]  frames_q;
  logic        block_cipher_q;
  logic        block_used_q;
  logic        block_mask_q;
  logic        last_valid_q;
  logic [2:0]  last_type_q;
  logic [4:0]  pending_q;
  logic [4:0]  block_pending_q;
  logic        zrun_active_q;
  logic [9:0]  zrun_left_q;
  logic        close_pending_q;
  logic        peek_q;
  logic        target_exists_q;
  logic        error_q;
  logic        fw_valid_q;
  frame_word_t fw_q;
  logic        event_valid_q;

  // ==========================================================================
  // Frame checks
  // ==========================================================================
  far_t        target;
  logic        partial;
  logic        frame_is_mask;
  logic [4:0]  known_classes;
  logic        start_error;
  logic        out_free;

  assign target        = far_t'(cmd_data[23:0]);
  assign partial       = (index_q != 6'd0) || half_q;
  assign frame_is_mask = far_q.block_type == BLOCK_TYPE_MASK;
  assign known_classes = pending_q | mask_loaded;
  assign out_free      = !fw_valid_q || fw_ready;

  // legality of a frame that starts at far_q
  always_comb begin
    start_error = 1'b0;
    if (block_cipher_q && !far_written_q) begin
      start_error = 1'b1;
    end else if (far_end_q || (frames_q == 5'(BLOCK_FRAMES))) begin
      start_error = 1'b1;
    end else if (frame_is_mask) begin
      start_error = (far_q.minor > 7'd4) || known_classes[far_q.minor[2:0]] ||
                    (block_used_q && !block_mask_q);
    end else if (far_q.block_type > 3'd4) begin
      start_error = 1'b1;
    end else begin
      start_error = !far_exists_q || (block_used_q && block_mask_q) ||
                    !known_classes[far_q.block_type];
    end
  end

  // ==========================================================================
  // Command processing
  // ==========================================================================
  logic        take;
  logic        error;
  logic        wait_event;
  logic        emit;
  logic [1:0]  emit_kind;
  far_t        emit_far;
  logic [63:0] emit_data;
  logic        emit_zero;
  logic        word_done;
  logic        frame_begin;
  logic        low_load;
  logic        far_load;
  logic        zrun_start;
  logic        zrun_step;
  logic        copy_done;
  logic        block_close;
  logic        block_abort;
  logic        open_block;
  logic [63:0] word_data;
  logic        zrun_count_ok;

  assign word_data     = (!frame_is_mask && (index_q == 6'd47)) ? 64'd0 : {cmd_data, low_q};
  assign zrun_count_ok = (cmd_data[31:10] == 22'd0) && (cmd_data[9:0] != 10'd0) &&
                         (cmd_data[9:0] <= 10'(ZRUN_MAX_WORDS));

  always_comb begin
    take        = 1'b0;
    error       = 1'b0;
    emit        = 1'b0;
    emit_kind   = FW_WORD;
    emit_far    = far_q;
    emit_data   = 64'd0;
    emit_zero   = 1'b1;
    word_done   = 1'b0;
    frame_begin = 1'b0;
    low_load    = 1'b0;
    far_load    = 1'b0;
    zrun_start  = 1'b0;
    zrun_step   = 1'b0;
    copy_done   = 1'b0;
    block_close = 1'b0;
    block_abort = 1'b0;
    open_block  = 1'b0;

    if (close_pending_q) begin
      // block of 16 frames in clear mode
      if (out_free) begin
        emit        = 1'b1;
        emit_kind   = FW_CLOSE;
        block_close = 1'b1;
      end
    end else if (zrun_active_q) begin
      if (index_q == 6'd0) begin
        if (far_settled_q) begin
          error       = start_error;
          take        = start_error;
          frame_begin = !start_error && out_free;
          zrun_step   = !start_error && out_free;
        end
      end else if ((index_q != 6'd47) || far_settled_q) begin
        zrun_step = out_free;
      end
      if (zrun_step) begin
        emit      = 1'b1;
        word_done = 1'b1;
        take      = zrun_left_q == 10'd1;
      end
    end else if (cmd_valid) begin
      if (drop_q) begin
        // everything up to the abort is dropped
        if (cmd_op != CMD_OP_ABORT) begin
          take = 1'b1;
        end else if (out_free) begin
          take        = 1'b1;
          emit        = 1'b1;
          emit_kind   = FW_DISCARD;
          block_abort = 1'b1;
        end
      end else begin
        case (cmd_op)
          CMD_OP_OPEN: begin
            take       = 1'b1;
            error      = block_used_q || partial;
            open_block = !error;
          end
          CMD_OP_FAR: begin
            take     = 1'b1;
            error    = partial;
            far_load = !partial;
          end
          CMD_OP_WORD: begin
            if (!half_q) begin
              if (index_q != 6'd0) begin
                take     = 1'b1;
                low_load = 1'b1;
              end else if (far_settled_q) begin
                take        = 1'b1;
                error       = start_error;
                low_load    = !start_error;
                frame_begin = !start_error;
              end
            end else if (((index_q != 6'd47) || far_settled_q) && out_free) begin
              take      = 1'b1;
              emit      = 1'b1;
              emit_data = word_data;
              emit_zero = word_data == 64'd0;
              word_done = 1'b1;
            end
          end
          CMD_OP_ZRUN: begin
            if (half_q || !zrun_count_ok) begin
              take  = 1'b1;
              error = 1'b1;
            end else begin
              zrun_start = 1'b1;
            end
          end
          CMD_OP_MFWR: begin
            // the target is checked one cycle after it arrives
            if (peek_q) begin
              if (partial || !last_valid_q || (frames_q == 5'(BLOCK_FRAMES)) ||
                  (target.block_type != last_type_q) || !target_exists_q) begin
                take  = 1'b1;
                error = 1'b1;
              end else if (out_free) begin
                take      = 1'b1;
                emit      = 1'b1;
                emit_kind = FW_COPY;
                emit_far  = target;
                copy_done = 1'b1;
              end
            end
          end
          CMD_OP_END: begin
            take  = 1'b1;
            error = partial;
          end
          CMD_OP_CLOSE: begin
            if (partial) begin
              take  = 1'b1;
              error = 1'b1;
            end else if (frames_q == 5'd0) begin
              take        = 1'b1;
              block_close = 1'b1;
            end else if (out_free) begin
              take        = 1'b1;
              emit        = 1'b1;
              emit_kind   = FW_CLOSE;
              block_close = 1'b1;
            end
          end
          default: begin
            if (out_free) begin
              take        = 1'b1;
              emit        = 1'b1;
              emit_kind   = FW_DISCARD;
              block_abort = 1'b1;
            end
          end
        endcase
      end
    end

    // An error waits while the previous event is still held, so that no
    // event is lost.
    wait_event = error && event_valid_q;
    if (wait_event) begin
      take  = 1'b0;
      error = 1'b0;
    end
  end

  // The error pulse comes exactly one cycle after the offending command is
  // taken. The packet processor holds the CRC terms of later words until
  // then.
  assign cmd_ready    = take;
  assign decomp_error = error_q;

  // ==========================================================================
  // State registers
  // ==========================================================================
  logic        frame_done;
  logic [4:0]  frames_next;

  assign frame_done  = word_done && (index_q == 6'd47);
  assign frames_next = frames_q + 5'd1;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      far_q           <= '0;
      far_settled_q   <= 1'b0;
      far_written_q   <= 1'b0;
      far_end_q       <= 1'b0;
      drop_q          <= 1'b0;
      index_q         <= 6'd0;
      half_q          <= 1'b0;
      frames_q        <= 5'd0;
      block_cipher_q  <= 1'b0;
      block_used_q    <= 1'b0;
      block_mask_q    <= 1'b0;
      last_valid_q    <= 1'b0;
      last_type_q     <= 3'd0;
      pending_q       <= 5'd0;
      block_pending_q <= 5'd0;
      zrun_active_q   <= 1'b0;
      zrun_left_q     <= 10'd0;
      close_pending_q <= 1'b0;
      peek_q          <= 1'b0;
      error_q         <= 1'b0;
    end else begin
      error_q <= error;
      peek_q  <= cmd_valid && !take && !zrun_active_q;

      far_settled_q <= 1'b1;

      if (error) begin
        drop_q        <= 1'b1;
        zrun_active_q <= 1'b0;
      end

      // frame address register
      if (far_load) begin
        far_q         <= far_t'(cmd_data[23:0]);
        far_settled_q <= 1'b0;
        far_written_q <= 1'b1;
        far_end_q     <= 1'b0;
      end

      // cipher block
      if (open_block) begin
        block_cipher_q <= cmd_data[0];
        far_written_q  <= 1'b0;
      end

      // first word of a frame
      if (frame_begin) begin
        block_used_q <= 1'b1;
        block_mask_q <= frame_is_mask;
        if (frame_is_mask) begin
          pending_q[far_q.minor[2:0]]       <= 1'b1;
          block_pending_q[far_q.minor[2:0]] <= 1'b1;
        end
      end

      // FDRI word pairing
      if (low_load) begin
        low_q  <= cmd_data;
        half_q <= 1'b1;
      end
      if (word_done) begin
        half_q  <= 1'b0;
        index_q <= index_q + 6'd1;
      end

      // zero run
      if (zrun_start) begin
        zrun_active_q <= 1'b1;
        zrun_left_q   <= cmd_data[9:0];
      end
      if (zrun_step) begin
        zrun_left_q <= zrun_left_q - 10'd1;
        if (zrun_left_q == 10'd1) begin
          zrun_active_q <= 1'b0;
        end
      end

      // complete frame or copy
      if (frame_done) begin
        index_q      <= 6'd0;
        far_q        <= next_far_q;
        far_end_q    <= next_last_q;
        far_settled_q <= 1'b0;
        last_valid_q <= 1'b1;
        last_type_q  <= far_q.block_type;
      end
      if (frame_done || copy_done) begin
        frames_q <= frames_next;
        if (!block_cipher_q && (frames_next == 5'(BLOCK_FRAMES))) begin
          close_pending_q <= 1'b1;
        end
      end

      // end of block
      if (block_close || block_abort) begin
        frames_q        <= 5'd0;
        block_cipher_q  <= 1'b0;
        block_used_q    <= 1'b0;
        block_mask_q    <= 1'b0;
        last_valid_q    <= 1'b0;
        far_written_q   <= 1'b0;
        block_pending_q <= 5'd0;
        close_pending_q <= 1'b0;
      end
      if (block_abort) begin
        drop_q        <= 1'b0;
        index_q       <= 6'd0;
        half_q        <= 1'b0;
        zrun_active_q <= 1'b0;
        pending_q     <= pending_q & ~block_pending_q;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    target_exists_q <= far_exists(target);
  end

  // ==========================================================================
  // Output register
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      fw_valid_q <= 1'b0;
    end else if (emit) begin
      fw_valid_q <= 1'b1;
    end else if (fw_ready) begin
      fw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (emit) begin
      fw_q.kind  <= emit_kind;
      fw_q.far   <= (emit_kind == FW_WORD || emit_kind == FW_COPY) ? emit_far : '0;
      fw_q.index <= (emit_kind == FW_WORD) ? index_q : 6'd0;
      fw_q.zero  <= emit_zero;
      fw_q.data  <= emit_data;
    end
  end

  assign fw_valid = fw_valid_q;
  assign fw       = fw_q;

  // ==========================================================================
  // Events and idle
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      event_valid_q <= 1'b0;
    end else if (error) begin
      event_valid_q <= 1'b1;
    end else if (event_ready) begin
      event_valid_q <= 1'b0;
    end
  end

  assign event_valid = event_valid_q;
  assign event_code  = EV_STREAM;
  assign event_far   = 24'd0;

  // A lone first FDRI word left by a DESYNC is not counted as work for the
  // busy flag, because the scrubber runs beside it.
  assign decomp_quiet = !fw_valid_q && !zrun_active_q && (index_q == 6'd0) && !close_pending_q &&
                        !event_valid_q && !error_q;
  assign decomp_idle  = decomp_quiet && !half_q;

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  // The successor registers follow far_q one edge late, and peek_q falls
  // one edge after the command leaves, so both keep the gate open. A frame
  // left partial by a DESYNC changes only with a command, so the gate does
  // not wait on it while the scrubber runs.
  assign clock_gate_enable = rst | cmd_valid | fw_valid_q | zrun_active_q | close_pending_q |
                             event_valid_q | error_q | !far_settled_q | peek_q;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
