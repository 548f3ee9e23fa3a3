{
  "top": "dory_pdec",
  "files": [
    "rtl/lib/pdec_clock_gate.sv",
    "rtl/lib/pdec_ram_128x64.sv",
    "rtl/lib/pdec_ram_256x64.sv",
    "rtl/lib/pdec_regfile_128x64.sv",
    "rtl/lib/pdec_sync.sv",
    "rtl/core/pdec_channel_mem.sv",
    "rtl/core/pdec_copy_mux.sv",
    "rtl/core/pdec_core.sv",
    "rtl/core/pdec_decoder.sv",
    "rtl/core/pdec_group_ctrl.sv",
    "rtl/core/pdec_history.sv",
    "rtl/core/pdec_mask_store.sv",
    "rtl/core/pdec_maskgen.sv",
    "rtl/core/pdec_matcher.sv",
    "rtl/core/pdec_partial_sums.sv",
    "rtl/core/pdec_path_unit.sv",
    "rtl/core/pdec_result.sv",
    "rtl/core/pdec_sorter.sv",
    "rtl/core/pdec_step_sequencer.sv",
    "rtl/core/pdec_tree_walker.sv",
    "rtl/core/pdec_uci_ctrl.sv",
    "rtl/core/pdec_uci_params.sv",
    "rtl/top/pdec_ahb_slave.sv",
    "rtl/top/pdec_clamps.sv",
    "rtl/top/pdec_desc_queue.sv",
    "rtl/top/pdec_ingress.sv",
    "rtl/top/pdec_power_ctrl.sv",
    "rtl/top/pdec_reset_ctrl.sv",
    "rtl/top/pdec_result_stage.sv",
    "rtl/top/pdec_status_sync.sv",
    "rtl/top/pdec_table_ctrl.sv",
    "rtl/dory_pdec.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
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
      "sync": true
    }
  ],
  "bench": {
    "top": "dory_pdec_tb",
    "files": [
      "tb/dory_pdec_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/vectors"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=seg",
      "+test=ratematch +seed=3",
      "+test=noisy",
      "+test=list",
      "+test=edges",
      "+test=illegal",
      "+test=regs",
      "+test=stall",
      "+test=rst_core",
      "+test=rst_fabric",
      "+test=power"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pdec_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64",
    "fakeram7_128x64",
    "pdec_core"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/dory_pdec/config.mk",
    "sdc": [
      "constraints/dory_pdec.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_codeword_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "TS 38.212",
      "A Polar Code Decoder Framework for Highest Throughput"
    ]
  }
}
