{
  "top": "lpm_partition",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_hash.sv",
    "rtl/lpm_secded_dec.sv",
    "rtl/lpm_sram_filter.sv",
    "rtl/lpm_sram_index.sv",
    "rtl/lpm_group.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_partition.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": null,
  "spec": "doc/partition.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/setup.tcl",
    "sdc": [
      "constraints/lpm_partition_func.sdc"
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
