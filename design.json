{
  "top": "eor_top",
  "files": [
    "rtl/eor_adj_select.sv",
    "rtl/eor_adj_table.sv",
    "rtl/eor_apb_if.sv",
    "rtl/eor_builder.sv",
    "rtl/eor_clock_gate.sv",
    "rtl/eor_core_regs.sv",
    "rtl/eor_entry_tables.sv",
    "rtl/eor_epoch_ctrl.sv",
    "rtl/eor_reset_sync.sv",
    "rtl/eor_secded_dec128.sv",
    "rtl/eor_secded_dec64.sv",
    "rtl/eor_secded_enc128.sv",
    "rtl/eor_secded_enc64.sv",
    "rtl/eor_slice.sv",
    "rtl/eor_slice_counters.sv",
    "rtl/eor_slice_intake.sv",
    "rtl/eor_sram_256x128.sv",
    "rtl/eor_sram_256x64.sv",
    "rtl/eor_sync.sv",
    "rtl/eor_table_writer.sv",
    "rtl/eor_top.sv",
    "rtl/eor_write_buffer.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "apb_pclk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "eor_top_tb",
    "files": [
      "tb/eor_tb_pkg.sv",
      "tb/eor_top_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=ecc",
      "+test=epoch",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=regs",
      "+test=writes",
      "+test=rewrite",
      "+test=model_cex",
      "+test=random +seed=7"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/eor_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128",
    "eor_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/eor_top/config.mk",
    "sdc": [
      "flow/eor_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "throughput_gresolutions_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "doc/interface.rst",
      "doc/plan.rst"
    ]
  }
}
