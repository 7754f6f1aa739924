--timescale 1ns/1ps
rtl/lcp_gf_pkg.sv
rtl/lcp_sync.sv
rtl/lcp_icg.sv
rtl/lcp_clock_or.sv
rtl/lcp_clock_mux2.sv
rtl/lcp_clocks.sv
rtl/lcp_sram_2p_64x64.sv
rtl/lcp_sram_2p_128x64.sv
rtl/lcp_sram_1p_256x32.sv
rtl/lcp_request.sv
rtl/lcp_return_buffer.sv
rtl/lcp_aligner.sv
rtl/lcp_syndrome_lane.sv
rtl/lcp_correction_unit.sv
rtl/lcp_channel_lane.sv
rtl/lcp_decode.sv
rtl/lcp_write_encoder.sv
rtl/lcp_write_path.sv
rtl/lcp_reorder.sv
rtl/lcp_region_table.sv
rtl/lcp_error_log.sv
rtl/lcp_axi.sv
rtl/lcp.sv
rtl/macros/fakeregfile_64x64.sv
rtl/macros/fakeregfile_128x64.sv
rtl/macros/fakeram7_256x32.sv
tb/lcp_tb_log.sv
tb/lcp_tb_code.sv
tb/lcp_tb_phy.sv
tb/lcp_tb_axi.sv
tb/lcp_tb_board.sv
tb/lcp_tb_tests.sv
tb/lcp_tb.sv
tb/lcp_tb_macros.sv
