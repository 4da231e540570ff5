// ============================================================================
// fakeram_256x64.sv
// Simulation model of the kit's 256x64 single-port SRAM
// ============================================================================

// The kit's own model ORs write data into the array. This one writes, and
// gives unknown read data after a cycle without an access, as the macro may.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:255];

  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
