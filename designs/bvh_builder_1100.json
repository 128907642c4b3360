{
  "top": "bvh_builder",
  "files": [
    "rtl/bvh_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sweep_lane.sv",
    "rtl/tag_bitmap.sv",
    "rtl/partition_writer.sv",
    "rtl/node_stack.sv",
    "rtl/record_out.sv",
    "rtl/engine_control.sv",
    "rtl/bvh_engine.sv",
    "rtl/address_allocator.sv",
    "rtl/dispatcher.sv",
    "rtl/staging_buffer.sv",
    "rtl/load_sequencer.sv",
    "rtl/merge_buffer.sv",
    "rtl/output_merge.sv",
    "rtl/node_fifo.sv",
    "rtl/bvh_builder.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "bvh_builder_tb",
    "files": [
      "tb/bvh_builder_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=backpressure +seed=2",
      "+test=small +seed=3",
      "+test=sizes +seed=4",
      "+test=config +seed=5",
      "+test=errors +seed=6",
      "+test=reset +seed=7",
      "+test=bigleaf +seed=8",
      "+test=order +seed=9",
      "+test=mixed +seed=10",
      "+test=fifo +seed=11",
      "+test=reset_phases +seed=12 +verilator+rand+reset+2 +verilator+seed+12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/bvh_model.py",
  "macros": [
    "fakeram_256x128",
    "bvh_engine"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/bvh_builder.sdc"
    ]
  },
  "goal": {
    "figure": "bench_mprims_per_s",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
