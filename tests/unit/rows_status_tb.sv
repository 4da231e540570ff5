// ============================================================================
// rows_status_tb.sv
// Directed unit test of cfg_status
// ============================================================================

`timescale 1ns / 1ps

module rows_status_tb;
  import cfg_pkg::*;

  localparam int SOURCES = 12;

  // --------------------------------------------------------------------------
  // Clock and DUT
  // --------------------------------------------------------------------------
  logic clk = 1'b0;
  int   cycle = 0;
  int   errors = 0;
  bit   inject;

  always #0.5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic                  rst;
  logic [ROWS-1:0]       row_verify_error;
  logic                  crc_error;
  logic                  auth_error;
  logic                  flags_clear;
  logic                  busy;
  logic [SOURCES-1:0]    event_valid;
  logic [SOURCES-1:0]    event_ready;
  logic [SOURCES*4-1:0]  event_code;
  logic [SOURCES*24-1:0] event_far;
  logic                  sts_busy;
  logic                  sts_verify_error;
  logic                  sts_crc_error;
  logic                  sts_auth_error;
  logic                  sts_event_valid;
  logic [3:0]            sts_event_code;
  logic [23:0]           sts_event_far;

  cfg_status #(
    .SOURCES (SOURCES)
  ) dut (
    .clk              (clk),
    .rst              (rst),
    .row_verify_error (row_verify_error),
    .crc_error        (crc_error),
    .auth_error       (auth_error),
    .flags_clear      (flags_clear),
    .busy             (busy),
    .event_valid      (event_valid),
    .event_ready      (event_ready),
    .event_code       (event_code),
    .event_far        (event_far),
    .sts_busy         (sts_busy),
    .sts_verify_error (sts_verify_error),
    .sts_crc_error    (sts_crc_error),
    .sts_auth_error   (sts_auth_error),
    .sts_event_valid  (sts_event_valid),
    .sts_event_code   (sts_event_code),
    .sts_event_far    (sts_event_far)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // --------------------------------------------------------------------------
  // Event sources
  // --------------------------------------------------------------------------
  // Each source holds its head event until it is taken. An event is coded
  // as {far, code}; the far carries the source and a serial number.
  logic [27:0] source_events [SOURCES][4];
  int          source_head [SOURCES];
  int          source_count [SOURCES];
  logic [27:0] sent [$];
  logic [27:0] seen [$];
  int          last_source_order [$];

  bit          taken [SOURCES];

  // transfers and pin events, sampled mid-cycle
  always @(negedge clk) begin
    if (!rst) begin
      for (int source = 0; source < SOURCES; source++) begin
        if (event_valid[source] && event_ready[source]) begin
          sent.push_back(source_events[source][source_head[source]]);
          last_source_order.push_back(source);
          taken[source] = 1;
        end
      end
      if (sts_event_valid) begin
        seen.push_back({sts_event_far, sts_event_code});
      end
    end
  end

  // A taken event is replaced only after the edge that took it.
  always @(posedge clk) begin
    #0.1;
    for (int source = 0; source < SOURCES; source++) begin
      if (taken[source]) begin
        source_head[source]++;
        source_count[source]--;
        taken[source] = 0;
      end
      event_valid[source] = source_count[source] != 0;
      if (event_valid[source]) begin
        {event_far[source*24 +: 24], event_code[source*4 +: 4]} = source_events[source][source_head[source]];
      end
    end
  end

  function automatic logic [27:0] make_event(input int source, input int serial);
    return {8'(source), 16'(serial), 4'(1 + (source + serial) % 7)};
  endfunction

  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    int set_cycle;
    int total;

    inject = $test$plusargs("inject");

    rst              = 1'b1;
    row_verify_error = '0;
    crc_error        = 1'b0;
    auth_error       = 1'b0;
    flags_clear      = 1'b0;
    busy             = 1'b0;
    event_valid      = '0;
    event_code       = '0;
    for (int source = 0; source < SOURCES; source++) begin
      source_head[source]  = 0;
      source_count[source] = 0;
      taken[source]        = 0;
    end
    event_far        = '0;
    idle_cycles(4);
    if (sts_busy !== 1'b1 || sts_event_valid !== 1'b0 || event_ready !== '0) begin
      fail("outputs during reset");
    end
    rst = 1'b0;
    idle_cycles(2);
    if (sts_busy !== 1'b0 || sts_verify_error !== 1'b0 || sts_crc_error !== 1'b0 || sts_auth_error !== 1'b0) begin
      fail("outputs after reset");
    end

    // busy follows one cycle later
    busy = 1'b1;
    @(negedge clk);
    busy = 1'b0;
    if (sts_busy !== 1'b1) begin
      fail("sts_busy did not follow busy");
    end
    @(negedge clk);
    if (sts_busy !== 1'b0) begin
      fail("sts_busy did not drop");
    end

    // verify error: two edges from a row's compare register to the pin
    row_verify_error[5] = 1'b1;
    set_cycle = cycle;
    @(negedge clk);
    row_verify_error[5] = 1'b0;
    while (sts_verify_error !== 1'b1 && cycle < set_cycle + 10) begin
      @(negedge clk);
    end
    if (cycle - set_cycle != 2) begin
      fail($sformatf("sts_verify_error %0d cycles after the row error", cycle - set_cycle));
    end

    // sticky flags until RCRC, and an error in the RCRC cycle wins
    crc_error = 1'b1;
    @(negedge clk);
    crc_error  = 1'b0;
    auth_error = 1'b1;
    @(negedge clk);
    auth_error = 1'b0;
    if (inject) begin
      flags_clear = 1'b1;
    end
    idle_cycles(20);
    flags_clear = 1'b0;
    idle_cycles(1);
    if (sts_verify_error !== 1'b1 || sts_crc_error !== 1'b1 || sts_auth_error !== 1'b1) begin
      fail("error flags not sticky");
    end
    flags_clear = 1'b1;
    crc_error   = 1'b1;
    @(negedge clk);
    flags_clear = 1'b0;
    crc_error   = 1'b0;
    idle_cycles(3);
    if (sts_verify_error !== 1'b0 || sts_auth_error !== 1'b0 || sts_crc_error !== 1'b1) begin
      fail("RCRC clear, or an error in the clear cycle lost");
    end

    // all twelve sources at once, three events each
    for (int source = 0; source < SOURCES; source++) begin
      for (int serial = 0; serial < 3; serial++) begin
        source_events[source][serial] = make_event(source, serial);
      end
      source_head[source]  = 0;
      source_count[source] = 3;
    end
    total = SOURCES * 3;
    idle_cycles(2);
    set_cycle = cycle;
    while (seen.size() < total && cycle < set_cycle + 200) begin
      @(negedge clk);
    end
    idle_cycles(5);
    if (seen.size() != total || sent.size() != total) begin
      fail($sformatf("%0d events sent, %0d seen, %0d expected", sent.size(), seen.size(), total));
    end else begin
      for (int index = 0; index < total; index++) begin
        if (seen[index] !== sent[index]) begin
          fail($sformatf("event %0d out %h, taken %h", index, seen[index], sent[index]));
        end
      end
    end
    if (cycle - set_cycle > total + 10) begin
      fail($sformatf("%0d events took %0d cycles", total, cycle - set_cycle));
    end

    // round robin: every source is served once before any is served again
    for (int index = 0; index < SOURCES; index++) begin
      for (int other = index + 1; other < SOURCES; other++) begin
        if (last_source_order[index] == last_source_order[other]) begin
          fail($sformatf("source %0d served twice in the first round", last_source_order[index]));
        end
      end
    end

    if (errors == 0) begin
      $display("rows_status_tb PASS");
      $finish;
    end else begin
      $fatal(1, "rows_status_tb FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #20000;
    $fatal(1, "rows_status_tb timeout");
  end

endmodule
