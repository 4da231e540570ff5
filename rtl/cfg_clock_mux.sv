// ============================================================================
// cfg_clock_mux.sv
// Functional and scan clock select
// ============================================================================

module cfg_clock_mux (
  input  logic cfg_clk,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic scan_en,
  output logic clk_out
);

  logic select;
  logic select_n;

  // Kit cells are instantiated so that the select pin keeps a fixed name
  // for case analysis (u_select/Y) and synthesis can't restructure the mux.
  AND2x2_ASAP7_75t_R u_select (
    .A (scan_mode),
    .B (scan_en),
    .Y (select)
  );

  INVx2_ASAP7_75t_R u_select_n (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (cfg_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
