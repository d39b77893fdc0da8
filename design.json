{
  "top": "dru",
  "files": [
    "rtl/dru_pkg.sv",
    "rtl/dru_sram_sp.sv",
    "rtl/dru_sram_2p.sv",
    "rtl/dru_clock_gate.sv",
    "rtl/dru_sync.sv",
    "rtl/dru_reset_sync.sv",
    "rtl/dru_desc_in.sv",
    "rtl/dru_stream_table.sv",
    "rtl/dru_sched.sv",
    "rtl/dru_splitter.sv",
    "rtl/dru_xlat.sv",
    "rtl/dru_fault.sv",
    "rtl/dru_ckpt.sv",
    "rtl/dru_rd_issue.sv",
    "rtl/dru_stage.sv",
    "rtl/dru_align.sv",
    "rtl/dru_held.sv",
    "rtl/dru_wr_issue.sv",
    "rtl/dru_csr_fabric.sv",
    "rtl/dru_csr_core.sv",
    "rtl/dru_csr.sv",
    "rtl/dru.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "fabric_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "fabric_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "dru_tb",
    "files": [
      "model/dru_ref_pkg.sv",
      "tb/dru_tb_pkg.sv",
      "tb/dru_axi_rd_model.sv",
      "tb/dru_axi_wr_model.sv",
      "tb/dru_xlat_model.sv",
      "tb/dru_desc_driver.sv",
      "tb/dru_prq_sink.sv",
      "tb/dru_ahb_master.sv",
      "tb/dru_port_checker.sv",
      "tb/dru_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=full_load",
      "+test=quarter_load",
      "+test=idle",
      "+test=faults",
      "+test=ordering",
      "+test=prq_backpressure",
      "+test=errors",
      "+test=resets",
      "+test=reset_sweep",
      "+test=registers",
      "+test=mixed +seed=1",
      "+test=mixed +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/dru_ref_pkg.sv",
  "macros": [
    "fakeram7_64x256",
    "fakeram_256x128",
    "fakeregfile_32x46",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
