// ============================================================================
// stream_staging_tb.sv
// Unit test of cfg_staging: release order, holds and mask blocks
// ============================================================================

`timescale 1ns/1ps

module stream_staging_tb;
  import cfg_pkg::*;

  logic          clk = 1'b0;
  logic          rst;
  logic          test_enable = 1'b0;
  logic          staged_valid;
  logic          staged_ready;
  frame_word_t   staged;
  logic          mask_write_valid;
  logic          mask_write_ready;
  logic [7:0]    mask_write_address;
  logic [63:0]   mask_write_data;
  logic          bus_valid;
  logic [2:0]    bus_row;
  logic          bus_first;
  logic [5:0]    bus_index;
  logic [23:0]   bus_far;
  logic [63:0]   bus_data;
  logic [7:0]    row_free;
  logic [7:0]    row_hold_valid;
  logic [8*18-1:0] row_hold_address;
  logic          staging_empty;

  always #0.5 clk = ~clk;

  cfg_staging dut (.*);

  int errors = 0;
  int cycle  = 0;

  task automatic fail(input string message);
    errors++;
    $display("FAIL %s (cycle %0d)", message, cycle);
  endtask

  always @(posedge clk) begin
    cycle++;
  end

  function automatic far_t make_far(input int block_type, input int writer, input int column, input int minor);
    far_t far;
    far            = '0;
    far.block_type = 3'(block_type);
    far.bottom     = writer[2];
    far.row        = {3'd0, 2'(writer)};
    far.column     = 8'(column);
    far.minor      = 7'(minor);
    return far;
  endfunction

  function automatic logic [63:0] pattern(input int frame, input int index);
    return {16'hF00D, 16'(frame), 16'(index), 16'(frame * 48 + index)};
  endfunction

  // ==========================================================================
  // Frame word source
  // ==========================================================================
  frame_word_t source [$];

  typedef struct {
    far_t far;
    int   frame;
  } release_t;

  release_t expected_frames [$];
  logic [71:0] expected_masks [$];

  always @(negedge clk) begin
    if (!rst && source.size() != 0 && ($urandom % 8) != 0) begin
      staged_valid <= 1'b1;
      staged       <= source[0];
    end else begin
      staged_valid <= 1'b0;
    end
    mask_write_ready <= ($urandom % 3) != 0;
  end

  always @(posedge clk) begin
    if (!rst && staged_valid && staged_ready) begin
      void'(source.pop_front());
    end
  end

  // frame with data pattern(frame, w); 'expect' adds it to the release list
  task automatic stage_frame(input far_t far, input int frame, input logic expect_release);
    frame_word_t word;
    release_t    entry;
    for (int index = 0; index < 48; index++) begin
      word.kind  = FW_WORD;
      word.far   = far;
      word.index = 6'(index);
      word.data  = pattern(frame, index);
      word.zero  = 1'b0;
      source.push_back(word);
      if (expect_release && far.block_type == BLOCK_TYPE_MASK) begin
        expected_masks.push_back({mask_base(far.minor[2:0]) + 8'(index), pattern(frame, index)});
      end
    end
    if (expect_release && far.block_type != BLOCK_TYPE_MASK) begin
      entry.far   = far;
      entry.frame = frame;
      expected_frames.push_back(entry);
    end
  endtask

  task automatic stage_marker(input logic [1:0] kind, input far_t far = '0, input int frame = 0,
                              input logic expect_release = 1'b0);
    frame_word_t word;
    release_t    entry;
    word       = '0;
    word.kind  = kind;
    word.far   = far;
    source.push_back(word);
    if (expect_release) begin
      entry.far   = far;
      entry.frame = frame;
      expected_frames.push_back(entry);
    end
  endtask

  // ==========================================================================
  // Row model: two slots, verification after a random delay
  // ==========================================================================
  typedef struct {
    logic [17:0] address;
    logic        written;
    int          done;
  } row_frame_t;

  row_frame_t row_frames [8][$];
  int         receive_row;
  int         receive_index;
  release_t   received;
  int         release_count = 0;

  always @(posedge clk) begin
    if (rst) begin
      row_free       <= 8'hFF;
      row_hold_valid <= 8'h00;
      receive_index  = -1;
    end else begin

      // verification ends oldest first
      for (int row = 0; row < 8; row++) begin
        if (row_frames[row].size() != 0 && row_frames[row][0].written && row_frames[row][0].done <= cycle) begin
          void'(row_frames[row].pop_front());
        end
      end

      // staging bus
      if (bus_valid) begin
        if (bus_first) begin
          if (receive_index != -1) begin
            fail("frame started before the previous one ended");
          end
          if (row_frames[bus_row].size() >= 2) begin
            fail($sformatf("frame sent to full row %0d", bus_row));
          end
          for (int slot = 0; slot < row_frames[bus_row].size(); slot++) begin
            if (row_frames[bus_row][slot].address == far_row_addr(far_t'(bus_far))) begin
              fail($sformatf("frame %h sent while the same address waits in row %0d", bus_far, bus_row));
            end
          end
          if (expected_frames.size() == 0) begin
            fail($sformatf("unexpected frame %h", bus_far));
            received.frame = -1;
          end else begin
            received = expected_frames.pop_front();
            if (received.far != far_t'(bus_far)) begin
              fail($sformatf("frame %h released, expected %h", bus_far, received.far));
            end
          end
          if (bus_row != far_row_writer(far_t'(bus_far))) begin
            fail("bus row does not match the address");
          end
          row_frames[bus_row].push_back('{far_row_addr(far_t'(bus_far)), 1'b0, 0});
          receive_row   = bus_row;
          receive_index = 0;
        end
        if (bus_index != 6'(receive_index) || bus_row != 3'(receive_row)) begin
          fail($sformatf("word %0d of row %0d, expected %0d of row %0d", bus_index, bus_row, receive_index,
                         receive_row));
        end else if (received.frame >= 0 && bus_data != pattern(received.frame, receive_index)) begin
          fail($sformatf("frame %h word %0d data %h", bus_far, bus_index, bus_data));
        end
        receive_index++;
        if (receive_index == 48) begin
          row_frames[receive_row][row_frames[receive_row].size() - 1].written = 1'b1;
          row_frames[receive_row][row_frames[receive_row].size() - 1].done    = cycle + 20 + ($urandom % 90);
          receive_index = -1;
          release_count++;
        end
      end else if (receive_index != -1) begin
        fail("gap inside a frame");
      end

      // registered row outputs
      for (int row = 0; row < 8; row++) begin
        row_free[row]       <= row_frames[row].size() < 2;
        row_hold_valid[row] <= row_frames[row].size() != 0;
        if (row_frames[row].size() != 0) begin
          row_hold_address[row * 18 +: 18] <= row_frames[row][0].address;
        end else begin
          row_hold_address[row * 18 +: 18] <= 18'h3FFFF;
        end
      end
    end
  end

  // ==========================================================================
  // Mask write port
  // ==========================================================================
  logic [71:0] mask_entry;

  always @(posedge clk) begin
    if (!rst && mask_write_valid && mask_write_ready) begin
      if (expected_masks.size() == 0) begin
        fail("unexpected mask write");
      end else begin
        mask_entry = expected_masks.pop_front();
        if ({mask_write_address, mask_write_data} != mask_entry) begin
          fail($sformatf("mask write %h:%h, expected %h:%h", mask_write_address, mask_write_data,
                         mask_entry[71:64], mask_entry[63:0]));
        end
      end
    end
  end

  task automatic drain(input string where);
    int quiet;
    quiet = 0;
    while (quiet < 200) begin
      @(posedge clk);
      if (!staging_empty || source.size() != 0) begin
        quiet = 0;
      end else begin
        quiet++;
      end
      if (cycle > 200000) begin
        fail($sformatf("%s: timeout", where));
        return;
      end
    end
    if (expected_frames.size() != 0 || expected_masks.size() != 0) begin
      fail($sformatf("%s: %0d frames and %0d mask words not released", where, expected_frames.size(),
                     expected_masks.size()));
      expected_frames.delete();
      expected_masks.delete();
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  int hold_seen;

  initial begin
    rst = 1'b1;
    repeat (4) @(posedge clk);
    @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (!staging_empty) begin
      fail("not empty after reset");
    end

    // block A: two frames of one address in row 0, a copy, other rows
    stage_frame(make_far(0, 0, 1, 0), 0, 1'b1);
    stage_frame(make_far(0, 0, 1, 1), 1, 1'b1);
    stage_frame(make_far(0, 1, 1, 0), 2, 1'b1);
    stage_frame(make_far(0, 0, 1, 0), 3, 1'b1);
    stage_marker(FW_COPY, make_far(0, 2, 5, 7), 3, 1'b1);
    stage_marker(FW_COPY, make_far(0, 2, 5, 7), 3, 1'b1);
    stage_frame(make_far(1, 5, 4, 100), 4, 1'b1);
    stage_marker(FW_CLOSE);

    // block B: masks of classes 2 and 0
    stage_frame(make_far(7, 0, 0, 2), 5, 1'b1);
    stage_frame(make_far(7, 0, 0, 0), 6, 1'b1);
    stage_marker(FW_CLOSE);

    // block A again: a discarded part, then frames
    stage_frame(make_far(0, 3, 9, 0), 7, 1'b0);
    stage_frame(make_far(0, 3, 9, 1), 8, 1'b0);
    stage_marker(FW_DISCARD);
    stage_frame(make_far(0, 4, 9, 2), 9, 1'b1);
    stage_frame(make_far(0, 4, 9, 3), 10, 1'b1);
    stage_marker(FW_CLOSE);
    drain("first blocks");
    if (release_count != 9) begin
      fail($sformatf("%0d frames released, expected 9", release_count));
    end

    // a full block over all rows and all three macros, then a second one
    for (int block = 0; block < 2; block++) begin
      for (int frame = 0; frame < 16; frame++) begin
        stage_frame(make_far(0, (frame * 3 + block) % 8, 2, frame), 100 + block * 16 + frame, 1'b1);
      end
      stage_marker(FW_CLOSE);
    end
    drain("full blocks");

    // an open block keeps staging busy until LFRM
    stage_frame(make_far(0, 6, 3, 3), 200, 1'b1);
    repeat (300) @(posedge clk);
    if (staging_empty) begin
      fail("empty while a block is open");
    end
    stage_marker(FW_CLOSE);
    drain("open block");

    if ($test$plusargs("break")) begin
      stage_frame(make_far(0, 6, 3, 4), 201, 1'b0);
      stage_marker(FW_CLOSE);
      drain("break");
    end

    if (errors == 0) begin
      $display("PASS stream_staging_tb");
    end else begin
      $display("FAIL stream_staging_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
