{
  "top": "cgra_top",
  "files": [
    "rtl/cgra_pkg.sv",
    "rtl/cgra_clock_gate.sv",
    "rtl/cgra_sync.sv",
    "rtl/cgra_reset_sync.sv",
    "rtl/cgra_booth_row.sv",
    "rtl/cgra_compressor.sv",
    "rtl/cgra_prefix_adder.sv",
    "rtl/cgra_pe_multiplier.sv",
    "rtl/cgra_pe_alu.sv",
    "rtl/cgra_pe_accumulate.sv",
    "rtl/cgra_regfile.sv",
    "rtl/cgra_pe.sv",
    "rtl/cgra_switchbox.sv",
    "rtl/cgra_context_store.sv",
    "rtl/cgra_tile.sv",
    "rtl/cgra_reg_port.sv",
    "rtl/cgra_loader.sv",
    "rtl/cgra_sequencer.sv",
    "rtl/cgra_sample_edge.sv",
    "rtl/cgra_result_edge.sv",
    "rtl/cgra_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "cgra_top_tb",
    "files": [
      "tb/cgra_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=backpressure +seed=3",
      "+test=registers +seed=1",
      "+test=reset_alone +seed=5",
      "+test=reset_sweep +seed=7",
      "+test=kernels +seed=1",
      "+test=interleave +seed=2",
      "+test=restart +seed=4",
      "+test=stale +seed=6",
      "+test=credit_skew +seed=2",
      "+test=tiles +seed=8",
      "+test=hold_flush +seed=9"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/cgra_model.py",
  "macros": [
    "cgra_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc",
      "constraints/top/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}