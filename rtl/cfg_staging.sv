// ============================================================================
// cfg_staging.sv
// Two staging blocks with in-order frame release
// ============================================================================

module cfg_staging
  import cfg_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  // frame words from the encoder
  input  logic          staged_valid,
  output logic          staged_ready,
  input  frame_word_t   staged,

  // mask store write port
  output logic          mask_write_valid,
  input  logic          mask_write_ready,
  output logic [7:0]    mask_write_address,
  output logic [63:0]   mask_write_data,

  // staging bus to the row writers
  output logic          bus_valid,
  output logic [2:0]    bus_row,
  output logic          bus_first,
  output logic [5:0]    bus_index,
  output logic [23:0]   bus_far,
  output logic [63:0]   bus_data,
  input  logic [7:0]    row_free,
  input  logic [7:0]    row_hold_valid,
  input  logic [8*18-1:0] row_hold_address,

  output logic          staging_empty
);

  localparam int BLOCKS = 2;
  localparam int MACROS = 3;
  localparam int MASK_DEPTH = 2;

  logic gated_clk;
  logic clock_gate_enable;

  // ==========================================================================
  // Block state and descriptors
  // ==========================================================================
  logic [BLOCKS-1:0] closed_q;
  logic [4:0]        frames_q     [BLOCKS];
  logic [4:0]        slots_q      [BLOCKS];
  logic              mask_block_q [BLOCKS];
  logic [18:0]       desc_far     [BLOCKS][BLOCK_FRAMES];
  logic [3:0]        desc_slot    [BLOCKS][BLOCK_FRAMES];

  // Only frames that exist are staged, so row bits 4:2 and column bits 7:6
  // of a descriptor address are zero and are not stored.
  function automatic logic [18:0] far_pack(input far_t far);
    return {far.block_type, far.bottom, far.row[1:0], far.column[5:0], far.minor};
  endfunction

  function automatic far_t far_unpack(input logic [18:0] packed_far);
    far_t far;
    far.block_type = packed_far[18:16];
    far.bottom     = packed_far[15];
    far.row        = {3'd0, packed_far[14:13]};
    far.column     = {2'd0, packed_far[12:7]};
    far.minor      = packed_far[6:0];
    return far;
  endfunction

  logic              fill_q;
  logic [9:0]        fill_address_q;
  logic              fill_open_q;
  logic              release_q;

  // ==========================================================================
  // Fill side
  // ==========================================================================
  logic        fill_take;
  logic        fill_word;
  logic        fill_commit;
  logic        fill_copy;
  logic        fill_close;
  logic        fill_discard;
  logic [4:0]  fill_frames;
  logic [4:0]  fill_slots;

  assign staged_ready = !closed_q[fill_q];
  assign fill_take    = staged_valid && staged_ready;
  assign fill_word    = fill_take && (staged.kind == FW_WORD);
  assign fill_commit  = fill_word && (staged.index == 6'(CHECK_WORD));
  assign fill_copy    = fill_take && (staged.kind == FW_COPY);
  assign fill_frames  = frames_q[fill_q];
  assign fill_slots   = slots_q[fill_q];
  assign fill_close   = fill_take && (staged.kind == FW_CLOSE) && (fill_frames != 5'd0);
  assign fill_discard = fill_take && (staged.kind == FW_DISCARD);

  // descriptor entry of a block's frame, a copy names the last data frame
  logic [BLOCKS-1:0] desc_gate_enable;
  logic [BLOCKS-1:0] desc_clk;

  always_comb begin
    for (int b = 0; b < BLOCKS; b++) begin
      desc_gate_enable[b] = (fill_commit | fill_copy) & (fill_q == 1'(b));
    end
  end

  cfg_clock_gate u_desc_gate [BLOCKS-1:0] (
    .clk         (clk),
    .enable      (desc_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (desc_clk)
  );

  for (genvar b = 0; b < BLOCKS; b++) begin : gen_desc
    logic [18:0] desc_far_q  [BLOCK_FRAMES];
    logic [3:0]  desc_slot_q [BLOCK_FRAMES];

    always_ff @(posedge desc_clk[b]) begin
      desc_far_q[fill_frames[3:0]]  <= far_pack(staged.far);
      desc_slot_q[fill_frames[3:0]] <= fill_commit ? fill_slots[3:0] : (fill_slots[3:0] - 4'd1);
    end

    for (genvar f = 0; f < BLOCK_FRAMES; f++) begin : gen_frame
      assign desc_far[b][f]  = desc_far_q[f];
      assign desc_slot[b][f] = desc_slot_q[f];
    end
  end

  // ==========================================================================
  // Release side
  // ==========================================================================
  typedef enum logic [1:0] {
    REL_IDLE,
    REL_LOAD,
    REL_WAIT,
    REL_SEND
  } release_state_t;

  release_state_t release_state_q;
  logic [3:0]     desc_index_q;
  far_t           current_far_q;
  logic [3:0]     current_slot_q;
  logic [9:0]     read_address_q;
  logic [7:0]     mask_address_q;
  logic [5:0]     word_q;

  logic           release_mask_q;
  logic           last_desc_q;
  logic [2:0]     current_row;
  logic [17:0]    current_address;
  logic [17:0]    hold_address;
  logic           row_ready;
  logic           issue;
  logic           issue_last;
  logic           block_done;
  logic [2:0]     mask_count_q;
  logic           pipe_valid_q;
  logic           pipe_mask_q;
  logic           mask_credit;
  far_t           load_far;
  logic [3:0]     load_slot;

  assign current_row     = far_row_writer(current_far_q);
  assign current_address = far_row_addr(current_far_q);
  assign hold_address    = row_hold_address[current_row * 18 +: 18];
  assign row_ready       = row_free[current_row] &&
                           !(row_hold_valid[current_row] && (hold_address == current_address));

  // the mask FIFO must hold every word already on its way
  assign mask_credit = ({1'b0, mask_count_q} + {3'd0, pipe_valid_q && pipe_mask_q}) <= 4'(MASK_DEPTH - 1);

  assign issue      = (release_state_q == REL_SEND) && (!release_mask_q || mask_credit);
  assign issue_last = issue && (word_q == 6'(CHECK_WORD));
  assign block_done = issue_last && last_desc_q;
  assign load_far   = far_unpack(desc_far[release_q][desc_index_q]);
  assign load_slot  = desc_slot[release_q][desc_index_q];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      release_state_q <= REL_IDLE;
      desc_index_q    <= 4'd0;
      word_q          <= 6'd0;
    end else begin
      case (release_state_q)
        REL_IDLE: begin
          desc_index_q <= 4'd0;
          if (closed_q[release_q]) begin
            release_state_q <= REL_LOAD;
          end
        end
        REL_LOAD: begin
          release_state_q <= REL_WAIT;
        end
        REL_WAIT: begin
          word_q <= 6'd0;
          if (release_mask_q || row_ready) begin
            release_state_q <= REL_SEND;
          end
        end
        default: begin
          if (issue) begin
            word_q <= word_q + 6'd1;
          end
          if (issue_last) begin
            desc_index_q    <= desc_index_q + 4'd1;
            if (block_done) begin
              release_state_q <= REL_IDLE;
            end else begin
              release_state_q <= REL_LOAD;
            end
          end
        end
      endcase
    end
  end

  // current descriptor, its first addresses one cycle later
  always_ff @(posedge gated_clk) begin
    if (release_state_q == REL_LOAD) begin
      release_mask_q <= mask_block_q[release_q];
      last_desc_q    <= {1'b0, desc_index_q} + 5'd1 == frames_q[release_q];
      current_far_q  <= load_far;
      current_slot_q <= load_slot;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (release_state_q == REL_WAIT) begin
      read_address_q <= {1'b0, current_slot_q, 5'd0} + {2'd0, current_slot_q, 4'd0};
      mask_address_q <= mask_base(current_far_q.minor[2:0]);
    end else if (issue) begin
      read_address_q <= read_address_q + 10'd1;
      mask_address_q <= mask_address_q + 8'd1;
    end
  end

  // ==========================================================================
  // Block registers
  // ==========================================================================
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      closed_q       <= '0;
      fill_q         <= 1'b0;
      fill_address_q <= 10'd0;
      fill_open_q    <= 1'b0;
      release_q      <= 1'b0;
      for (int block = 0; block < BLOCKS; block++) begin
        frames_q[block]     <= 5'd0;
        slots_q[block]      <= 5'd0;
        mask_block_q[block] <= 1'b0;
      end
    end else begin

      // fill
      if (fill_word) begin
        fill_address_q <= fill_address_q + 10'd1;
        fill_open_q    <= !fill_commit;
      end
      if (fill_commit) begin
        frames_q[fill_q]     <= fill_frames + 5'd1;
        slots_q[fill_q]      <= fill_slots + 5'd1;
        mask_block_q[fill_q] <= staged.far.block_type == BLOCK_TYPE_MASK;
      end
      if (fill_copy) begin
        frames_q[fill_q] <= fill_frames + 5'd1;
      end
      if (fill_close) begin
        closed_q[fill_q] <= 1'b1;
        fill_q           <= !fill_q;
        fill_address_q   <= 10'd0;
      end
      if (fill_discard) begin
        frames_q[fill_q] <= 5'd0;
        slots_q[fill_q]  <= 5'd0;
        fill_address_q   <= 10'd0;
        fill_open_q      <= 1'b0;
      end

      // release
      if (block_done) begin
        closed_q[release_q] <= 1'b0;
        frames_q[release_q] <= 5'd0;
        slots_q[release_q]  <= 5'd0;
        release_q           <= !release_q;
      end
    end
  end

  // ==========================================================================
  // Macros
  // ==========================================================================
  // Frame f, word w of a block sits at linear index 48f+w: macro
  // (48f+w)/256, address (48f+w)%256.
  logic        sram_enable     [BLOCKS][MACROS];
  logic        sram_write      [BLOCKS][MACROS];
  logic [7:0]  sram_address    [BLOCKS][MACROS];
  logic [63:0] sram_read_data  [BLOCKS][MACROS];

  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      for (int macro = 0; macro < MACROS; macro++) begin
        sram_write[block][macro]   = fill_word && (fill_q == 1'(block)) && (fill_address_q[9:8] == 2'(macro));
        sram_enable[block][macro]  = sram_write[block][macro] ||
                                     (issue && (release_q == 1'(block)) && (read_address_q[9:8] == 2'(macro)));
        sram_address[block][macro] = sram_write[block][macro] ? fill_address_q[7:0] : read_address_q[7:0];
      end
    end
  end

  cfg_sram_sp_256x64 u_sram_a0 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (sram_enable[0][0]),
    .write      (sram_write[0][0]),
    .address    (sram_address[0][0]),
    .write_data (staged.data),
    .read_data  (sram_read_data[0][0])
  );

  cfg_sram_sp_256x64 u_sram_a1 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (sram_enable[0][1]),
    .write      (sram_write[0][1]),
    .address    (sram_address[0][1]),
    .write_data (staged.data),
    .read_data  (sram_read_data[0][1])
  );

  cfg_sram_sp_256x64 u_sram_a2 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (sram_enable[0][2]),
    .write      (sram_write[0][2]),
    .address    (sram_address[0][2]),
    .write_data (staged.data),
    .read_data  (sram_read_data[0][2])
  );

  cfg_sram_sp_256x64 u_sram_b0 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (sram_enable[1][0]),
    .write      (sram_write[1][0]),
    .address    (sram_address[1][0]),
    .write_data (staged.data),
    .read_data  (sram_read_data[1][0])
  );

  cfg_sram_sp_256x64 u_sram_b1 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (sram_enable[1][1]),
    .write      (sram_write[1][1]),
    .address    (sram_address[1][1]),
    .write_data (staged.data),
    .read_data  (sram_read_data[1][1])
  );

  cfg_sram_sp_256x64 u_sram_b2 (
    .clk         (clk),
    .test_enable (test_enable),
    .enable     (sram_enable[1][2]),
    .write      (sram_write[1][2]),
    .address    (sram_address[1][2]),
    .write_data (staged.data),
    .read_data  (sram_read_data[1][2])
  );

  // ==========================================================================
  // Read pipeline
  // ==========================================================================
  logic        pipe_block_q;
  logic [1:0]  pipe_macro_q;
  logic        pipe_first_q;
  logic [5:0]  pipe_index_q;
  far_t        pipe_far_q;
  logic [7:0]  pipe_mask_address_q;
  logic [63:0] pipe_data;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      pipe_valid_q <= 1'b0;
    end else begin
      pipe_valid_q <= issue;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue) begin
      pipe_mask_q         <= release_mask_q;
      pipe_block_q        <= release_q;
      pipe_macro_q        <= read_address_q[9:8];
      pipe_first_q        <= word_q == 6'd0;
      pipe_index_q        <= word_q;
      pipe_far_q          <= current_far_q;
      pipe_mask_address_q <= mask_address_q;
    end
  end

  always_comb begin
    pipe_data = sram_read_data[pipe_block_q][0];
    if (pipe_macro_q == 2'd1) begin
      pipe_data = sram_read_data[pipe_block_q][1];
    end else if (pipe_macro_q == 2'd2) begin
      pipe_data = sram_read_data[pipe_block_q][2];
    end
  end

  // bus registers
  logic        bus_valid_q;
  logic [2:0]  bus_row_q;
  logic        bus_first_q;
  logic [5:0]  bus_index_q;
  far_t        bus_far_q;
  logic [63:0] bus_data_q;
  logic        bus_load;

  assign bus_load = pipe_valid_q && !pipe_mask_q;

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      bus_valid_q <= 1'b0;
    end else begin
      bus_valid_q <= bus_load;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (bus_load) begin
      bus_row_q   <= far_row_writer(pipe_far_q);
      bus_first_q <= pipe_first_q;
      bus_index_q <= pipe_index_q;
      bus_far_q   <= pipe_far_q;
      bus_data_q  <= pipe_data;
    end
  end

  assign bus_valid = bus_valid_q;
  assign bus_row   = bus_row_q;
  assign bus_first = bus_first_q;
  assign bus_index = bus_index_q;
  assign bus_far   = bus_far_q;
  assign bus_data  = bus_data_q;

  // ==========================================================================
  // Mask write FIFO
  // ==========================================================================
  logic [7:0]  mask_fifo_address [MASK_DEPTH];
  logic [63:0] mask_fifo_data    [MASK_DEPTH];
  logic        mask_write_q;
  logic        mask_read_q;
  logic        mask_push;
  logic        mask_pop;

  assign mask_push = pipe_valid_q && pipe_mask_q;
  assign mask_pop  = mask_write_valid && mask_write_ready;

  always_ff @(posedge gated_clk) begin
    if (mask_push) begin
      mask_fifo_address[mask_write_q] <= pipe_mask_address_q;
      mask_fifo_data[mask_write_q]    <= pipe_data;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mask_write_q <= 1'b0;
      mask_read_q  <= 1'b0;
      mask_count_q <= 3'd0;
    end else begin
      mask_write_q <= mask_write_q ^ mask_push;
      mask_read_q  <= mask_read_q ^ mask_pop;
      mask_count_q <= mask_count_q + {2'd0, mask_push} - {2'd0, mask_pop};
    end
  end

  assign mask_write_valid   = mask_count_q != 3'd0;
  assign mask_write_address = mask_fifo_address[mask_read_q];
  assign mask_write_data    = mask_fifo_data[mask_read_q];

  // ==========================================================================
  // Empty
  // ==========================================================================
  assign staging_empty = (closed_q == '0) && (frames_q[fill_q] == 5'd0) && !fill_open_q &&
                         (release_state_q == REL_IDLE) && !pipe_valid_q && !bus_valid_q &&
                         (mask_count_q == 3'd0);

  // ==========================================================================
  // Clock gate
  // ==========================================================================
  assign clock_gate_enable = rst | staged_valid | !staging_empty;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

endmodule
