// ============================================================================
// busy_trace.sv
// Busy flag trace around the locked testbench
// ============================================================================

module busy_trace;

  localparam int SHORT_LOW = 8;

  squall_cfg_tb bench ();

  // ==========================================================================
  // Probes
  // ==========================================================================
  logic       busy;
  logic       synced;
  logic       parser_idle;
  logic       lone;
  logic       partial;
  logic       encoder_idle;
  logic       staging_empty;
  logic       rows_idle;
  logic       scrub_enabled;
  logic       scrub_idle;
  logic       scrub_read;
  logic [3:0] scrub_state;

  assign busy          = bench.sts_busy;
  assign synced        = bench.dut.u_pkt_proc.state_q != 3'd0;
  assign parser_idle   = bench.dut.parser_idle;
  assign lone          = bench.dut.u_decomp.half_q && (bench.dut.u_decomp.index_q == 6'd0);
  assign partial       = bench.dut.u_decomp.half_q || (bench.dut.u_decomp.index_q != 6'd0);
  assign encoder_idle  = bench.dut.encoder_idle;
  assign staging_empty = bench.dut.staging_empty;
  assign rows_idle     = &bench.dut.row_idle;
  assign scrub_enabled = bench.dut.u_scrubber.enabled_q;
  assign scrub_idle    = bench.dut.u_scrubber.scrubber_idle;
  assign scrub_read    = bench.dut.u_scrubber.scrub_valid_q && !bench.dut.u_scrubber.scrub_op_q;
  assign scrub_state   = 4'(bench.dut.u_scrubber.state);

  // ==========================================================================
  // Counters
  // ==========================================================================
  int     scrub_reads      = 0;
  int     pin_reads        = 0;
  int     pin_reads_busy   = 0;
  int     scrub_reads_busy = 0;
  int     lone_low         = 0;
  int     partial_low      = 0;
  int     scrub_busy_only  = 0;
  int     short_lows       = 0;
  longint low_since        = 0;
  logic   busy_before      = 1'b1;
  string  probes_before    = "";

  function automatic string probes();
    return $sformatf("busy %0b synced %0b parser_idle %0b lone %0b partial %0b encoder_idle %0b staging_empty %0b rows_idle %0b scrub_enabled %0b scrub_state %0d",
                     busy, synced, parser_idle, lone, partial, encoder_idle, staging_empty, rows_idle,
                     scrub_enabled, scrub_state);
  endfunction

  always @(negedge bench.cfg_clk) begin
    string now_probes;

    if (bench.armed && !bench.entered && bench.rst_n) begin
      if (scrub_read) begin
        scrub_reads++;
        $display("TRACE %0d scrub readback %h, %s", bench.now, bench.dut.u_scrubber.scrub_address_q, probes());
        if (busy) begin
          scrub_reads_busy++;
          $display("REVIEW scrub readback issued while sts_busy is 1 at cycle %0d", bench.now);
        end
      end
      // A scrub request reaches the pins a few cycles after the command.
      if (scrub_state == 4'd3 && bench.row_rb_req[bench.dut.u_scrubber.scrub_row_q]) begin
        pin_reads++;
        if (busy) begin
          pin_reads_busy++;
          $display("REVIEW scrub readback request at row %0d pins while sts_busy is 1 at cycle %0d",
                   bench.dut.u_scrubber.scrub_row_q, bench.now);
        end
      end
      if (!busy && partial) begin
        if (lone) begin
          lone_low++;
        end else begin
          partial_low++;
        end
      end
      if (busy && !scrub_idle && parser_idle && staging_empty && rows_idle) begin
        scrub_busy_only++;
      end
      if (!busy && busy_before) begin
        low_since = bench.now;
      end
      if (busy && !busy_before && bench.now - low_since <= SHORT_LOW) begin
        short_lows++;
        $display("REVIEW sts_busy low for %0d cycles only, from cycle %0d", bench.now - low_since, low_since);
      end
      busy_before = busy;
    end

    if (bench.pkt_valid && bench.pkt_ready && bench.pkt_data == 32'hAA995566) begin
      $display("TRACE %0d sync word at the pins, taken at the next edge, %s", bench.now, probes());
    end

    // Scrub states change every few cycles, so only their entry into a
    // readback is logged, above.
    now_probes = $sformatf("busy %0b synced %0b parser_idle %0b lone %0b partial %0b encoder_idle %0b staging_empty %0b rows_idle %0b scrub_enabled %0b",
                           busy, synced, parser_idle, lone, partial, encoder_idle, staging_empty, rows_idle,
                           scrub_enabled);
    if (now_probes != probes_before) begin
      $display("TRACE %0d %s", bench.now, now_probes);
      probes_before = now_probes;
    end
  end

  final begin
    $display("REVIEW scrub readbacks %0d, issued while sts_busy is 1 %0d", scrub_reads, scrub_reads_busy);
    $display("REVIEW scrub readback requests at the pins %0d, while sts_busy is 1 %0d", pin_reads, pin_reads_busy);
    $display("REVIEW cycles with sts_busy 0 and a lone first word %0d, with any other partial frame %0d", lone_low,
             partial_low);
    $display("REVIEW cycles with sts_busy 1, the scrubber working and the parser, staging and rows idle %0d",
             scrub_busy_only);
    $display("REVIEW sts_busy low runs of at most %0d cycles %0d", SHORT_LOW, short_lows);
  end

endmodule
