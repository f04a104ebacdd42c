{
  "top": "vitebsk_csm",
  "files": [
    "rtl/csm_ahb_bridge.sv",
    "rtl/csm_ahb_regs.sv",
    "rtl/csm_chunk_store.sv",
    "rtl/csm_clock_gate.sv",
    "rtl/csm_clock_mux.sv",
    "rtl/csm_desc_queue.sv",
    "rtl/csm_deskew.sv",
    "rtl/csm_lane_rx.sv",
    "rtl/csm_out_framer.sv",
    "rtl/csm_param_rewrite.sv",
    "rtl/csm_rate_pacer.sv",
    "rtl/csm_reg_field.sv",
    "rtl/csm_reg_file.sv",
    "rtl/csm_reset_sync.sv",
    "rtl/csm_sram.sv",
    "rtl/csm_sync.sv",
    "rtl/vitebsk_csm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.574,
      "target_ns": 11.574
    },
    {
      "port": "lane0_clk",
      "period_ns": 13.329,
      "target_ns": 13.329
    },
    {
      "port": "lane1_clk",
      "period_ns": 13.329,
      "target_ns": 13.329
    },
    {
      "port": "lane2_clk",
      "period_ns": 13.329,
      "target_ns": 13.329
    },
    {
      "port": "lane3_clk",
      "period_ns": 13.329,
      "target_ns": 13.329
    },
    {
      "port": "hclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "vitebsk_csm_tb",
    "files": [
      "tb/csm_tb_pkg.sv",
      "tb/vitebsk_csm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/workload.hex",
      "tests/cases/pacing.hex",
      "tests/cases/deskew.hex",
      "tests/cases/spread.hex",
      "tests/cases/resets.hex",
      "tests/cases/lane_reset.hex",
      "tests/cases/ahb.hex",
      "tests/cases/chunks.hex",
      "tests/cases/lane_stop.hex",
      "tests/cases/backpressure.hex",
      "tests/cases/collide.hex",
      "tests/cases/stalls.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+case=workload",
      "+case=pacing",
      "+case=deskew",
      "+case=spread",
      "+case=resets",
      "+case=lane_reset",
      "+case=ahb",
      "+case=chunks",
      "+case=lane_stop",
      "+case=backpressure",
      "+case=collide",
      "+case=stalls"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/csm_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
