{
  "top": "maracas",
  "files": [
    "build/eco1/src/rtl/maracas.sv",
    "build/eco1/src/rtl/maracas_clock_gate.sv",
    "build/eco1/src/rtl/maracas_interp.sv",
    "build/eco1/src/rtl/maracas_patch_ram.sv",
    "build/eco1/src/rtl/maracas_patch_read.sv",
    "build/eco1/src/rtl/maracas_patch_write.sv",
    "build/eco1/src/rtl/maracas_reset_sync.sv",
    "build/eco1/src/rtl/maracas_result.sv",
    "build/eco1/src/rtl/maracas_ring.sv",
    "build/eco1/src/rtl/maracas_sad.sv",
    "build/eco1/src/rtl/maracas_sequencer.sv",
    "build/eco1/src/rtl/maracas_skid.sv",
    "build/eco1/src/rtl/maracas_sorter.sv",
    "build/eco1/src/rtl/maracas_sync.sv",
    "build/eco1/src/rtl/maracas_template_queue.sv",
    "build/eco1/src/rtl/maracas_template_ram.sv"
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
      "build/eco1/src/tb/maracas_tb.sv"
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
