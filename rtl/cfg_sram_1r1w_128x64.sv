// ============================================================================
// cfg_sram_1r1w_128x64.sv
// One-read one-write 128x64 register file wrapper
// ============================================================================

module cfg_sram_1r1w_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic clock_gate_enable;
  logic gated_clk;

  // Both ports share one gate, which passes only the edges of an access.
  // Read data therefore stays at the pins until the next access.
  assign clock_gate_enable = read_enable | write_enable;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk      (gated_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (gated_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}})
  );

endmodule
