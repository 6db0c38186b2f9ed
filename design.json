{
  "top": "cfpd",
  "files": [
    "rtl/sram_512x32.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/cfpd_ingest.sv",
    "rtl/cfpd_projector_unit.sv",
    "rtl/cfpd_projector.sv",
    "rtl/cfpd_lane.sv",
    "rtl/cfpd_window.sv",
    "rtl/cfpd_correlator_order.sv",
    "rtl/cfpd_correlator_schedule.sv",
    "rtl/cfpd_correlator_drain.sv",
    "rtl/cfpd_correlator.sv",
    "rtl/cfpd_normalizer_fifo.sv",
    "rtl/cfpd_rsqrt.sv",
    "rtl/cfpd_normalizer.sv",
    "rtl/cfpd_output.sv",
    "rtl/cfpd_ring.sv",
    "rtl/cfpd_registers.sv",
    "rtl/cfpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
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
    "top": "cfpd_tb",
    "files": [
      "tb/cfpd_tb_pkg.sv",
      "tb/cfpd_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=k1",
      "+test=k3",
      "+test=backpressure +seed=1",
      "+test=markers",
      "+test=config",
      "+test=zero_energy",
      "+test=ring_reset",
      "+test=main_reset",
      "+test=resets",
      "+test=lags",
      "+test=lags_config"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfpd_model.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/cfpd_func.sdc",
      "constraints/cfpd_shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_pixel",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
