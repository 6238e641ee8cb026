--timescale 1ns/1ps
+incdir+tb
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
-v $FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_AO_RVT_TT_201020.v
rtl/dmu_pkg.sv
rtl/dmu.sv
rtl/dmu_bank_arb.sv
rtl/dmu_clock_gate.sv
rtl/dmu_clock_mux.sv
rtl/dmu_decode.sv
rtl/dmu_drain.sv
rtl/dmu_encode.sv
rtl/dmu_fifo.sv
rtl/dmu_fill.sv
rtl/dmu_mbist.sv
rtl/dmu_noc.sv
rtl/dmu_noc_drain.sv
rtl/dmu_pack.sv
rtl/dmu_reset_mux.sv
rtl/dmu_ring.sv
rtl/dmu_rst_sync.sv
rtl/dmu_scan_head.sv
rtl/dmu_slice.sv
rtl/dmu_slice_ctl.sv
rtl/dmu_sram_2p.sv
rtl/dmu_sram_sp.sv
rtl/dmu_stream.sv
rtl/dmu_sync.sv
rtl/dmu_test.sv
rtl/dmu_tile_claim.sv
rtl/dmu_tracker.sv
rtl/dmu_tracker_section.sv
rtl/dmu_unpack.sv
rtl/dmu_wide_fifo.sv
rtl/dmu_xbar.sv
rtl/dmu_xpose.sv
tb/models/fakeram_256x128.sv
tb/models/fakeregfile_64x64.sv
model/dmu_ref_pkg.sv
tb/dmu_tb_pkg.sv
tb/dmu_tb_clocks.sv
tb/dmu_tb_ring.sv
tb/dmu_tb_tap.sv
tb/dmu_tb_noc.sv
tb/dmu_tb_pack_source.sv
tb/dmu_tb_unpack_sink.sv
tb/dmu_tb_checks.sv
tb/dmu_tb.sv
