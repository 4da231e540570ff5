// ============================================================================
// eco1_cone_ref.v
// Release 1.3.1 start and busy terms for the cone check
// ============================================================================

module eco1_cone_ref (
  input  ctl_scrub_n,
  input  reset_n,
  input  parser_idle,
  input  staging_empty,
  input  rows_idle,
  input  encoder_idle,
  input  index_zero,
  input  half_n,
  input  event_valid_n,
  input  fw_valid_n,
  input  close_pending_n,
  input  zrun_active_n,
  input  error_n,
  output scrub_start_d,
  output busy_d
);

  wire decomp_quiet = fw_valid_n & zrun_active_n & index_zero & close_pending_n &
                      event_valid_n & error_n;
  wire busy = ~parser_idle | ~decomp_quiet | ~encoder_idle | ~staging_empty | ~rows_idle;

  assign scrub_start_d = reset_n & ~ctl_scrub_n & parser_idle & decomp_quiet & encoder_idle &
                         staging_empty & rows_idle;
  assign busy_d        = ~reset_n | busy;

endmodule
