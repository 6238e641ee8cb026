{
  "top": "dmu",
  "files": [
    "rtl/dmu_pkg.sv",
    "rtl/dmu.sv",
    "rtl/dmu_bank_arb.sv",
    "rtl/dmu_clock_gate.sv",
    "rtl/dmu_clock_mux.sv",
    "rtl/dmu_decode.sv",
    "rtl/dmu_drain.sv",
    "rtl/dmu_encode.sv",
    "rtl/dmu_fifo.sv",
    "rtl/dmu_fill.sv",
    "rtl/dmu_mbist.sv",
    "rtl/dmu_noc.sv",
    "rtl/dmu_noc_drain.sv",
    "rtl/dmu_pack.sv",
    "rtl/dmu_reset_mux.sv",
    "rtl/dmu_ring.sv",
    "rtl/dmu_rst_sync.sv",
    "rtl/dmu_scan_head.sv",
    "rtl/dmu_slice.sv",
    "rtl/dmu_slice_ctl.sv",
    "rtl/dmu_sram_2p.sv",
    "rtl/dmu_sram_sp.sv",
    "rtl/dmu_stream.sv",
    "rtl/dmu_sync.sv",
    "rtl/dmu_test.sv",
    "rtl/dmu_tile_claim.sv",
    "rtl/dmu_tracker.sv",
    "rtl/dmu_tracker_section.sv",
    "rtl/dmu_unpack.sv",
    "rtl/dmu_wide_fifo.sv",
    "rtl/dmu_xbar.sv",
    "rtl/dmu_xpose.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_ring",
      "period_ns": 5.0,
      "target_ns": 5.0
    },
    {
      "port": "tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dmu_tb",
    "files": [
      "model/dmu_ref_pkg.sv",
      "tb/dmu_tb_pkg.sv",
      "tb/dmu_tb_clocks.sv",
      "tb/dmu_tb_ring.sv",
      "tb/dmu_tb_tap.sv",
      "tb/dmu_tb_noc.sv",
      "tb/dmu_tb_pack_source.sv",
      "tb/dmu_tb_unpack_sink.sv",
      "tb/dmu_tb_checks.sv",
      "tb/dmu_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=transpose",
      "+test=noc",
      "+test=backpressure",
      "+test=tracker",
      "+test=reset_core",
      "+test=reset_ring",
      "+test=reset_tap",
      "+test=bist",
      "+test=bist_fault +stuck_at=u_slice_1.u_bank0:5:1,u_slice_3.u_bank1:77:0,u_slice_4.u_stage0:12:1,u_slice_6.u_stage1:40:0",
      "+test=ring"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dmu_ref_pkg.sv",
  "macros": [
    "dmu_slice",
    "fakeram_256x128",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dmu/config.mk",
    "sdc": [
      "constraints/dmu/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_tile_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
