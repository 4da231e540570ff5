{
  "top": "squall_cfg",
  "files": [
    "rtl/cfg_pkg.sv",
    "rtl/cfg_clock_gate.sv",
    "rtl/cfg_clock_mux.sv",
    "rtl/cfg_reset_sync.sv",
    "rtl/cfg_sram_sp_256x64.sv",
    "rtl/cfg_sram_1r1w_128x64.sv",
    "rtl/cfg_aes_engine.sv",
    "rtl/cfg_keystream.sv",
    "rtl/cfg_ghash.sv",
    "rtl/cfg_pkt_proc.sv",
    "rtl/cfg_decomp.sv",
    "rtl/cfg_encoder.sv",
    "rtl/cfg_staging.sv",
    "rtl/cfg_row_writer.sv",
    "rtl/cfg_mask_store.sv",
    "rtl/cfg_scrubber.sv",
    "rtl/cfg_status.sv",
    "rtl/squall_cfg.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cfg_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "squall_cfg_tb",
    "files": [
      "tb/fabric_row.sv",
      "tb/squall_cfg_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 4,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+case=workload",
      "+case=workload +throttle=6",
      "+case=auth_fail",
      "+case=compress",
      "+case=scrub",
      "+case=verify_fail",
      "+case=reset +test=reset_in_write",
      "+case=stream_errors",
      "+case=masks_cipher",
      "+case=one_row +test=latency_bound",
      "+case=one_row +test=latency_bound +latency=48",
      "+case=key_reload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/engine.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "frame_cycles_per_engine",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
