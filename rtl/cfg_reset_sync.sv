// ============================================================================
// cfg_reset_sync.sv
// Reset synchronizer and pipelined reset tree
// ============================================================================

module cfg_reset_sync #(
  parameter int OUTPUTS = 1
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_mode,
  output logic [OUTPUTS-1:0] rst
);

  logic sync_stage1;
  logic sync_stage2;

  // two-flop synchronizer
  always_ff @(posedge clk) begin
    sync_stage1 <= rst_n;
    sync_stage2 <= sync_stage1;
  end

  // Each unit gets its own tree register, kept apart so that synthesis
  // does not merge them back into one high-fanout net. Shift mode holds
  // the tree inactive, so scan chains shift through reset logic.
  for (genvar index = 0; index < OUTPUTS; index++) begin : gen_tree
    (* keep *) logic tree_q;

    always_ff @(posedge clk) begin
      tree_q <= ~sync_stage2 & ~scan_mode;
    end

    assign rst[index] = tree_q;
  end

endmodule
