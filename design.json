{
  "top": "genzano_lfc",
  "files": [
    "rtl/genzano_lfc_pkg.sv",
    "rtl/genzano_lfc_clock_gate.sv",
    "rtl/genzano_lfc_reset_sync.sv",
    "rtl/genzano_lfc_lane.sv",
    "rtl/genzano_lfc_sector_input.sv",
    "rtl/genzano_lfc_slot_table.sv",
    "rtl/genzano_lfc_shuffle.sv",
    "rtl/genzano_lfc_convert_array.sv",
    "rtl/genzano_lfc_merge.sv",
    "rtl/genzano_lfc_write_path.sv",
    "rtl/genzano_lfc_slot_ram.sv",
    "rtl/genzano_lfc_drain.sv",
    "rtl/genzano_lfc_error_counters.sv",
    "rtl/genzano_lfc_regs.sv",
    "rtl/genzano_lfc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "axi_clk",
      "period_ns": 1.778,
      "target_ns": 1.778
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "genzano_lfc_tb",
    "files": [
      "tb/genzano_lfc_tb_pkg.sv",
      "tb/genzano_lfc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/elements.hex"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=formats",
      "+test=ordering +seed=11",
      "+test=backpressure +seed=5",
      "+test=errors",
      "+test=reset_clk +seed=3",
      "+test=reset_axi +seed=4",
      "+test=registers",
      "+test=reuse +seed=6",
      "+test=workload",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=register_errors"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/genzano_lfc_model.py",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_rgba8_cycles_per_warp",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
