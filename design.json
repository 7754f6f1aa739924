{
  "top": "lcp",
  "files": [
    "rtl/lcp_gf_pkg.sv",
    "rtl/lcp_sync.sv",
    "rtl/lcp_icg.sv",
    "rtl/lcp_clock_or.sv",
    "rtl/lcp_clock_mux2.sv",
    "rtl/lcp_clocks.sv",
    "rtl/lcp_sram_2p_64x64.sv",
    "rtl/lcp_sram_2p_128x64.sv",
    "rtl/lcp_sram_1p_256x32.sv",
    "rtl/lcp_request.sv",
    "rtl/lcp_return_buffer.sv",
    "rtl/lcp_aligner.sv",
    "rtl/lcp_syndrome_lane.sv",
    "rtl/lcp_correction_unit.sv",
    "rtl/lcp_channel_lane.sv",
    "rtl/lcp_decode.sv",
    "rtl/lcp_write_encoder.sv",
    "rtl/lcp_write_path.sv",
    "rtl/lcp_reorder.sv",
    "rtl/lcp_region_table.sv",
    "rtl/lcp_error_log.sv",
    "rtl/lcp_axi.sv",
    "rtl/lcp.sv",
    "rtl/macros/fakeregfile_64x64.sv",
    "rtl/macros/fakeregfile_128x64.sv",
    "rtl/macros/fakeram7_256x32.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_a", "period_ns": 0.952, "target_ns": 0.952},
    {"port": "clk_b", "period_ns": 1.25, "target_ns": 1.25},
    {"port": "scan_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "clk_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "core_rst_n", "active": "low", "sync": false},
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "lcp_tb",
    "files": [
      "tb/lcp_tb_log.sv",
      "tb/lcp_tb_code.sv",
      "tb/lcp_tb_phy.sv",
      "tb/lcp_tb_axi.sv",
      "tb/lcp_tb_board.sv",
      "tb/lcp_tb_tests.sv",
      "tb/lcp_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=code +seed=1",
      "+test=mirror +seed=1",
      "+test=writes +seed=1",
      "+test=tags +seed=1",
      "+test=host +seed=1",
      "+test=axi +seed=1",
      "+test=reset_core +seed=1",
      "+test=reset_cfg +seed=1",
      "+test=reset_power +seed=1",
      "+test=rate +seed=1",
      "+test=directed +seed=1"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lcp_model.py",
  "macros": [
    {"name": "fakeregfile_64x64", "model": "rtl/macros/fakeregfile_64x64.sv"},
    {"name": "fakeregfile_128x64", "model": "rtl/macros/fakeregfile_128x64.sv"},
    {"name": "fakeram7_256x32", "model": "rtl/macros/fakeram7_256x32.sv"}
  ],
  "platform": "asap7",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/lcp.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
