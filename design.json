{
  "top": "puccoon_dic",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/clock_inv.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_bypass.sv",
    "rtl/reset_sync.sv",
    "rtl/pad_in.sv",
    "rtl/pad_out.sv",
    "rtl/pad_vdd.sv",
    "rtl/pad_vss.sv",
    "rtl/pad_iovdd.sv",
    "rtl/pad_iovss.sv",
    "rtl/bank_sram.sv",
    "rtl/async_fifo.sv",
    "rtl/fifo_reset.sv",
    "rtl/smp_rx.sv",
    "rtl/smp_tx.sv",
    "rtl/bank_ctrl.sv",
    "rtl/taper.sv",
    "rtl/fft8.sv",
    "rtl/dft_bank.sv",
    "rtl/detector.sv",
    "rtl/nuller.sv",
    "rtl/spi_slave.sv",
    "rtl/regfile.sv",
    "rtl/puccoon_dic_core.sv",
    "rtl/puccoon_dic.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "smp_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    },
    {
      "port": "spi_sck",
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
    "top": "puccoon_dic_tb",
    "files": [
      "tb/puccoon_dic_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=throughput",
      "+test=interference",
      "+test=newecho",
      "+test=commit",
      "+test=blank_short",
      "+test=rst_traffic +seed=2",
      "+test=soft_traffic +seed=3",
      "+test=spi",
      "+test=random_cfg",
      "+test=port",
      "+test=resets +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/puccoon_model.py",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/puccoon_dic.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_cell",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
