// ============================================================================
// fourstate_tb.sv
// Control outputs known after reset, in four-state simulation
// ============================================================================

`timescale 1ns/1ps

module fourstate_tb;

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
  logic [7:0]  wr_valid;
  logic [7:0]  wr_first;
  logic [7:0]  wr_keepdyn;
  logic [7:0]  rb_req;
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
    .row0_addr (), .row0_wr_data (), .row0_rb_req (rb_req[0]), .row0_rb_addr (),
    .row0_rb_valid (1'b0), .row0_rb_data (64'd0),
    .row1_wr_valid (wr_valid[1]), .row1_wr_first (wr_first[1]), .row1_wr_keepdyn (wr_keepdyn[1]),
    .row1_addr (), .row1_wr_data (), .row1_rb_req (rb_req[1]), .row1_rb_addr (),
    .row1_rb_valid (1'b0), .row1_rb_data (64'd0),
    .row2_wr_valid (wr_valid[2]), .row2_wr_first (wr_first[2]), .row2_wr_keepdyn (wr_keepdyn[2]),
    .row2_addr (), .row2_wr_data (), .row2_rb_req (rb_req[2]), .row2_rb_addr (),
    .row2_rb_valid (1'b0), .row2_rb_data (64'd0),
    .row3_wr_valid (wr_valid[3]), .row3_wr_first (wr_first[3]), .row3_wr_keepdyn (wr_keepdyn[3]),
    .row3_addr (), .row3_wr_data (), .row3_rb_req (rb_req[3]), .row3_rb_addr (),
    .row3_rb_valid (1'b0), .row3_rb_data (64'd0),
    .row4_wr_valid (wr_valid[4]), .row4_wr_first (wr_first[4]), .row4_wr_keepdyn (wr_keepdyn[4]),
    .row4_addr (), .row4_wr_data (), .row4_rb_req (rb_req[4]), .row4_rb_addr (),
    .row4_rb_valid (1'b0), .row4_rb_data (64'd0),
    .row5_wr_valid (wr_valid[5]), .row5_wr_first (wr_first[5]), .row5_wr_keepdyn (wr_keepdyn[5]),
    .row5_addr (), .row5_wr_data (), .row5_rb_req (rb_req[5]), .row5_rb_addr (),
    .row5_rb_valid (1'b0), .row5_rb_data (64'd0),
    .row6_wr_valid (wr_valid[6]), .row6_wr_first (wr_first[6]), .row6_wr_keepdyn (wr_keepdyn[6]),
    .row6_addr (), .row6_wr_data (), .row6_rb_req (rb_req[6]), .row6_rb_addr (),
    .row6_rb_valid (1'b0), .row6_rb_data (64'd0),
    .row7_wr_valid (wr_valid[7]), .row7_wr_first (wr_first[7]), .row7_wr_keepdyn (wr_keepdyn[7]),
    .row7_addr (), .row7_wr_data (), .row7_rb_req (rb_req[7]), .row7_rb_addr (),
    .row7_rb_valid (1'b0), .row7_rb_data (64'd0),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (16'd0),
    .scan_out         (scan_out)
  );

  // --------------------------------------------------------------------------
  // Clock, reset and checks
  // --------------------------------------------------------------------------
  initial begin
    cfg_clk = 1'b0;
    forever #0.5 cfg_clk = ~cfg_clk;
  end

  // Every flop starts unknown. The run holds reset for 20 cycles, releases
  // it, and then expects every control output to be known in every cycle.
  // +skip_reset leaves rst_n high from the start, so the check must fail.
  int unknown;

  initial begin
    scan_clk  = 1'b0;
    pkt_valid = 1'b0;
    pkt_data  = 32'd0;
    key_valid = 1'b0;
    key_index = 3'd0;
    key_data  = 32'd0;
    unknown   = 0;
    rst_n     = $test$plusargs("skip_reset") ? 1'b1 : 1'b0;
    repeat (20) @(posedge cfg_clk);
    rst_n = 1'b1;
    repeat (8) @(posedge cfg_clk);

    repeat (400) begin
      @(negedge cfg_clk);
      if ($isunknown({pkt_ready, key_ready, sts_busy, sts_verify_error, sts_crc_error, sts_auth_error,
                      sts_event_valid, wr_valid, wr_first, wr_keepdyn, rb_req, scan_out})) begin
        if (unknown < 5) begin
          $display("unknown control output at %0t: pkt_ready %b key_ready %b sts %b%b%b%b%b wr_valid %b rb_req %b",
                   $time, pkt_ready, key_ready, sts_busy, sts_verify_error, sts_crc_error, sts_auth_error,
                   sts_event_valid, wr_valid, rb_req);
        end
        unknown = unknown + 1;
      end
    end

    if (unknown == 0) begin
      $display("FOURSTATE PASS: control outputs known for 400 cycles after reset");
    end else begin
      $display("FOURSTATE FAIL: %0d cycles with an unknown control output", unknown);
    end
    $finish;
  end

endmodule
