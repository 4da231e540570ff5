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
  localparam int ENTRY_GATES   = ROWS * ENTRIES;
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
  // not show it. A gated clock that turns X from E4 on is therefore a fault.
  logic [UNIT_GATES-1:0]  unit_clocks;
  logic [ENTRY_GATES-1:0] entry_clocks;
  string                  unit_names  [UNIT_GATES];
  int                     unit_misses [UNIT_GATES];
  int                     entry_misses [ENTRY_GATES];
  logic                   unit_armed;
  logic                   entry_armed;

  assign unit_clocks[0] = dut.u_row_writer_0.gated_clk;
  assign unit_clocks[1] = dut.u_row_writer_1.gated_clk;
  assign unit_clocks[2] = dut.u_row_writer_2.gated_clk;
  assign unit_clocks[3] = dut.u_row_writer_3.gated_clk;
  assign unit_clocks[4] = dut.u_row_writer_4.gated_clk;
  assign unit_clocks[5] = dut.u_row_writer_5.gated_clk;
  assign unit_clocks[6] = dut.u_row_writer_6.gated_clk;
  assign unit_clocks[7] = dut.u_row_writer_7.gated_clk;
  assign unit_clocks[ROWS + ENGINES] = dut.u_ghash.gated_clk;

  for (genvar engine = 0; engine < ENGINES; engine++) begin : gen_engine
    assign unit_clocks[ROWS + engine] = dut.u_keystream.engine[engine].cipher.gated_clk;
  end

  assign entry_clocks[0 * ENTRIES +: ENTRIES] = dut.u_row_writer_0.mask_entry_clk;
  assign entry_clocks[1 * ENTRIES +: ENTRIES] = dut.u_row_writer_1.mask_entry_clk;
  assign entry_clocks[2 * ENTRIES +: ENTRIES] = dut.u_row_writer_2.mask_entry_clk;
  assign entry_clocks[3 * ENTRIES +: ENTRIES] = dut.u_row_writer_3.mask_entry_clk;
  assign entry_clocks[4 * ENTRIES +: ENTRIES] = dut.u_row_writer_4.mask_entry_clk;
  assign entry_clocks[5 * ENTRIES +: ENTRIES] = dut.u_row_writer_5.mask_entry_clk;
  assign entry_clocks[6 * ENTRIES +: ENTRIES] = dut.u_row_writer_6.mask_entry_clk;
  assign entry_clocks[7 * ENTRIES +: ENTRIES] = dut.u_row_writer_7.mask_entry_clk;

  initial begin
    for (int row = 0; row < ROWS; row++) begin
      unit_names[row] = $sformatf("u_row_writer_%0d gate", row);
    end
    for (int engine = 0; engine < ENGINES; engine++) begin
      unit_names[ROWS + engine] = $sformatf("cipher engine %0d gate", engine);
    end
    unit_names[ROWS + ENGINES] = "u_ghash gate";
  end

  always @(unit_clocks) begin
    for (int gate = 0; gate < UNIT_GATES; gate++) begin
      if (unit_armed && $isunknown(unit_clocks[gate])) begin
        unit_misses[gate]++;
      end
    end
  end

  always @(entry_clocks) begin
    for (int gate = 0; gate < ENTRY_GATES; gate++) begin
      if (entry_armed && $isunknown(entry_clocks[gate])) begin
        entry_misses[gate]++;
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
  logic left_reset;

  initial begin
    scan_clk    = 1'b0;
    pkt_valid   = 1'b0;
    pkt_data    = 32'd0;
    key_valid   = 1'b0;
    key_index   = 3'd0;
    key_data    = 32'd0;
    unit_armed  = 1'b0;
    entry_armed = 1'b0;
    bad_cycles  = 0;
    left_reset  = 1'b0;
    rst_n       = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;

    // Unit gates are watched from the cycle before E4, so that E4 itself
    // must be a clean edge. Mask entry enables carry no reset, so their
    // gates are watched from the cycle after E4.
    repeat (3) @(posedge cfg_clk);
    @(negedge cfg_clk);
    unit_armed = 1'b1;
    @(posedge cfg_clk);
    @(negedge cfg_clk);
    entry_armed = 1'b1;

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
    faults = bad_cycles;
    for (int gate = 0; gate < UNIT_GATES; gate++) begin
      faults += unit_misses[gate];
    end
    for (int gate = 0; gate < ENTRY_GATES; gate++) begin
      faults += entry_misses[gate];
    end

    if ((faults == 0) && left_reset) begin
      $display("FOURSTATE PASS: control outputs and gated clocks known from E4 to %0d cycles after F4",
               CHECK_CYCLES);
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output, %0d unknown gated clock edges",
               bad_cycles, faults - bad_cycles);
      for (int index = 0; index < OUTPUTS; index++) begin
        if (misses[index] != 0) begin
          $display("  %-24s cycles unknown: %0d", names[index], misses[index]);
        end
      end
      for (int gate = 0; gate < UNIT_GATES; gate++) begin
        if (unit_misses[gate] != 0) begin
          $display("  %-24s edges unknown: %0d", unit_names[gate], unit_misses[gate]);
        end
      end
      for (int row = 0; row < ROWS; row++) begin
        int gates;
        int edges;
        gates = 0;
        edges = 0;
        for (int entry = 0; entry < ENTRIES; entry++) begin
          gates += (entry_misses[row * ENTRIES + entry] != 0);
          edges += entry_misses[row * ENTRIES + entry];
        end
        if (gates != 0) begin
          $display("  u_row_writer_%0d mask entry gates, %0d of %0d, edges unknown: %0d",
                   row, gates, ENTRIES, edges);
        end
      end
      if (!left_reset) begin
        $display("  pkt_ready never rose after F4");
      end
    end
    $finish;
  end

endmodule
