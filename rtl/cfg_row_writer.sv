// ============================================================================
// cfg_row_writer.sv
// Frame write, readback verify and scrub access for one row
// ============================================================================

module cfg_row_writer
  import cfg_pkg::*;
#(
  parameter int ROW = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  // staging bus
  input  logic        bus_valid,
  input  logic [2:0]  bus_row,
  input  logic        bus_first,
  input  logic [5:0]  bus_index,
  input  logic [23:0] bus_far,
  input  logic [63:0] bus_data,
  output logic        row_free,
  output logic        row_hold_valid,
  output logic [17:0] row_hold_address,
  output logic        row_idle,

  // mask grant and mask bus
  output logic        verify_request,
  output logic [2:0]  verify_class,
  input  logic        verify_grant,
  input  logic        mask_bus_valid,
  input  logic [2:0]  mask_bus_row,
  input  logic [63:0] mask_bus_data,
  output logic        mask_credit,

  // verify error and events
  output logic        verify_error,
  output logic        event_valid,
  input  logic        event_ready,
  output logic [3:0]  event_code,
  output logic [23:0] event_far,

  // scrubber
  input  logic        scrub_valid,
  input  logic [2:0]  scrub_row,
  input  logic        scrub_op,
  input  logic [17:0] scrub_address,
  input  logic        scrub_flip_valid,
  input  logic [5:0]  scrub_flip_index,
  input  logic [5:0]  scrub_flip_bit,
  input  logic [63:0] scrub_word47,
  output logic        scrub_done,
  input  logic        scrub_read_valid,
  input  logic [5:0]  scrub_read_index,
  output logic [63:0] scrub_read_data,

  // fabric row pins
  output logic        wr_valid,
  output logic        wr_first,
  output logic        wr_keepdyn,
  output logic [17:0] wr_address,
  output logic [63:0] wr_data,
  output logic        rb_req,
  output logic [17:0] rb_address,
  input  logic        rb_valid,
  input  logic [63:0] rb_data
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam logic [2:0] ROW_INDEX     = 3'(ROW);
  localparam logic [5:0] LAST_WORD     = 6'(FRAME_WORDS - 1);
  localparam int         MASK_DEPTH    = 8;
  localparam int         DRAIN_BITS    = $clog2(RB_DRAIN + 1);
  localparam int         CHECK_FIELD   = COUNT_LSB + 2;

  // A scrub read of this index returns no word. The scrubber sends it to
  // end its claim on the row when it writes nothing back.
  localparam logic [5:0] RELEASE_INDEX = 6'd63;

  typedef enum logic [1:0] {
    VERIFY_IDLE,
    VERIFY_REQUEST,
    VERIFY_READBACK,
    VERIFY_FINISH
  } verify_state_t;

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                  gated_clk;
  logic                  clock_gate_enable;
  logic                  gate_request;
  logic                  gate_linger;
  logic                  work_pending;

  logic                  readback_valid_q;
  logic [63:0]           readback_data_q;

  logic                  bus_hit;
  logic                  mask_hit;
  logic                  scrub_hit;
  logic                  bus_last;
  logic                  allocate_slot;
  logic                  bus_slot;

  logic [1:0]            slot_used;
  logic [1:0]            slot_written;
  far_t                  slot_far [2];
  far_t                  verify_far;
  logic                  head_slot;
  logic                  filling;
  logic                  fill_slot;

  verify_state_t         verify_state;
  logic                  verify_slot;
  logic                  verify_request_q;
  logic                  mismatch_seen;
  logic                  readback_open;
  logic                  readback_scrub;
  logic [5:0]            readback_count;
  logic                  readback_hit;
  logic                  readback_last;
  logic                  verify_hit;
  logic                  verify_reading;
  logic                  mismatch;
  logic [DRAIN_BITS-1:0] drain_count;
  logic                  drain_done;

  logic                  start_verify;
  logic                  start_scrub_readback;
  logic                  start_writeback;
  logic                  start_readback;

  logic                  writeback_active;
  logic [5:0]            writeback_index;
  logic                  stream_valid;
  logic [5:0]            stream_index;
  logic                  stream_last;
  logic [63:0]           stream_flip;
  logic [63:0]           stream_word;

  logic [63:0]           mask_fifo [MASK_DEPTH];
  logic [MASK_DEPTH-1:0] mask_entry_clk;
  logic [2:0]            mask_write_pointer;
  logic [2:0]            mask_read_pointer;
  logic [3:0]            mask_count;
  logic [63:0]           mask_head;

  logic                  claim;
  logic                  scrub_readback_pending;
  logic                  writeback_pending;
  logic                  writeback_end;
  logic                  scrub_read_hit;
  logic                  scrub_release;
  logic                  scrub_done_q;
  logic [63:0]           scrub_read_data_q;

  logic                  event_pending;
  logic                  verify_error_q;
  logic                  mask_credit_q;
  logic                  row_free_q;
  logic                  row_hold_valid_q;
  logic                  row_idle_q;

  logic                  read_enable;
  logic [6:0]            read_address;
  logic [63:0]           sram_read_data;
  logic                  write_enable;
  logic [6:0]            write_address;
  logic [63:0]           write_data;

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // The gate stays open one edge past the last request, so that pulse
  // outputs and the registered status outputs settle before it closes.
  assign work_pending = (|slot_used)
                      | claim
                      | (verify_state != VERIFY_IDLE)
                      | readback_open
                      | writeback_active
                      | stream_valid
                      | scrub_readback_pending
                      | writeback_pending
                      | (drain_count != '0)
                      | (mask_count != '0);

  assign gate_request = rst | work_pending | bus_hit | mask_hit | scrub_hit;

  always_ff @(posedge gated_clk) begin
    gate_linger <= gate_request;
  end

  assign clock_gate_enable = gate_request | gate_linger;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Readback pin registers
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    readback_valid_q <= rb_valid;
    readback_data_q  <= rb_data;
  end

  // --------------------------------------------------------------------------
  // Decode
  // --------------------------------------------------------------------------
  assign bus_hit   = bus_valid & (bus_row == ROW_INDEX);
  assign mask_hit  = mask_bus_valid & (mask_bus_row == ROW_INDEX);
  assign scrub_hit = scrub_valid & (scrub_row == ROW_INDEX);

  // first free slot
  assign allocate_slot = slot_used[0];
  assign bus_slot      = bus_first ? allocate_slot : fill_slot;

  assign bus_last = bus_hit & (bus_index == LAST_WORD);

  assign readback_hit   = readback_valid_q & readback_open;
  assign readback_last  = readback_hit & (readback_count == LAST_WORD);
  assign verify_hit     = readback_hit & ~readback_scrub;
  assign verify_reading = (verify_state == VERIFY_READBACK) & ~readback_scrub;
  assign drain_done     = drain_count == '0;

  assign scrub_release  = claim & scrub_read_valid & (scrub_read_index == RELEASE_INDEX);
  assign scrub_read_hit = claim & scrub_read_valid & (scrub_read_index != RELEASE_INDEX);

  // --------------------------------------------------------------------------
  // Work selection
  // --------------------------------------------------------------------------
  // The macro has one read port, so a write-back starts only while no
  // readback is being verified, and a verify waits for it.
  assign start_writeback = writeback_pending
                         & (verify_state == VERIFY_IDLE)
                         & ~writeback_active;

  assign start_scrub_readback = scrub_readback_pending
                              & (verify_state == VERIFY_IDLE)
                              & drain_done
                              & ~writeback_active;

  assign start_verify = (verify_state == VERIFY_IDLE)
                      & drain_done
                      & slot_used[head_slot]
                      & slot_written[head_slot]
                      & ~writeback_active
                      & ~stream_valid
                      & ~claim;

  assign start_readback = start_scrub_readback
                        | ((verify_state == VERIFY_REQUEST) & verify_grant & (mask_count == 4'(MASK_DEPTH)));

  // --------------------------------------------------------------------------
  // Frame macro
  // --------------------------------------------------------------------------
  // Slot 0 is addresses 0 to 47 and slot 1 is 64 to 111. Scrub reads and
  // write-backs use slot 0.
  always_comb begin
    if (verify_reading) begin
      read_address = {verify_slot, readback_count + 6'(readback_hit)};
    end else if (writeback_active) begin
      read_address = {1'b0, writeback_index};
    end else begin
      read_address = {1'b0, scrub_read_index};
    end
  end

  assign read_enable = verify_reading | writeback_active | scrub_read_hit;

  assign write_enable  = bus_hit | (readback_hit & readback_scrub);
  assign write_address = bus_hit ? {bus_slot, bus_index} : {1'b0, readback_count};
  assign write_data    = bus_hit ? bus_data : readback_data_q;

  cfg_sram_1r1w_128x64 u_sram (
    .clk           (gated_clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (sram_read_data),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_data)
  );

  // --------------------------------------------------------------------------
  // Slots
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      slot_used    <= '0;
      slot_written <= '0;
      head_slot    <= 1'b0;
      filling      <= 1'b0;
      fill_slot    <= 1'b0;
    end else begin
      // frame start
      if (bus_hit & bus_first) begin
        slot_used[allocate_slot]    <= 1'b1;
        slot_written[allocate_slot] <= 1'b0;
        fill_slot                   <= allocate_slot;
        filling                     <= 1'b1;
      end

      // frame complete at the pins and in the macro
      if (bus_last) begin
        filling                 <= 1'b0;
        slot_written[fill_slot] <= 1'b1;
      end

      // verified frame leaves, the other slot becomes the oldest
      if ((verify_state == VERIFY_FINISH) & ~event_pending) begin
        slot_used[verify_slot] <= 1'b0;
        head_slot              <= ~verify_slot;
      end else if (bus_hit & bus_first & ~(|slot_used)) begin
        head_slot <= allocate_slot;
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bus_hit & bus_first) begin
      slot_far[allocate_slot] <= far_t'(bus_far);
    end
  end

  // --------------------------------------------------------------------------
  // Readback and verify
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      verify_state     <= VERIFY_IDLE;
      verify_request_q <= 1'b0;
      readback_open    <= 1'b0;
      readback_scrub   <= 1'b0;
      drain_count      <= DRAIN_BITS'(RB_DRAIN);
    end else begin
      if (!drain_done) begin
        drain_count <= drain_count - 1'b1;
      end

      // Words are taken from the cycle the request is at the pin, so the
      // window opens one edge after the request register is set.
      if (rb_req) begin
        readback_open <= 1'b1;
      end else if (readback_last) begin
        readback_open <= 1'b0;
      end

      case (verify_state)
        VERIFY_IDLE: begin
          if (start_scrub_readback) begin
            verify_state   <= VERIFY_READBACK;
            readback_scrub <= 1'b1;
          end else if (start_verify) begin
            verify_state     <= VERIFY_REQUEST;
            verify_request_q <= 1'b1;
          end
        end

        VERIFY_REQUEST: begin
          if (start_readback) begin
            verify_state   <= VERIFY_READBACK;
            readback_scrub <= 1'b0;
          end
        end

        // The request drops with the last compare, so that the mask grant
        // moves on while a verify event waits to be taken.
        VERIFY_READBACK: begin
          if (readback_last) begin
            verify_state     <= verify_state_t'(readback_scrub ? VERIFY_IDLE : VERIFY_FINISH);
            verify_request_q <= 1'b0;
          end
        end

        default: begin
          if (!event_pending) begin
            verify_state <= VERIFY_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_verify) begin
      verify_slot <= head_slot;
    end

    if (start_readback) begin
      readback_count <= '0;
    end else if (readback_hit) begin
      readback_count <= readback_count + 1'b1;
    end

    if (start_readback) begin
      mismatch_seen <= 1'b0;
    end else if (mismatch) begin
      mismatch_seen <= 1'b1;
    end
  end

  // compare under the mask
  assign mask_head = mask_fifo[mask_read_pointer];
  assign mismatch  = verify_hit & (|((readback_data_q ^ sram_read_data) & ~mask_head));

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      verify_error_q <= 1'b0;
      mask_credit_q  <= 1'b0;
    end else begin
      verify_error_q <= mismatch;
      mask_credit_q  <= verify_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Mask FIFO
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mask_write_pointer <= '0;
      mask_read_pointer  <= '0;
      mask_count         <= '0;
    end else begin
      if (mask_hit) begin
        mask_write_pointer <= mask_write_pointer + 1'b1;
      end

      if (verify_hit) begin
        mask_read_pointer <= mask_read_pointer + 1'b1;
      end

      mask_count <= mask_count + 4'(mask_hit) - 4'(verify_hit);
    end
  end

  // Each entry has a clock gate of its own instead of a load enable,
  // because the kit's flops have no enable pin and a multiplexer per bit
  // would cost more than the FIFO's flops.
  for (genvar entry = 0; entry < MASK_DEPTH; entry++) begin : gen_mask_entry
    cfg_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (mask_hit & (mask_write_pointer == 3'(entry))),
      .test_enable (test_enable),
      .gated_clk   (mask_entry_clk[entry])
    );

    logic [63:0] entry_q;

    always_ff @(posedge mask_entry_clk[entry]) begin
      entry_q <= mask_bus_data;
    end

    assign mask_fifo[entry] = entry_q;
  end

  // --------------------------------------------------------------------------
  // Scrub write-back
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      writeback_active <= 1'b0;
      stream_valid     <= 1'b0;
    end else begin
      if (start_writeback) begin
        writeback_active <= 1'b1;
      end else if (writeback_active & (writeback_index == LAST_WORD)) begin
        writeback_active <= 1'b0;
      end

      stream_valid <= writeback_active;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (start_writeback) begin
      writeback_index <= '0;
    end else if (writeback_active) begin
      writeback_index <= writeback_index + 1'b1;
    end

    stream_index <= writeback_index;
  end

  assign stream_last   = stream_valid & (stream_index == LAST_WORD);
  assign writeback_end = stream_last;

  // The scrubber holds its command fields until its next command, so the
  // write-back takes the address, the flip and word 47 straight from them.
  always_comb begin
    stream_flip = '0;
    if (scrub_flip_valid & (stream_index == scrub_flip_index)) begin
      stream_flip[scrub_flip_bit] = 1'b1;
    end
  end

  always_comb begin
    if (stream_index == LAST_WORD) begin
      stream_word = 64'(scrub_word47[CHECK_FIELD-1:0]);
    end else begin
      stream_word = sram_read_data ^ stream_flip;
    end
  end

  // --------------------------------------------------------------------------
  // Scrub access
  // --------------------------------------------------------------------------
  // A scrub readback claims the row until its write-back ends or the
  // scrubber releases it. Meanwhile row_free is low, so a load that starts
  // waits for the scrubber's frame in hand instead of overwriting slot 0.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      claim                  <= 1'b0;
      scrub_readback_pending <= 1'b0;
      writeback_pending      <= 1'b0;
      scrub_done_q           <= 1'b0;
    end else begin
      if (scrub_hit & ~scrub_op) begin
        claim <= 1'b1;
      end else if (scrub_release | writeback_end) begin
        claim <= 1'b0;
      end

      if (scrub_hit & ~scrub_op) begin
        scrub_readback_pending <= 1'b1;
      end else if (start_scrub_readback) begin
        scrub_readback_pending <= 1'b0;
      end

      if (scrub_hit & scrub_op) begin
        writeback_pending <= 1'b1;
      end else if (start_writeback) begin
        writeback_pending <= 1'b0;
      end

      scrub_done_q <= (readback_last & readback_scrub) | writeback_end;
    end
  end

  // taken every cycle, valid two cycles after a scrub read
  always_ff @(posedge gated_clk) begin
    scrub_read_data_q <= sram_read_data;
  end

  // --------------------------------------------------------------------------
  // Verify event
  // --------------------------------------------------------------------------
  // A frame with a mismatch keeps its slot, and so its address for the
  // event, until the event is taken.
  assign event_pending = (verify_state == VERIFY_FINISH) & mismatch_seen & ~event_ready;

  // --------------------------------------------------------------------------
  // Staging handshake
  // --------------------------------------------------------------------------
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      row_free_q       <= 1'b0;
      row_hold_valid_q <= 1'b0;
      row_idle_q       <= 1'b1;
    end else begin
      row_free_q       <= ~(&slot_used)
                        & ~filling
                        & ~writeback_active
                        & ~stream_valid
                        & ~claim;
      row_hold_valid_q <= claim | (|slot_used);
      row_idle_q       <= ~(|slot_used);
    end
  end

  // --------------------------------------------------------------------------
  // Row pin registers
  // --------------------------------------------------------------------------
  // Every load of these registers is a term of gate_request, and
  // gate_linger passes the edge at which the pulses fall back to 0.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      wr_valid   <= 1'b0;
      wr_first   <= 1'b0;
      wr_keepdyn <= 1'b0;
      rb_req     <= 1'b0;
    end else begin
      wr_valid   <= bus_hit | stream_valid;
      wr_first   <= bus_hit ? bus_first : (stream_valid & (stream_index == '0));
      wr_keepdyn <= ~bus_hit & stream_valid;
      rb_req     <= start_readback;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bus_hit) begin
      wr_address <= far_row_addr(far_t'(bus_far));
      wr_data    <= bus_data;
    end else if (stream_valid) begin
      wr_address <= scrub_address;
      wr_data    <= stream_word;
    end

    if (start_scrub_readback) begin
      rb_address <= scrub_address;
    end else if (start_readback) begin
      rb_address <= far_row_addr(verify_far);
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  // Icarus can't select a member of an indexed struct array, so the verified
  // slot's address is taken out as a whole first.
  assign verify_far       = slot_far[verify_slot];

  assign row_free         = row_free_q;
  assign row_hold_valid   = row_hold_valid_q;
  assign row_hold_address = claim ? scrub_address : far_row_addr(slot_far[head_slot]);
  assign row_idle         = row_idle_q;
  assign verify_request   = verify_request_q;
  assign verify_class     = verify_far.block_type;
  assign mask_credit      = mask_credit_q;
  assign verify_error     = verify_error_q;
  assign event_valid      = (verify_state == VERIFY_FINISH) & mismatch_seen;
  assign event_code       = EV_VERIFY;
  assign event_far        = verify_far;
  assign scrub_done       = scrub_done_q;
  assign scrub_read_data  = scrub_read_data_q;

endmodule
