diff --git a/rtl/cfg_decomp.sv b/rtl/cfg_decomp.sv
index a354440..30278c2 100644
--- a/rtl/cfg_decomp.sv
+++ b/rtl/cfg_decomp.sv
@@ -25,6 +25,7 @@ module cfg_decomp
   output frame_word_t fw,
 
   output logic        decomp_idle,
+  output logic        decomp_quiet,
 
   // events
   output logic        event_valid,
@@ -480,8 +481,11 @@ module cfg_decomp
   assign event_code  = EV_STREAM;
   assign event_far   = 24'd0;
 
-  assign decomp_idle = !fw_valid_q && !zrun_active_q && !partial && !close_pending_q &&
-                       !event_valid_q && !error_q;
+  // A lone first FDRI word left by a DESYNC is not counted as work for the
+  // busy flag, because the scrubber runs beside it.
+  assign decomp_quiet = !fw_valid_q && !zrun_active_q && (index_q == 6'd0) && !close_pending_q &&
+                        !event_valid_q && !error_q;
+  assign decomp_idle  = decomp_quiet && !half_q;
 
   // ==========================================================================
   // Clock gate
diff --git a/rtl/squall_cfg.sv b/rtl/squall_cfg.sv
index a6aa846..308d347 100644
--- a/rtl/squall_cfg.sv
+++ b/rtl/squall_cfg.sv
@@ -260,7 +260,7 @@ module squall_cfg
   logic [23:0]  scrub_first;
   logic [23:0]  scrub_last;
   logic         parser_idle;
-  logic         decomp_idle;
+  logic         decomp_quiet;
   logic         encoder_idle;
   logic         staging_empty;
   logic         scrubber_idle;
@@ -447,7 +447,8 @@ module squall_cfg
     .fw_valid     (fw_valid),
     .fw_ready     (fw_ready),
     .fw           (fw),
-    .decomp_idle  (decomp_idle),
+    .decomp_idle  (),
+    .decomp_quiet (decomp_quiet),
     .event_valid  (event_valid[EVENT_DECOMP]),
     .event_ready  (event_ready[EVENT_DECOMP]),
     .event_code   (event_code[EVENT_DECOMP*4 +: 4]),
@@ -534,6 +535,9 @@ module squall_cfg
     .mask_loaded        (mask_loaded)
   );
 
+  // The scrubber's start term takes the decompressor and encoder terms of
+  // busy as well. Without them it can start while a load word waits in the
+  // encoder for its mask, with the staging buffer still empty.
   cfg_scrubber u_scrubber (
     .clk                (clk),
     .rst                (rst[RST_SCRUBBER]),
@@ -541,7 +545,7 @@ module squall_cfg
     .ctl_scrub          (ctl_scrub),
     .scrub_first        (scrub_first),
     .scrub_last         (scrub_last),
-    .parser_idle        (parser_idle),
+    .parser_idle        (parser_idle & decomp_quiet & encoder_idle),
     .staging_empty      (staging_empty),
     .row_idle           (row_idle),
     .mask_loaded        (mask_loaded),
@@ -1003,8 +1007,9 @@ module squall_cfg
   // --------------------------------------------------------------------------
   // Status
   // --------------------------------------------------------------------------
-  // Scrubbing alone does not make the engine busy.
-  assign busy = ~parser_idle | ~decomp_idle | ~encoder_idle | ~staging_empty | ~(&row_idle);
+  // Scrubbing alone does not make the engine busy, nor does a lone first
+  // FDRI word that a DESYNC left in the decompressor.
+  assign busy = ~parser_idle | ~decomp_quiet | ~encoder_idle | ~staging_empty | ~(&row_idle);
 
   cfg_status #(
     .SOURCES (EVENT_SOURCES)
