{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_sync.sv",
    "rtl/lpm_apb_bridge.sv",
    "rtl/lpm_secded_enc.sv",
    "rtl/lpm_sram_leaf.sv",
    "rtl/lpm_leaf_bank.sv",
    "rtl/lpm_hash.sv",
    "rtl/lpm_secded_dec.sv",
    "rtl/lpm_sram_filter.sv",
    "rtl/lpm_sram_index.sv",
    "rtl/lpm_group.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_partition.sv",
    "rtl/lpm_regs_counter.sv",
    "rtl/lpm_regs_ecc_log.sv",
    "rtl/lpm_regs_group.sv",
    "rtl/lpm_regs.sv",
    "rtl/lpm_result_capture.sv",
    "rtl/lpm_leaf_correct.sv",
    "rtl/lpm_result_port.sv",
    "rtl/lpm_result_select.sv",
    "rtl/lpm_rebuild_gather.sv",
    "rtl/lpm_rebuild_lfsr.sv",
    "rtl/lpm_sram_scratch.sv",
    "rtl/lpm_rebuild_port.sv",
    "rtl/lpm_rebuild_scan.sv",
    "rtl/lpm_rebuild_writeback.sv",
    "rtl/lpm_rebuild.sv",
    "rtl/lpm_setup_command.sv",
    "rtl/lpm_setup_ecc_queue.sv",
    "rtl/lpm_setup_op.sv",
    "rtl/lpm_setup_readback.sv",
    "rtl/lpm_shadow.sv",
    "rtl/lpm_setup.sv",
    "rtl/lpm_top_broadcast.sv",
    "rtl/lpm_top_operation.sv",
    "rtl/lpm_top_port.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "pclk",
      "period_ns": 10,
      "target_ns": 10
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lpm_tb",
    "files": [
      "tb/lpm_tb_clocks.sv",
      "tb/lpm_tb_pkg.sv",
      "tb/lpm_tb_bench.sv",
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=basic",
      "+test=rebuild",
      "+test=review",
      "+test=ecc",
      "+test=reset",
      "+test=reset +seed=2 +period_ns=1.37",
      "+test=clear_config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128",
    "fakeram7_2048x39",
    "fakeram_256x64",
    "lpm_partition"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/lpm_top_func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
