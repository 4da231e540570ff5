// ============================================================================
// power_tb.sv
// Top-level bench run that records switching activity up to a mark
// ============================================================================

`timescale 1ns/1ps

module squall_cfg_power_tb;

  squall_cfg_tb bench ();

  string saif;
  int    stop_mark;

  // The activity file counts from time 0. A window between two marks is the
  // difference of two runs, stopped at each mark, because the simulator
  // neither starts nor stops its count at a later $dumpvars or $dumpoff.
  initial begin
    if (!$value$plusargs("saif=%s", saif)) begin
      $fatal(1, "no +saif given");
    end
    $dumpfile(saif);
    $dumpvars(0, bench.dut);
    if ($value$plusargs("stop_mark=%d", stop_mark)) begin
      wait (bench.marks_passed[stop_mark]);
      $display("POWER STOP mark %0d at cycle %0d, %0t", stop_mark, bench.now, $realtime);
      $finish;
    end
  end

  final begin
    $display("POWER END at cycle %0d, %0t", bench.now, $realtime);
  end

endmodule
