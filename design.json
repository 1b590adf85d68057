{
  "top": "sfrx_chip",
  "files": [
    "rtl/sfrx_pkg.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_1024x32.sv",
    "rtl/pad_input.sv",
    "rtl/pad_output.sv",
    "rtl/lane_capture.sv",
    "rtl/lane_fifo.sv",
    "rtl/frame_parser.sv",
    "rtl/frame_checker.sv",
    "rtl/bcast_buffer.sv",
    "rtl/link_requests.sv",
    "rtl/channel_buffer.sv",
    "rtl/drain_scheduler.sv",
    "rtl/host_tx.sv",
    "rtl/spi_slave.sv",
    "rtl/reg_file.sv",
    "rtl/mbist.sv",
    "rtl/sfrx_core.sv",
    "rtl/sfrx_chip.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 9.434,
      "target_ns": 9.434
    },
    {
      "port": "lane_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "spi_sclk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "sfrx_tb",
    "files": [
      "tb/sfrx_tb_pkg.sv",
      "tb/sfrx_model_pkg.sv",
      "tb/far_end.sv",
      "tb/host_model.sv",
      "tb/spi_master.sv",
      "tb/sfrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 3,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=retry +seed=2",
      "+test=limits +seed=3",
      "+test=resets +seed=4",
      "+test=reset_steps +seed=5",
      "+test=host_stop +seed=6",
      "+test=registers +seed=7",
      "+test=bist +seed=8",
      "+test=scheduler +seed=9",
      "+test=queues +seed=10",
      "+test=slots +seed=11",
      "+test=hazards +seed=12"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/sfrx_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_2P_1024x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/sfrx_chip.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
