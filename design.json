{
  "top": "maracas",
  "files": [
    "rtl/maracas.sv",
    "rtl/maracas_clock_gate.sv",
    "rtl/maracas_interp.sv",
    "rtl/maracas_patch_ram.sv",
    "rtl/maracas_patch_read.sv",
    "rtl/maracas_patch_write.sv",
    "rtl/maracas_reset_sync.sv",
    "rtl/maracas_result.sv",
    "rtl/maracas_ring.sv",
    "rtl/maracas_sad.sv",
    "rtl/maracas_sequencer.sv",
    "rtl/maracas_skid.sv",
    "rtl/maracas_sorter.sv",
    "rtl/maracas_sync.sv",
    "rtl/maracas_template_queue.sv",
    "rtl/maracas_template_ram.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "maracas_tb",
    "files": [
      "build/bench/tb/maracas_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=directed",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=workload",
      "+test=malformed +verilator+rand+reset+1",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers +verilator+rand+reset+2 +verilator+seed+11",
      "+test=result_ready",
      "+test=held",
      "+test=short_reset",
      "+test=reset_flag"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/maracas_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/maracas.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
