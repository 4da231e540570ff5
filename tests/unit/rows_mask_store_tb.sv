// ============================================================================
// rows_mask_store_tb.sv
// Directed unit test of cfg_mask_store
// ============================================================================

`timescale 1ns / 1ps

module rows_mask_store_tb;
  import cfg_pkg::*;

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

  logic                rst;
  logic [ROWS-1:0]     verify_request;
  logic [ROWS*3-1:0]   verify_class;
  logic [ROWS-1:0]     verify_grant;
  logic                mask_bus_valid;
  logic [2:0]          mask_bus_row;
  logic [63:0]         mask_bus_data;
  logic [ROWS-1:0]     mask_credit;
  logic                mask_write_valid;
  logic                mask_write_ready;
  logic [7:0]          mask_write_address;
  logic [63:0]         mask_write_data;
  logic                encoder_request;
  logic [7:0]          encoder_address;
  logic                encoder_grant;
  logic [63:0]         read_data;
  logic                scrub_request;
  logic [7:0]          scrub_address;
  logic                scrub_grant;
  logic [CLASSES-1:0]  mask_loaded;

  cfg_mask_store dut (
    .clk                (clk),
    .rst                (rst),
    .test_enable        (1'b0),
    .verify_request     (verify_request),
    .verify_class       (verify_class),
    .verify_grant       (verify_grant),
    .mask_bus_valid     (mask_bus_valid),
    .mask_bus_row       (mask_bus_row),
    .mask_bus_data      (mask_bus_data),
    .mask_credit        (mask_credit),
    .mask_write_valid   (mask_write_valid),
    .mask_write_ready   (mask_write_ready),
    .mask_write_address (mask_write_address),
    .mask_write_data    (mask_write_data),
    .encoder_request    (encoder_request),
    .encoder_address    (encoder_address),
    .encoder_grant      (encoder_grant),
    .read_data          (read_data),
    .scrub_request      (scrub_request),
    .scrub_address      (scrub_address),
    .scrub_grant        (scrub_grant),
    .mask_loaded        (mask_loaded)
  );

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  function automatic logic [63:0] mask_value(input int address);
    return {8'(address), 24'h3C_5A96, ~8'(address), 24'hC3_A569};
  endfunction

  // --------------------------------------------------------------------------
  // Row FIFO models
  // --------------------------------------------------------------------------
  // Each row takes the mask words of its grant into an 8-entry FIFO. Like
  // the row writer, it starts its readback once the FIFO is full, then pops
  // one every pop_interval cycles, returning a registered credit. A pop that
  // finds the FIFO empty is a readback word without its mask.
  int  occupancy [ROWS];
  bit  started [ROWS];
  int  received [ROWS];
  int  popped [ROWS];
  int  row_class [ROWS];
  int  pop_interval = 1;
  bit  hold_pops = 0;
  bit  injected = 0;
  int  grant_order [$];
  int  grant_cycles [ROWS];
  logic [ROWS-1:0] credit_next;

  always @(negedge clk) begin
    if (!rst) begin
      if ($countones(verify_grant) > 1) begin
        fail("more than one row granted");
      end
      for (int row = 0; row < ROWS; row++) begin
        if (verify_grant[row] && grant_cycles[row] == 0) begin
          grant_order.push_back(row);
        end
        grant_cycles[row] = verify_grant[row] ? grant_cycles[row] + 1 : 0;
        if (verify_grant[row] && !verify_request[row]) begin
          fail("grant held after the request dropped");
        end
      end

      // mask bus words
      if (mask_bus_valid) begin
        int row;
        int address;
        row = int'(mask_bus_row);
        address = row_class[row] * FRAME_WORDS + received[row];
        if (!verify_request[row]) begin
          fail("mask word for a row without a request");
        end
        if (mask_bus_data !== mask_value(address)) begin
          fail($sformatf("row %0d mask word %0d data %h", row, received[row], mask_bus_data));
        end
        received[row]++;
        occupancy[row]++;
        if (occupancy[row] > 8) begin
          fail($sformatf("row %0d mask FIFO overflow", row));
        end
        if (occupancy[row] == 8) begin
          started[row] = 1'b1;
        end
        if (received[row] > FRAME_WORDS) begin
          fail("more than one frame of mask words in a grant");
        end
      end

      // pops, credits and the end of the request
      mask_credit = credit_next;
      credit_next = '0;
      for (int row = 0; row < ROWS; row++) begin
        if (verify_request[row] && started[row] && occupancy[row] == 0 && !hold_pops
            && (cycle % pop_interval) == 0) begin
          fail($sformatf("row %0d mask FIFO empty at readback word %0d", row, popped[row]));
        end
        if (verify_request[row] && started[row] && occupancy[row] > 0 && !hold_pops
            && (cycle % pop_interval) == 0) begin
          occupancy[row]--;
          popped[row]++;
          credit_next[row] = 1'b1;
          if (popped[row] == FRAME_WORDS) begin
            verify_request[row] = 1'b0;
          end
        end

        // the injected fault returns one credit too many
        if (inject && !injected && verify_grant[row] && received[row] == 1) begin
          credit_next[row] = 1'b1;
          injected         = 1;
        end
      end
    end
  end

  task automatic request_verify(input int row, input int frame_class);
    row_class[row]               = frame_class;
    received[row]                = 0;
    popped[row]                  = 0;
    occupancy[row]               = 0;
    started[row]                 = 1'b0;
    verify_class[row*3 +: 3]     = 3'(frame_class);
    verify_request[row]          = 1'b1;
  endtask

  // --------------------------------------------------------------------------
  // Port monitor
  // --------------------------------------------------------------------------
  // The granted row's prefetch comes first, then mask writes, then the
  // encoder, then the scrubber; only the encoder passes a prefetch read, and
  // only one of the eight that fill the row's FIFO before its readback.
  always @(negedge clk) begin
    #0.25;
    if (!rst) begin
      if (encoder_grant && (mask_write_valid || !encoder_request)) begin
        fail("encoder granted over a mask write");
      end
      if (scrub_grant && (mask_write_valid || encoder_request || !scrub_request)) begin
        fail("scrubber granted over a higher port");
      end
      if (dut.prefetch && (scrub_grant || mask_write_ready)) begin
        fail("a port other than the encoder served during a prefetch");
      end
      if (dut.prefetch && encoder_grant && started[dut.grant_row]) begin
        fail("encoder served over a prefetch read of a running readback");
      end
      if (dut.prefetch && !encoder_grant && !dut.u_sram.enable) begin
        fail("port idle while a prefetch waits");
      end
    end
  end

  // --------------------------------------------------------------------------
  // Port tasks
  // --------------------------------------------------------------------------
  task automatic idle_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  // Inputs change at the falling edge, and outputs are read once the
  // DUT's combinational logic has settled.
  task automatic write_mask(input int address);
    @(negedge clk);
    mask_write_valid   = 1'b1;
    mask_write_address = 8'(address);
    mask_write_data    = mask_value(address);
    #0.1;
    while (!mask_write_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    mask_write_valid = 1'b0;
  endtask

  task automatic encoder_read(input int address, output int wait_cycles);
    int granted_cycle;
    @(negedge clk);
    encoder_request = 1'b1;
    encoder_address = 8'(address);
    wait_cycles     = 0;
    #0.1;
    while (!encoder_grant) begin
      @(negedge clk);
      #0.1;
      wait_cycles++;
    end
    granted_cycle = cycle;
    @(negedge clk);
    encoder_request = 1'b0;
    @(negedge clk);
    if (cycle != granted_cycle + 2 || read_data !== mask_value(address)) begin
      fail($sformatf("encoder read of %0d gave %h", address, read_data));
    end
  endtask

  task automatic scrub_read(input int address);
    @(negedge clk);
    scrub_request = 1'b1;
    scrub_address = 8'(address);
    #0.1;
    while (!scrub_grant) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    scrub_request = 1'b0;
    @(negedge clk);
    if (read_data !== mask_value(address)) begin
      fail($sformatf("scrub read of %0d gave %h", address, read_data));
    end
  endtask

  // --------------------------------------------------------------------------
  // Test sequence
  // --------------------------------------------------------------------------
  initial begin
    int wait_cycles;
    int write_done_cycle;
    int read_done_cycle;

    inject = $test$plusargs("inject");

    rst                = 1'b1;
    verify_request     = '0;
    verify_class       = '0;
    mask_credit        = '0;
    credit_next        = '0;
    mask_write_valid   = 1'b0;
    mask_write_address = '0;
    mask_write_data    = '0;
    encoder_request    = 1'b0;
    encoder_address    = '0;
    scrub_request      = 1'b0;
    scrub_address      = '0;
    for (int row = 0; row < ROWS; row++) begin
      occupancy[row]    = 0;
      received[row]     = 0;
      popped[row]       = 0;
      row_class[row]    = 0;
      grant_cycles[row] = 0;
    end
    idle_cycles(5);
    rst = 1'b0;
    idle_cycles(2);
    if (mask_loaded !== '0) begin
      fail("mask_loaded not clear after reset");
    end

    // loads: a class is loaded by its word 47
    for (int address = 0; address < CLASSES * FRAME_WORDS; address++) begin
      write_mask(address);
      idle_cycles(1);
      if (mask_loaded !== CLASSES'((1 << ((address + 1) / FRAME_WORDS)) - 1)) begin
        fail($sformatf("mask_loaded %b after address %0d", mask_loaded, address));
      end
    end

    // encoder and scrubber reads
    encoder_read(100, wait_cycles);
    scrub_read(201);

    // credit flow: a stalled row gets exactly its FIFO's worth, a slow one
    // no more than it has room for
    hold_pops = 1;
    request_verify(2, 3);
    idle_cycles(20);
    if (received[2] != 8) begin
      fail($sformatf("stalled row received %0d mask words", received[2]));
    end
    hold_pops    = 0;
    pop_interval = 3;
    while (verify_request[2]) begin
      @(negedge clk);
    end
    idle_cycles(4);
    if (received[2] != FRAME_WORDS || verify_grant !== '0) begin
      fail($sformatf("row 2 received %0d mask words", received[2]));
    end

    // priority: the reads that fill an idle row FIFO wait while the encoder
    // requests, and no pop starts before the FIFO is full
    pop_interval = 1;
    @(negedge clk);
    encoder_request = 1'b1;
    encoder_address = 8'd61;
    request_verify(4, 1);
    repeat (12) begin
      @(negedge clk);
      #0.1;
      if (!encoder_grant) begin
        fail("encoder read held back by a prefetch that fills an idle FIFO");
      end
    end
    if (received[4] != 0) begin
      fail($sformatf("row 4 received %0d mask words while the encoder requested", received[4]));
    end
    @(negedge clk);
    encoder_request = 1'b0;
    while (!started[4]) begin
      @(negedge clk);
    end

    // the refill reads of a running readback starve the other ports while
    // they have credit
    fork
      begin
        encoder_read(60, wait_cycles);
        if (wait_cycles < 5) begin
          fail("encoder read not held back by the prefetch");
        end
      end
      begin
        idle_cycles(2);
        scrub_read(7);
      end
    join
    while (verify_request[4]) begin
      @(negedge clk);
    end
    idle_cycles(4);

    // a mask write goes ahead of an encoder read that waits with it
    request_verify(6, 0);
    idle_cycles(3);
    fork
      begin
        write_mask(5);
        write_done_cycle = cycle;
      end
      begin
        encoder_read(9, wait_cycles);
        read_done_cycle = cycle;
      end
    join
    if (read_done_cycle <= write_done_cycle) begin
      fail("encoder read served before the waiting mask write");
    end
    while (verify_request[6]) begin
      @(negedge clk);
    end
    idle_cycles(4);

    // round robin over three rows, then a fourth request behind them
    grant_order.delete();
    request_verify(1, 0);
    request_verify(5, 2);
    request_verify(6, 4);
    while (grant_order.size() < 2) begin
      @(negedge clk);
    end
    request_verify(0, 1);
    while (verify_request != '0) begin
      @(negedge clk);
    end
    idle_cycles(4);
    if (grant_order.size() != 4 || grant_order[0] != 1 || grant_order[1] != 5 || grant_order[2] != 6
        || grant_order[3] != 0) begin
      fail($sformatf("grant order %p", grant_order));
    end
    for (int row = 0; row < ROWS; row++) begin
      if (row inside {0, 1, 5, 6} && received[row] != FRAME_WORDS) begin
        fail($sformatf("row %0d received %0d mask words", row, received[row]));
      end
    end

    // reset clears the loaded classes and keeps the contents
    @(negedge clk);
    rst = 1'b1;
    idle_cycles(3);
    rst = 1'b0;
    idle_cycles(2);
    if (mask_loaded !== '0) begin
      fail("mask_loaded not cleared by reset");
    end
    encoder_read(239, wait_cycles);

    if (errors == 0) begin
      $display("rows_mask_store_tb PASS");
      $finish;
    end else begin
      $fatal(1, "rows_mask_store_tb FAIL (%0d errors)", errors);
    end
  end

  initial begin
    #100000;
    $fatal(1, "rows_mask_store_tb timeout");
  end

endmodule
