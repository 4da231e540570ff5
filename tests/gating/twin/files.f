tests/gating/twin/cfg_pkg_twin.sv
tests/gating/twin/cfg_clock_gate_twin.sv
tests/gating/twin/cfg_sram_sp_256x64_twin.sv
tests/gating/twin/cfg_sram_1r1w_128x64_twin.sv
tests/gating/twin/cfg_aes_engine_twin.sv
tests/gating/twin/cfg_keystream_twin.sv
tests/gating/twin/cfg_pkt_proc_twin.sv
tests/gating/twin/cfg_decomp_twin.sv
tests/gating/twin/cfg_encoder_twin.sv
tests/gating/twin/cfg_staging_twin.sv
tests/gating/twin/cfg_row_writer_twin.sv
tests/gating/twin/cfg_mask_store_twin.sv
tests/gating/twin/cfg_scrubber_twin.sv
tests/gating/twin/fakeram_256x64_twin.sv
tests/gating/twin/fakeregfile_128x64_twin.sv
tests/gating/twin/twin_bind.sv
