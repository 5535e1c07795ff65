{
  "top": "cdeq_engine",
  "files": [
    "rtl/cdeq_pkg.sv",
    "rtl/axi_regs.sv",
    "rtl/bank_ram.sv",
    "rtl/bin_table.sv",
    "rtl/booth_encoder.sv",
    "rtl/booth_rows.sv",
    "rtl/butterfly.sv",
    "rtl/carry_save_adder.sv",
    "rtl/cdeq_engine.sv",
    "rtl/cfg_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/coef_ram.sv",
    "rtl/coef_store.sv",
    "rtl/factor_stage.sv",
    "rtl/in_packer.sv",
    "rtl/out_stage.sv",
    "rtl/partial_product_tree.sv",
    "rtl/pass_sequencer.sv",
    "rtl/prefix_adder.sv",
    "rtl/product_adder.sv",
    "rtl/product_compressor.sv",
    "rtl/read_xbar.sv",
    "rtl/shift_saturate.sv",
    "rtl/twiddle_rom.sv",
    "rtl/write_xbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.914,
      "target_ns": 0.914
    },
    {
      "port": "cfg_clk",
      "period_ns": 1.828,
      "target_ns": 1.828
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "cdeq_engine_tb",
    "files": [
      "tb/cdeq_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=workload",
      "+test=backpressure +seed=1",
      "+test=axi +seed=3",
      "+test=schedule +seed=4",
      "+test=tones",
      "+test=rst_core +seed=5",
      "+test=rst_cfg +seed=6",
      "+test=rst_cfg_settings +seed=11",
      "+test=rst_both +seed=7",
      "+test=rst_transfer +seed=8",
      "+test=input_end +seed=9"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cdeq_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/cdeq_engine.func.sdc"
    ]
  },
  "goal": {
    "figure": "block_interval_excess_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}