diff --git a/tests/gating/squall_cfg_gating_tb.sv b/tests/gating/squall_cfg_gating_tb.sv
index 9d73f43..4b9aeff 100644
--- a/tests/gating/squall_cfg_gating_tb.sv
+++ b/tests/gating/squall_cfg_gating_tb.sv
@@ -216,29 +216,6 @@ module squall_cfg_gating_tb;
     end
   end
 
-  // ==========================================================================
-  // Lone first word
-  // ==========================================================================
-  // A first FDRI word left alone by a DESYNC keeps sts_busy at 1 while the
-  // scrubber runs (interface, section 12), and the bench's row model refuses
-  // scrub reads from a busy engine. In the DESYNC case only, scrub reads are
-  // allowed while that word is the engine's only work.
-  logic lone_word;
-
-  always_comb begin
-    lone_word = bench.case_name == DESYNC_CASE && bench.armed && !bench.entered
-              && bench.dut.u_decomp.half_q && bench.dut.u_decomp.index_q == 6'd0
-              && !bench.dut.u_decomp.fw_valid_q && !bench.dut.u_decomp.zrun_active_q
-              && !bench.dut.u_decomp.close_pending_q && !bench.dut.u_decomp.event_valid_q
-              && !bench.dut.u_decomp.error_q
-              && bench.dut.parser_idle && bench.dut.encoder_idle && bench.dut.staging_empty && (&bench.dut.row_idle);
-  end
-
-  always @(lone_word) begin
-    if (lone_word) force bench.scrub_allowed = 1'b1;
-    else release bench.scrub_allowed;
-  end
-
   // ==========================================================================
   // Gates
   // ==========================================================================
