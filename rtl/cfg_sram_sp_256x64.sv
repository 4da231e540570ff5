// ============================================================================
// cfg_sram_sp_256x64.sv
// Single-port 256x64 SRAM wrapper
// ============================================================================

module cfg_sram_sp_256x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic clock_gate_enable;
  logic gated_clk;

  // The macro is clocked only in cycles with an access, so its read data
  // stays at the pins until the next access.
  assign clock_gate_enable = enable;

  cfg_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (clock_gate_enable),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
