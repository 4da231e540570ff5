rtl/cfg_pkg.sv
rtl/cfg_clock_gate.sv
rtl/cfg_clock_mux.sv
rtl/cfg_reset_sync.sv
rtl/cfg_sram_sp_256x64.sv
rtl/cfg_sram_1r1w_128x64.sv
rtl/cfg_aes_engine.sv
rtl/cfg_keystream.sv
rtl/cfg_ghash.sv
rtl/cfg_pkt_proc.sv
rtl/cfg_decomp.sv
rtl/cfg_encoder.sv
rtl/cfg_staging.sv
rtl/cfg_row_writer.sv
rtl/cfg_mask_store.sv
rtl/cfg_scrubber.sv
rtl/cfg_status.sv
rtl/squall_cfg.sv
