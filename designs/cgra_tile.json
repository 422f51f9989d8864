{
  "top": "cgra_tile",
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
    "rtl/cgra_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cgra_top_tb",
    "files": [
      "rtl/cgra_reg_port.sv",
      "rtl/cgra_loader.sv",
      "rtl/cgra_sequencer.sv",
      "rtl/cgra_sample_edge.sv",
      "rtl/cgra_result_edge.sv",
      "rtl/cgra_top.sv",
      "tb/cgra_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_tile_0_0",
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
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/tile/config.mk",
    "sdc": [
      "constraints/tile/func.sdc",
      "constraints/tile/shift.sdc"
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