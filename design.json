{
  "top": "lamballe_dme",
  "files": [
    "rtl/dme_sync.sv",
    "rtl/dme_reset_sync.sv",
    "rtl/dme_clock_gate.sv",
    "rtl/dme_sram_capture.sv",
    "rtl/dme_sram_matrix.sv",
    "rtl/dme_capture.sv",
    "rtl/dme_farrow.sv",
    "rtl/dme_basis.sv",
    "rtl/dme_lane.sv",
    "rtl/dme_recip.sv",
    "rtl/dme_gain.sv",
    "rtl/dme_delay.sv",
    "rtl/dme_matrix.sv",
    "rtl/dme_sequencer.sv",
    "rtl/dme_dfe_out.sv",
    "rtl/dme_regs.sv",
    "rtl/dme_ring_node.sv",
    "rtl/lamballe_dme.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "lamballe_dme_tb",
    "files": [
      "tb/lamballe_dme_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=m_range",
      "+test=skew",
      "+test=delay",
      "+test=idle,ring_reset",
      "+test=core_reset",
      "+test=core_ring",
      "+test=ready_hold",
      "+test=resets",
      "+test=registers",
      "+test=collisions",
      "+test=tracking,recovery"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dme_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "flow/constraints/lamballe_dme.sdc"
    ]
  },
  "goal": {
    "figure": "bench_update_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
