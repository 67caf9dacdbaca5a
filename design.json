{
  "top": "mstrx",
  "files": [
    "rtl/mstrx_sync.sv",
    "rtl/mstrx_reset_sync.sv",
    "rtl/mstrx_clock_gate.sv",
    "rtl/mstrx_sram_2p.sv",
    "rtl/mstrx_reset_ctrl.sv",
    "rtl/mstrx_dec8b10b.sv",
    "rtl/mstrx_descrambler.sv",
    "rtl/mstrx_lane.sv",
    "rtl/mstrx_align.sv",
    "rtl/mstrx_slot_table.sv",
    "rtl/mstrx_framer.sv",
    "rtl/mstrx_extract.sv",
    "rtl/mstrx_pack.sv",
    "rtl/mstrx_gray_sync.sv",
    "rtl/mstrx_mark_queue.sv",
    "rtl/mstrx_fifo_write.sv",
    "rtl/mstrx_fifo_read.sv",
    "rtl/mstrx_stream_fifo.sv",
    "rtl/mstrx_regen.sv",
    "rtl/mstrx_stream.sv",
    "rtl/mstrx_cfg_counter.sv",
    "rtl/mstrx_cfg.sv",
    "rtl/mstrx_cfg_link.sv",
    "rtl/mstrx.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "link_clk",
      "period_ns": 7.407,
      "target_ns": 7.407
    },
    {
      "port": "out_clk",
      "period_ns": 7.142,
      "target_ns": 7.142
    }
  ],
  "reset": {
    "port": "link_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "out_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "mstrx_tb",
    "files": [
      "tb/mstrx_probe_pkg.sv",
      "tb/mstrx_code_pkg.sv",
      "tb/mstrx_model.sv",
      "tb/mstrx_tx_pkg.sv",
      "tb/mstrx_check_pkg.sv",
      "tb/mstrx_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=act",
      "+test=deskew",
      "+test=latency +phase=0",
      "+test=latency +phase=1",
      "+test=short_lines",
      "+test=frames",
      "+test=underrun",
      "+test=link_reset",
      "+test=out_reset",
      "+test=rate",
      "+test=errors"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/mstrx_model.sv",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/mstrx_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_payload_bytes_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
