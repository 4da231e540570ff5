// ============================================================================
// cfg_mask_store.sv
// Readback mask macro with verify prefetch and port arbitration
// ============================================================================

module cfg_mask_store
  import cfg_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  // verify grant
  input  logic [ROWS-1:0]     verify_request,
  input  logic [ROWS*3-1:0]   verify_class,
  output logic [ROWS-1:0]     verify_grant,

  // mask bus to the row writers
  output logic                mask_bus_valid,
  output logic [2:0]          mask_bus_row,
  output logic [63:0]         mask_bus_data,
  input  logic [ROWS-1:0]     mask_credit,

  // mask load from staging
  input  logic                mask_write_valid,
  output logic                mask_write_ready,
  input  logic [7:0]          mask_write_address,
  input  logic [63:0]         mask_write_data,

  // encoder and scrubber reads
  input  logic                encoder_request,
  input  logic [7:0]          encoder_address,
  output logic                encoder_grant,
  output logic [63:0]         read_data,
  input  logic                scrub_request,
  input  logic [7:0]          scrub_address,
  output logic                scrub_grant,

  output logic [CLASSES-1:0]  mask_loaded
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------
  localparam int         CREDITS   = 8;
  localparam logic [5:0] LAST_WORD = 6'(FRAME_WORDS - 1);

  // --------------------------------------------------------------------------
  // Declarations
  // --------------------------------------------------------------------------
  logic                gated_clk;
  logic                clock_gate_enable;
  logic                data_clk;
  logic                data_gate_enable;

  logic                granted;
  logic [2:0]          grant_row;
  logic [ROWS-1:0]     grant_q;
  logic [2:0]          last_row;
  logic [7:0]          prefetch_address;
  logic [5:0]          words_left;
  logic [3:0]          credits;
  logic                prefetch;
  logic                filling;
  logic                prefetch_read;
  logic                credit_in;
  logic                release_grant;

  logic [ROWS-1:0]     rotated;
  logic [2:0]          rotated_pick;
  logic                any_request;
  logic [2:0]          winner;
  logic [2:0]          winner_class;

  logic                mask_write;
  logic                encoder_read;
  logic                scrub_read;
  logic                sram_enable;
  logic                sram_write;
  logic [7:0]          sram_address;
  logic [63:0]         sram_read_data;

  logic                read_issued;
  logic                prefetch_issued;
  logic [2:0]          prefetch_row;
  logic                mask_bus_valid_q;
  logic [2:0]          mask_bus_row_q;
  logic [63:0]         read_data_q;
  logic [CLASSES-1:0]  mask_loaded_q;

  // --------------------------------------------------------------------------
  // Verify grant
  // --------------------------------------------------------------------------
  // Round robin: requests are rotated so that the row after the last one
  // granted is tried first.
  always_comb begin
    rotated = '0;
    for (int offset = 0; offset < ROWS; offset++) begin
      for (int row = 0; row < ROWS; row++) begin
        if (3'(row) == last_row + 3'd1 + 3'(offset)) begin
          rotated[offset] = verify_request[row];
        end
      end
    end

    rotated_pick = '0;
    for (int offset = ROWS - 1; offset >= 0; offset--) begin
      if (rotated[offset]) begin
        rotated_pick = 3'(offset);
      end
    end
  end

  assign any_request   = |verify_request;
  assign winner        = last_row + 3'd1 + rotated_pick;

  always_comb begin
    winner_class = '0;
    for (int row = 0; row < ROWS; row++) begin
      if (winner == 3'(row)) begin
        winner_class = verify_class[row*3 +: 3];
      end
    end
  end

  assign release_grant = granted & ~verify_request[grant_row];
  assign credit_in     = granted & mask_credit[grant_row];

  always_ff @(posedge gated_clk) begin
    if (rst) begin
      granted  <= 1'b0;
      grant_q  <= '0;
      last_row <= 3'(ROWS - 1);
    end else if (!granted) begin
      if (any_request) begin
        granted  <= 1'b1;
        grant_q  <= ROWS'(1) << winner;
        last_row <= winner;
      end
    end else if (release_grant) begin
      granted <= 1'b0;
      grant_q <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Prefetch
  // --------------------------------------------------------------------------
  // Each grant starts with one credit per FIFO entry of the row and sends
  // exactly one frame of mask words. The row asks for its readback only once
  // its FIFO is full, so the first CREDITS words of a grant fill an idle FIFO
  // and can wait for the encoder; every later word refills a FIFO that a
  // readback word a cycle drains, and goes first.
  assign prefetch      = granted & (words_left != '0) & (credits != '0);
  assign filling       = words_left > 6'(FRAME_WORDS - CREDITS);
  assign prefetch_read = prefetch & ~(filling & encoder_request & ~mask_write_valid);

  always_ff @(posedge gated_clk) begin
    if (!granted & any_request) begin
      grant_row        <= winner;
      prefetch_address <= mask_base(winner_class);
      words_left       <= 6'(FRAME_WORDS);
      credits          <= 4'(CREDITS);
    end else begin
      if (prefetch_read) begin
        prefetch_address <= prefetch_address + 1'b1;
        words_left       <= words_left - 1'b1;
      end

      credits <= credits - 4'(prefetch_read) + 4'(credit_in);
    end
  end

  // --------------------------------------------------------------------------
  // Port priority
  // --------------------------------------------------------------------------
  // A mask write never passes a prefetch read. The encoder passes a filling
  // prefetch read, which then waits for a cycle without an encoder request.
  assign mask_write   = mask_write_valid & ~prefetch;
  assign encoder_read = encoder_request & ~prefetch_read & ~mask_write_valid;
  assign scrub_read   = scrub_request & ~prefetch & ~mask_write_valid & ~encoder_request;

  assign sram_enable = prefetch_read | mask_write | encoder_read | scrub_read;
  assign sram_write  = mask_write;

  always_comb begin
    if (prefetch_read) begin
      sram_address = prefetch_address;
    end else if (mask_write_valid) begin
      sram_address = mask_write_address;
    end else if (encoder_request) begin
      sram_address = encoder_address;
    end else begin
      sram_address = scrub_address;
    end
  end

  cfg_sram_sp_256x64 u_sram (
    .clk         (clk),
    .test_enable (test_enable),
    .enable      (sram_enable),
    .write       (sram_write),
    .address     (sram_address),
    .write_data  (mask_write_data),
    .read_data   (sram_read_data)
  );

  // --------------------------------------------------------------------------
  // Read data
  // --------------------------------------------------------------------------
  // One data register serves the mask bus, the encoder and the scrubber,
  // two cycles after the read is granted.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      read_issued      <= 1'b0;
      prefetch_issued  <= 1'b0;
      mask_bus_valid_q <= 1'b0;
    end else begin
      read_issued      <= sram_enable & ~sram_write;
      prefetch_issued  <= prefetch_read;
      mask_bus_valid_q <= prefetch_issued;
    end
  end

  always_ff @(posedge gated_clk) begin
    prefetch_row   <= grant_row;
    mask_bus_row_q <= prefetch_row;
  end

  // The data register loads at every edge that its gate passes.
  assign data_gate_enable = read_issued;

  cfg_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data_q <= sram_read_data;
  end

  // --------------------------------------------------------------------------
  // Loaded classes
  // --------------------------------------------------------------------------
  // A class counts as loaded once its last mask word is written.
  always_ff @(posedge gated_clk) begin
    if (rst) begin
      mask_loaded_q <= '0;
    end else if (mask_write) begin
      for (int class_index = 0; class_index < CLASSES; class_index++) begin
        if (mask_write_address == 8'(class_index * FRAME_WORDS + int'(LAST_WORD))) begin
          mask_loaded_q[class_index] <= 1'b1;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  assign clock_gate_enable = rst | sram_enable | (|verify_request) | granted | read_issued | prefetch_issued
                           | mask_bus_valid_q;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  assign verify_grant     = grant_q;
  assign mask_bus_valid   = mask_bus_valid_q;
  assign mask_bus_row     = mask_bus_row_q;
  assign mask_bus_data    = read_data_q;
  assign read_data        = read_data_q;
  assign mask_write_ready = ~prefetch;
  assign encoder_grant    = encoder_read;
  assign scrub_grant      = scrub_read;
  assign mask_loaded      = mask_loaded_q;

endmodule
