// ============================================================================
// fourstate_tb.sv
// Control outputs and gated clocks known after reset
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

  localparam int ROWS          = 8;
  localparam int ENTRIES       = 8;
  localparam int ENGINES       = cfg_pkg::CIPHER_ENGINES;
  localparam int UNIT_GATES    = ROWS + ENGINES + 1;
  localparam int BANK_GATES    = 21;
  localparam int MACRO_GATES   = 7;
  localparam int ENTRY_GATES   = ROWS * ENTRIES;
  localparam int BANK_BASE     = UNIT_GATES;
  localparam int MACRO_BASE    = BANK_BASE + BANK_GATES;
  localparam int ENTRY_BASE    = MACRO_BASE + MACRO_GATES;
  localparam int GATES         = ENTRY_BASE + ENTRY_GATES;
  localparam int OUTPUTS       = 9 + 7 * ROWS;
  localparam int RESET_CYCLES  = 20;
  localparam int CHECK_CYCLES  = 400;

  logic        cfg_clk;
  logic        scan_clk;
  logic        rst_n;
  logic        pkt_valid;
  logic [31:0] pkt_data;
  logic        pkt_ready;
  logic        key_valid;
  logic [2:0]  key_index;
  logic [31:0] key_data;
  logic        key_ready;
  logic        sts_busy;
  logic        sts_verify_error;
  logic        sts_crc_error;
  logic        sts_auth_error;
  logic        sts_event_valid;
  logic [3:0]  sts_event_code;
  logic [23:0] sts_event_far;
  logic [ROWS-1:0] wr_valid;
  logic [ROWS-1:0] wr_first;
  logic [ROWS-1:0] wr_keepdyn;
  logic [ROWS-1:0] rb_req;
  logic [17:0] wr_address [ROWS];
  logic [63:0] wr_data    [ROWS];
  logic [17:0] rb_address [ROWS];
  logic [15:0] scan_out;

  // --------------------------------------------------------------------------
  // Engine with idle rows
  // --------------------------------------------------------------------------
  squall_cfg dut (
    .cfg_clk          (cfg_clk),
    .scan_clk         (scan_clk),
    .rst_n            (rst_n),
    .pkt_valid        (pkt_valid),
    .pkt_data         (pkt_data),
    .pkt_ready        (pkt_ready),
    .key_valid        (key_valid),
    .key_index        (key_index),
    .key_data         (key_data),
    .key_ready        (key_ready),
    .sts_busy         (sts_busy),
    .sts_verify_error (sts_verify_error),
    .sts_crc_error    (sts_crc_error),
    .sts_auth_error   (sts_auth_error),
    .sts_event_valid  (sts_event_valid),
    .sts_event_code   (sts_event_code),
    .sts_event_far    (sts_event_far),
    .row0_wr_valid (wr_valid[0]), .row0_wr_first (wr_first[0]), .row0_wr_keepdyn (wr_keepdyn[0]),
    .row0_addr (wr_address[0]), .row0_wr_data (wr_data[0]), .row0_rb_req (rb_req[0]), .row0_rb_addr (rb_address[0]),
    .row0_rb_valid (1'b0), .row0_rb_data (64'd0),
    .row1_wr_valid (wr_valid[1]), .row1_wr_first (wr_first[1]), .row1_wr_keepdyn (wr_keepdyn[1]),
    .row1_addr (wr_address[1]), .row1_wr_data (wr_data[1]), .row1_rb_req (rb_req[1]), .row1_rb_addr (rb_address[1]),
    .row1_rb_valid (1'b0), .row1_rb_data (64'd0),
    .row2_wr_valid (wr_valid[2]), .row2_wr_first (wr_first[2]), .row2_wr_keepdyn (wr_keepdyn[2]),
    .row2_addr (wr_address[2]), .row2_wr_data (wr_data[2]), .row2_rb_req (rb_req[2]), .row2_rb_addr (rb_address[2]),
    .row2_rb_valid (1'b0), .row2_rb_data (64'd0),
    .row3_wr_valid (wr_valid[3]), .row3_wr_first (wr_first[3]), .row3_wr_keepdyn (wr_keepdyn[3]),
    .row3_addr (wr_address[3]), .row3_wr_data (wr_data[3]), .row3_rb_req (rb_req[3]), .row3_rb_addr (rb_address[3]),
    .row3_rb_valid (1'b0), .row3_rb_data (64'd0),
    .row4_wr_valid (wr_valid[4]), .row4_wr_first (wr_first[4]), .row4_wr_keepdyn (wr_keepdyn[4]),
    .row4_addr (wr_address[4]), .row4_wr_data (wr_data[4]), .row4_rb_req (rb_req[4]), .row4_rb_addr (rb_address[4]),
    .row4_rb_valid (1'b0), .row4_rb_data (64'd0),
    .row5_wr_valid (wr_valid[5]), .row5_wr_first (wr_first[5]), .row5_wr_keepdyn (wr_keepdyn[5]),
    .row5_addr (wr_address[5]), .row5_wr_data (wr_data[5]), .row5_rb_req (rb_req[5]), .row5_rb_addr (rb_address[5]),
    .row5_rb_valid (1'b0), .row5_rb_data (64'd0),
    .row6_wr_valid (wr_valid[6]), .row6_wr_first (wr_first[6]), .row6_wr_keepdyn (wr_keepdyn[6]),
    .row6_addr (wr_address[6]), .row6_wr_data (wr_data[6]), .row6_rb_req (rb_req[6]), .row6_rb_addr (rb_address[6]),
    .row6_rb_valid (1'b0), .row6_rb_data (64'd0),
    .row7_wr_valid (wr_valid[7]), .row7_wr_first (wr_first[7]), .row7_wr_keepdyn (wr_keepdyn[7]),
    .row7_addr (wr_address[7]), .row7_wr_data (wr_data[7]), .row7_rb_req (rb_req[7]), .row7_rb_addr (rb_address[7]),
    .row7_rb_valid (1'b0), .row7_rb_data (64'd0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  initial begin
    cfg_clk = 1'b0;
    forever #0.5 cfg_clk = ~cfg_clk;
  end

  // --------------------------------------------------------------------------
  // Gated clocks
  // --------------------------------------------------------------------------
  // Icarus takes a 0 to X step as a rising edge, so a gate whose enable
  // misses the reset still resets its unit here, and the outputs alone would
  // not show it. A gated clock that turns X once it is watched is a fault.
  // Every gate of the RTL has a slot below, and the run script passes the
  // number of kit ICGs that Icarus elaborated, which must equal GATES.
  logic [GATES-1:0] gate_clocks;
  string            gate_names  [GATES];
  bit               gate_reset  [GATES];
  int               gate_misses [GATES];
  logic             reset_armed;
  logic             data_armed;

  `define WATCH(INDEX, NAME, GATE, RESET) \
    assign gate_clocks[INDEX] = GATE.gated_clk; \
    initial begin \
      gate_names[INDEX] = NAME; \
      gate_reset[INDEX] = RESET; \
    end

  // row writers, cipher engines, GHASH
  `WATCH(0, "u_row_writer_0.u_clock_gate", dut.u_row_writer_0.u_clock_gate, 1)
  `WATCH(1, "u_row_writer_1.u_clock_gate", dut.u_row_writer_1.u_clock_gate, 1)
  `WATCH(2, "u_row_writer_2.u_clock_gate", dut.u_row_writer_2.u_clock_gate, 1)
  `WATCH(3, "u_row_writer_3.u_clock_gate", dut.u_row_writer_3.u_clock_gate, 1)
  `WATCH(4, "u_row_writer_4.u_clock_gate", dut.u_row_writer_4.u_clock_gate, 1)
  `WATCH(5, "u_row_writer_5.u_clock_gate", dut.u_row_writer_5.u_clock_gate, 1)
  `WATCH(6, "u_row_writer_6.u_clock_gate", dut.u_row_writer_6.u_clock_gate, 1)
  `WATCH(7, "u_row_writer_7.u_clock_gate", dut.u_row_writer_7.u_clock_gate, 1)
  `WATCH(ROWS + ENGINES, "u_ghash.clock_gate", dut.u_ghash.clock_gate, 1)

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    `WATCH(ROWS + engine, $sformatf("u_keystream.engine[%0d].cipher.clock_gate", engine),
           dut.u_keystream.engine[engine].cipher.clock_gate, 1)
  end

  // bank gates of release 1.2
  `WATCH(BANK_BASE + 0,  "u_pkt_proc.u_clock_gate",    dut.u_pkt_proc.u_clock_gate,    1)
  `WATCH(BANK_BASE + 1,  "u_keystream.u_key_gate",     dut.u_keystream.u_key_gate,     1)
  `WATCH(BANK_BASE + 2,  "u_keystream.u_slot_gate[0]", dut.u_keystream.u_slot_gate[0], 0)
  `WATCH(BANK_BASE + 3,  "u_keystream.u_slot_gate[1]", dut.u_keystream.u_slot_gate[1], 0)
  `WATCH(BANK_BASE + 4,  "u_keystream.u_tag_gate",     dut.u_keystream.u_tag_gate,     0)
  `WATCH(BANK_BASE + 5,  "u_keystream.u_iv_gate",      dut.u_keystream.u_iv_gate,      1)
  `WATCH(BANK_BASE + 6,  "u_keystream.u_clock_gate",   dut.u_keystream.u_clock_gate,   1)
  `WATCH(BANK_BASE + 7,  "u_decomp.u_clock_gate",      dut.u_decomp.u_clock_gate,      1)
  `WATCH(BANK_BASE + 8,  "u_encoder.u_input_gate[0]",  dut.u_encoder.u_input_gate[0],  0)
  `WATCH(BANK_BASE + 9,  "u_encoder.u_input_gate[1]",  dut.u_encoder.u_input_gate[1],  0)
  `WATCH(BANK_BASE + 10, "u_encoder.u_output_gate[0]", dut.u_encoder.u_output_gate[0], 0)
  `WATCH(BANK_BASE + 11, "u_encoder.u_output_gate[1]", dut.u_encoder.u_output_gate[1], 0)
  `WATCH(BANK_BASE + 12, "u_encoder.u_output_gate[2]", dut.u_encoder.u_output_gate[2], 0)
  `WATCH(BANK_BASE + 13, "u_encoder.u_output_gate[3]", dut.u_encoder.u_output_gate[3], 0)
  `WATCH(BANK_BASE + 14, "u_encoder.u_clock_gate",     dut.u_encoder.u_clock_gate,     1)
  `WATCH(BANK_BASE + 15, "u_staging.u_desc_gate[0]",   dut.u_staging.u_desc_gate[0],   0)
  `WATCH(BANK_BASE + 16, "u_staging.u_desc_gate[1]",   dut.u_staging.u_desc_gate[1],   0)
  `WATCH(BANK_BASE + 17, "u_staging.u_clock_gate",     dut.u_staging.u_clock_gate,     1)
  `WATCH(BANK_BASE + 18, "u_mask_store.u_data_gate",   dut.u_mask_store.u_data_gate,   0)
  `WATCH(BANK_BASE + 19, "u_mask_store.u_clock_gate",  dut.u_mask_store.u_clock_gate,  1)
  `WATCH(BANK_BASE + 20, "u_scrubber.u_clock_gate",    dut.u_scrubber.u_clock_gate,    1)

  // staging and mask macro gates
  `WATCH(MACRO_BASE + 0, "u_staging.u_sram_a0.u_clock_gate", dut.u_staging.u_sram_a0.u_clock_gate, 0)
  `WATCH(MACRO_BASE + 1, "u_staging.u_sram_a1.u_clock_gate", dut.u_staging.u_sram_a1.u_clock_gate, 0)
  `WATCH(MACRO_BASE + 2, "u_staging.u_sram_a2.u_clock_gate", dut.u_staging.u_sram_a2.u_clock_gate, 0)
  `WATCH(MACRO_BASE + 3, "u_staging.u_sram_b0.u_clock_gate", dut.u_staging.u_sram_b0.u_clock_gate, 0)
  `WATCH(MACRO_BASE + 4, "u_staging.u_sram_b1.u_clock_gate", dut.u_staging.u_sram_b1.u_clock_gate, 0)
  `WATCH(MACRO_BASE + 5, "u_staging.u_sram_b2.u_clock_gate", dut.u_staging.u_sram_b2.u_clock_gate, 0)
  `WATCH(MACRO_BASE + 6, "u_mask_store.u_sram.u_clock_gate", dut.u_mask_store.u_sram.u_clock_gate, 0)

  // mask FIFO entry gates
  `define WATCH_ENTRIES(ROW) \
    for (genvar entry = 0; entry < ENTRIES; entry++) begin : gen_row_``ROW``_entry \
      `WATCH(ENTRY_BASE + ROW * ENTRIES + entry, \
             $sformatf("u_row_writer_%0d.gen_mask_entry[%0d].u_entry_gate", ROW, entry), \
             dut.u_row_writer_``ROW``.gen_mask_entry[entry].u_entry_gate, 0) \
    end

  `WATCH_ENTRIES(0)
  `WATCH_ENTRIES(1)
  `WATCH_ENTRIES(2)
  `WATCH_ENTRIES(3)
  `WATCH_ENTRIES(4)
  `WATCH_ENTRIES(5)
  `WATCH_ENTRIES(6)
  `WATCH_ENTRIES(7)

  always @(gate_clocks) begin
    for (int gate = 0; gate < GATES; gate++) begin
      if ((gate_reset[gate] ? reset_armed : data_armed) && $isunknown(gate_clocks[gate])) begin
        gate_misses[gate]++;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------
  // Buses are checked only in the cycles in which their valid or request is
  // 1, since the interface gives them no meaning otherwise.
  string names  [OUTPUTS];
  int    misses [OUTPUTS];
  int    slot;
  int    bad_cycles;
  logic  cycle_bad;

  task automatic note(input string name, input logic unknown);
    names[slot] = name;
    if (unknown) begin
      misses[slot]++;
      cycle_bad = 1'b1;
    end
    slot++;
  endtask

  task automatic sample_outputs();
    slot      = 0;
    cycle_bad = 1'b0;
    note("pkt_ready",        $isunknown(pkt_ready));
    note("key_ready",        $isunknown(key_ready));
    note("sts_busy",         $isunknown(sts_busy));
    note("sts_verify_error", $isunknown(sts_verify_error));
    note("sts_crc_error",    $isunknown(sts_crc_error));
    note("sts_auth_error",   $isunknown(sts_auth_error));
    note("sts_event_valid",  $isunknown(sts_event_valid));
    note("sts_event_code",   (sts_event_valid === 1'b1) && $isunknown(sts_event_code));
    note("sts_event_far",    (sts_event_valid === 1'b1) && $isunknown(sts_event_far));

    for (int row = 0; row < ROWS; row++) begin
      note($sformatf("row%0d_wr_valid", row),   $isunknown(wr_valid[row]));
      note($sformatf("row%0d_wr_first", row),   $isunknown(wr_first[row]));
      note($sformatf("row%0d_wr_keepdyn", row), $isunknown(wr_keepdyn[row]));
      note($sformatf("row%0d_rb_req", row),     $isunknown(rb_req[row]));
      note($sformatf("row%0d_addr", row),       (wr_valid[row] === 1'b1) && $isunknown(wr_address[row]));
      note($sformatf("row%0d_wr_data", row),    (wr_valid[row] === 1'b1) && $isunknown(wr_data[row]));
      note($sformatf("row%0d_rb_addr", row),    (rb_req[row] === 1'b1) && $isunknown(rb_address[row]));
    end

    if (cycle_bad) begin
      bad_cycles++;
    end
  endtask

  // --------------------------------------------------------------------------
  // Reset and checks
  // --------------------------------------------------------------------------
  // Every flop starts unknown. rst_n is driven at falling edges, so E1 is
  // the first rising edge and F1 the first after the release. Outputs are
  // checked from E4 through the reset and for CHECK_CYCLES cycles after F4.
  // +skip_reset leaves rst_n high from the start, so the check must fail.
  int   faults;
  int   design_gates;
  int   unnamed_slots;
  logic left_reset;

  initial begin
    scan_clk    = 1'b0;
    pkt_valid   = 1'b0;
    pkt_data    = 32'd0;
    key_valid   = 1'b0;
    key_index   = 3'd0;
    key_data    = 32'd0;
    reset_armed = 1'b0;
    data_armed  = 1'b0;
    bad_cycles  = 0;
    left_reset  = 1'b0;
    rst_n       = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;

    if (!$value$plusargs("design_gates=%d", design_gates)) begin
      design_gates = -1;
    end

    // Gates with the reset in their enable are watched from the cycle before
    // E4, so that E4 itself must be a clean edge. The other enables come from
    // registers that reset at E4, so those gates are watched from the cycle
    // after E4.
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    reset_armed = 1'b1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    data_armed = 1'b1;

    // reset window
    sample_outputs();
    repeat (RESET_CYCLES - 4) begin
      @(negedge cfg_clk);
      sample_outputs();
    end
    rst_n = 1'b1;
    repeat (3) begin
      @(negedge cfg_clk);
      sample_outputs();
    end

    // from F4 on
    repeat (CHECK_CYCLES) begin
      @(negedge cfg_clk);
      sample_outputs();
      if (pkt_ready === 1'b1) begin
        left_reset = 1'b1;
      end
    end

    // report
    faults        = bad_cycles;
    unnamed_slots = 0;
    for (int gate = 0; gate < GATES; gate++) begin
      faults        += gate_misses[gate];
      unnamed_slots += (gate_names[gate] == "");
    end

    if ((faults == 0) && left_reset && (design_gates == GATES) && (unnamed_slots == 0)) begin
      $display("FOURSTATE PASS: control outputs and %0d gated clocks known from E4 to %0d cycles after F4",
               GATES, CHECK_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output, %0d unknown gated clock edges",
               bad_cycles, faults - bad_cycles);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (misses[index] != 0) begin
          $display("  %-24s cycles unknown: %0d", names[index], misses[index]);
        end
      end
      for (int gate = 0; gate < GATES; gate++) begin
        string name;
        name = gate_names[gate];
        if (name == "") begin
          name = $sformatf("gate slot %0d", gate);
        end
        if (gate_misses[gate] != 0) begin
          $display("  %-48s edges unknown: %0d", name, gate_misses[gate]);
        end
      end
      if (design_gates < 0) begin
        $display("  no +design_gates count was given");
      end else if (design_gates != GATES) begin
        $display("  %0d clock gates in the design, %0d watched", design_gates, GATES);
      end
      if (unnamed_slots != 0) begin
        $display("  %0d of %0d gate slots have no gate", unnamed_slots, GATES);
      end
      if (!left_reset) begin
        $display("  pkt_ready never rose after F4");
      end
    end
    $finish;
  end

endmodule
