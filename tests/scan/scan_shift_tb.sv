// ============================================================================
// scan_shift_tb.sv
// Random pattern shift through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS     = 16;
  localparam int  MARGIN     = 64;
  localparam int  MAX_CYCLES = 4096;
  localparam real PERIOD     = 10.0;

  logic              cfg_clk   = 1'b0;
  logic              scan_clk  = 1'b0;
  logic              scan_mode = 1'b1;
  logic              scan_en   = 1'b1;
  logic              rst_n     = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float: shift selects SI at every flop.
  squall_cfg dut (
    .cfg_clk   (cfg_clk),
    .scan_clk  (scan_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int                lengths  [CHAINS];
  logic [CHAINS-1:0] pattern  [MAX_CYCLES];
  logic [CHAINS-1:0] observed [MAX_CYCLES + 1];

  initial begin
    int     longest;
    int     cycles;
    int     failures;
    int     measured;
    int     mismatches;
    int     seed;
    int     length;
    logic   parity;
    logic   output_bit;
    string  option;

    // chain lengths from the chain file
    longest  = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      option = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(option, length)) begin
        $display("SCAN SHIFT FAIL: no length given for chain %0d", chain);
        $finish;
      end
      lengths[chain] = length;
      longest = (lengths[chain] > longest) ? lengths[chain] : longest;
    end
    cycles = longest + MARGIN;
    if (cycles >= MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL: %0d cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    // pattern, one bit a chain each cycle
    seed = 20251;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      pattern[cycle] = $random(seed);
    end

    // Shift. observed[n] is scan_out after the nth scan_clk edge.
    #(PERIOD / 2);
    observed[0] = scan_out;
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      scan_in = pattern[cycle - 1];
      #(PERIOD / 2) scan_clk = 1'b1;
      #(PERIOD / 2) scan_clk = 1'b0;
      observed[cycle] = scan_out;
    end

    // Each chain's output stays unknown until the first pattern bit arrives,
    // since no scan flop has a reset. An odd length inverts the pattern.
    for (int chain = 0; chain < CHAINS; chain++) begin
      // Icarus misreads $isunknown on a bit of an array word, so each bit is
      // copied out first.
      measured = -1;
      for (int cycle = 0; cycle <= cycles; cycle++) begin
        output_bit = observed[cycle][chain];
        if (measured < 0 && !$isunknown(output_bit)) begin
          measured = cycle;
        end
      end

      parity     = lengths[chain] % 2;
      mismatches = 0;
      for (int cycle = lengths[chain]; cycle <= cycles; cycle++) begin
        output_bit = observed[cycle][chain];
        if (output_bit !== (pattern[cycle - lengths[chain]][chain] ^ parity)) begin
          mismatches++;
        end
      end

      if (measured != lengths[chain] || mismatches != 0) begin
        failures++;
      end
      $display("chain %2d  file %4d  measured %4d  bits %4d  mismatches %4d  %s",
               chain, lengths[chain], measured, cycles - lengths[chain] + 1, mismatches,
               (measured == lengths[chain] && mismatches == 0) ? "ok" : "FAIL");
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d cycles", CHAINS, cycles);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
